# Idle power of a routed layout from a simulated window, counted as sign-off counts power

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {IDLE_LEFS IDLE_LIBS IDLE_DEF IDLE_SDC IDLE_SPEF IDLE_VCD IDLE_SCOPE IDLE_LOG IDLE_CYCLES
              IDLE_LIMITS IDLE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {IDLE_DEF IDLE_SDC IDLE_SPEF IDLE_LIMITS} {
  if {![file readable $::env($name)]} {
    fail "no file $::env($name) ($name)"
  }
}
set vcd_file $::env(IDLE_VCD)
set cycles_asked $::env(IDLE_CYCLES)
if {![string is integer -strict $cycles_asked] || $cycles_asked <= 0} {
  fail "IDLE_CYCLES must be a positive number of cycles, not $cycles_asked"
}
set started [clock seconds]

# Window of the run
# The bench states how many core cycles it dumped and how long each was.
if {![file exists $vcd_file]} {
  fail "no activity file $vcd_file"
}
if {[file size $vcd_file] == 0} {
  fail "activity file $vcd_file is empty"
}
if {![file readable $::env(IDLE_LOG)]} {
  fail "no simulation log $::env(IDLE_LOG)"
}
set stream [open $::env(IDLE_LOG)]
set log_text [read $stream]
close $stream
if {![regexp {idle window: (\d+) core cycles of (\d+) ps dumped} $log_text -> cycles period_ps]} {
  fail "no window line in $::env(IDLE_LOG)"
}
if {$cycles < $cycles_asked} {
  fail "the run dumped $cycles core cycles, fewer than the $cycles_asked asked"
}

# Dump header and the values at the window's start
# Nets of the netlist are the variables of the design's own scope. Every pin shares its net's
# variable, so a net that is unknown here leaves its pins without a real activity.
set stream [open $vcd_file]
set scope {}
set net_ids [dict create]
set unit_ps ""
set start ""
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    {$timescale} {
      if {![regexp {^\$timescale\s+(\d+)\s*(ps|ns|fs)\s+\$end} $line -> count unit]} {
        fail "timescale not understood in $vcd_file: $line"
      }
      set unit_ps [expr {$count * [dict get {fs 0.001 ps 1.0 ns 1000.0} $unit]}]
    }
    {$scope} {
      lappend scope [lindex $words 2]
    }
    {$upscope} {
      set scope [lrange $scope 0 end-1]
    }
    {$var} {
      if {[join $scope /] eq $::env(IDLE_SCOPE)} {
        dict set net_ids [lindex $words 3] 1
      }
    }
    {$enddefinitions} {
      break
    }
  }
}
if {$unit_ps eq ""} {
  fail "no timescale in $vcd_file"
}
if {[dict size $net_ids] == 0} {
  fail "no nets of scope $::env(IDLE_SCOPE) in $vcd_file"
}
set unknown [dict create]
set in_values 0
while {[gets $stream line] >= 0} {
  if {$start eq ""} {
    if {[regexp {^#(\d+)} $line -> start]} {
      continue
    }
  }
  switch -glob -- $line {
    {$dumpvars*} { set in_values 1 }
    {$end*} { break }
    default {
      if {!$in_values} {
        continue
      }
      if {[regexp {^[bB]([01xXzZ]+)\s+(\S+)} $line -> value id] || [regexp {^([01xXzZ])(\S+)} $line -> value id]} {
        if {[dict exists $net_ids $id] && [regexp {[xXzZ]} $value]} {
          dict set unknown $id 1
        }
      }
    }
  }
}
if {$start eq "" || !$in_values} {
  fail "no start time and initial values in $vcd_file"
}
if {[dict size $unknown] > 0} {
  fail "[dict size $unknown] of [dict size $net_ids] nets of the netlist are unknown at the window's start"
}

# The last time stamp closes the window
seek $stream [expr {max(0, [file size $vcd_file] - 65536)}]
set tail_text [read $stream]
close $stream
set stamps [regexp -all -inline -line {^#(\d+)} $tail_text]
if {[llength $stamps] == 0} {
  fail "no time stamp at the end of $vcd_file"
}
set end [lindex $stamps end]
set span_ps [expr {($end - $start) * $unit_ps}]
if {abs($span_ps - $cycles * $period_ps) > 0.5} {
  fail "the dump spans $span_ps ps, not the $cycles cycles of $period_ps ps that the run reports"
}

# Design at the typical corner
foreach lef $::env(IDLE_LEFS) {
  read_lef $lef
}
foreach lib $::env(IDLE_LIBS) {
  read_liberty $lib
}
read_def $::env(IDLE_DEF)
read_sdc $::env(IDLE_SDC)

# The timer keeps its clock network after the clocks are deleted, and would price every pin of an
# ideal clock at the ideal slew, so the clocks are propagated from the start.
set_propagated_clock [all_clocks]
read_spef $::env(IDLE_SPEF)

set core_clock [get_clocks -quiet clk]
if {$core_clock eq ""} {
  fail "no clock clk in $::env(IDLE_SDC)"
}
if {abs([get_property $core_clock period] - $period_ps) > 0.5} {
  fail "the run's core period of $period_ps ps is not clk's [get_property $core_clock period] ps"
}

foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
        fail "no Liberty for [get_full_name $inst] ([get_property $inst ref_name])"
      }
    }
  }
}

# Activity
read_vcd -scope $::env(IDLE_SCOPE) $vcd_file

# Groups as the timer sees them with the clocks defined
# An instance is in the clock network when all its outputs drive clock nets. The register file's
# combinational read arc would carry the clock on into the read data, so the macros are cut
# while the clock nets are found.
set macro_insts {}
set macro_counts [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend macro_insts $inst
    dict incr macro_counts [get_property $inst ref_name]
  }
}
if {[llength $macro_insts] > 0} {
  set_disable_timing $macro_insts
}
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
if {[llength $macro_insts] > 0} {
  unset_disable_timing $macro_insts
}
set clock_insts [dict create]
foreach net_name [dict keys $clock_nets] {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set all_clock 1
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && ([$other getNet] eq "NULL" || ![dict exists $clock_nets [[$other getNet] getName]])} {
        set all_clock 0
      }
    }
    if {$all_clock} {
      dict set clock_insts [$driver getName] 1
    }
  }
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

# Every pin's activity comes from the dump, and none from a clock's definition. Sign-off's
# power run has no clocks, so they are deleted once the dump is read.
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set density [lindex [get_property [lindex [get_property $clock sources] 0] activity] 0]
  set expected [expr {2.0e12 / $period}]
  set slack [expr {2.0 / ($cycles * $period_ps * 1e-12) + 0.001 * $expected}]
  if {abs($density - $expected) > $slack} {
    fail "clock [get_property $clock name] toggles [format %.4g $density] times a second in the dump, not [format %.4g $expected]"
  }
}
delete_clock [all_clocks]

# Power by group
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set groups {macro sequential combinational clock}
foreach group $groups {
  dict set power $group {0.0 0.0 0.0 0.0}
}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock]} {
    set group macro
  } elseif {[dict exists $clock_insts [$db_inst getName]]} {
    set group clock
  } elseif {[dict exists $registers [get_full_name $inst]]} {
    set group sequential
  } else {
    set group combinational
  }
  set sums {}
  foreach sum [dict get $power $group] value [sta::instance_power $inst $scene] {
    lappend sums [expr {$sum + $value}]
  }
  dict set power $group $sums
}
set group_total 0.0
foreach group $groups {
  set group_total [expr {$group_total + [lindex [dict get $power $group] 3]}]
}
if {abs($group_total - [lindex $design 3]) > 1e-4 * [lindex $design 3]} {
  fail "groups add up to $group_total W, the design to [lindex $design 3] W"
}

# Pins with activity from the dump
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
    }
  }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
if {$share < 95.0} {
  fail "only [format %.1f $share] % of the pins have activity from the dump, at least 95 % are needed"
}

# Register-file allowance
# Each macro gets the specification's allowance from the level's limits, or from the file that
# they include, on top of its Liberty power.
proc allowance {path cell} {
  if {![file readable $path]} {
    fail "no limits file $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {[regexp -line "^\\s*macro_mw\\.${cell}\\s*=\\s*(\[0-9.\]+)\\s*(#.*)?$" $text -> value]} {
    return $value
  }
  if {[regexp -line {^\s*include\s*=\s*"([^"]+)"} $text -> included]} {
    return [allowance $included $cell]
  }
  fail "no macro_mw.$cell in $path or the files it includes"
}

set allowance_mw 0.0
set allowance_notes {}
dict for {cell count} $macro_counts {
  set each [allowance $::env(IDLE_LIMITS) $cell]
  set allowance_mw [expr {$allowance_mw + $count * $each}]
  lappend allowance_notes "$count x $cell at $each mW"
}

# Results
proc mw {watts} {
  return [format %.2f [expr {$watts * 1e3}]]
}
lassign $design internal switching leakage liberty_total
set total_mw [expr {$liberty_total * 1e3 + $allowance_mw}]
set seconds [expr {[clock seconds] - $started}]
set lines {}
lappend lines "idle power: [format %.2f $total_mw] mW (Liberty [mw $liberty_total] mW and register-file allowance\
[format %.2f $allowance_mw] mW, [join $allowance_notes {, }])"
lappend lines "idle breakdown: internal [mw $internal], switching [mw $switching], leakage [mw $leakage] mW"
set group_notes {}
foreach group $groups {
  set extra [expr {$group eq "macro" ? $allowance_mw : 0.0}]
  lappend group_notes "$group [format %.2f [expr {[lindex [dict get $power $group] 3] * 1e3 + $extra}]]"
}
lappend lines "idle groups: [join $group_notes {, }] mW, the allowance in macro"
lappend lines "idle activity: $annotated of $pins pins ([format %.1f $share] %) from $cycles core cycles of\
$period_ps ps, from [format %.3f [expr {$start * $unit_ps / 1000.0}]] ns"
lappend lines "idle run: [file tail $::env(IDLE_DEF)], [file tail $::env(IDLE_SPEF)], $seconds s"
foreach line $lines {
  puts $line
}

set stream [open $::env(IDLE_REPORT) w]
puts $stream "# Idle power of $::env(IDLE_DEF) at the typical corner, with $::env(IDLE_SPEF)"
puts $stream [format "%-14s %9s %9s %9s %9s" group internal switching leakage total]
foreach group $groups {
  lassign [dict get $power $group] group_internal group_switching group_leakage group_sum
  puts $stream [format "%-14s %9s %9s %9s %9s" $group [mw $group_internal] [mw $group_switching] \
    [mw $group_leakage] [mw $group_sum]]
}
puts $stream [format "%-14s %9s %9s %9s %9s" Liberty [mw $internal] [mw $switching] [mw $leakage] [mw $liberty_total]]
puts $stream [format "%-14s %39s" allowance [format %.2f $allowance_mw]]
puts $stream [format "%-14s %39s" "idle power" [format %.2f $total_mw]]
puts $stream ""
puts $stream [join $lines "\n"]
close $stream
