# Core period and crossing bound of release 1.0 and ECO 1, in ps

set ::clk_period 1111
set ::crossing_bound 1111
