# Core period and crossing bound of the 1,000 MHz grade, in ps

set ::clk_period 1000
set ::crossing_bound 1000
