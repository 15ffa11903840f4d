# Flat Verilog netlist of a placed or routed DEF

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
