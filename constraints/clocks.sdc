# Clocks, in ps

# Core clock
# Scan shift runs every clock at 100 MHz.
if {$::sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $::clk_period
}
create_clock -name clk -period $core_period [get_ports clk]

# Configuration ring clock, asynchronous to clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
