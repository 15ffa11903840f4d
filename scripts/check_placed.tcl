# Stops the flow on a placed design that the later stages can't use

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Constraints that match nothing
# The timer only warns about a name that matches nothing, so the warnings are counted here.
set sdc_log [file join $::env(CHECK_DIR) sdc_read.log]
tee -quiet -file $sdc_log [list read_sdc $::env(SDC)]
set stream [open $sdc_log]
set unmatched [regexp -all -line {^\[?WARNING.*(not found|matched no|no valid objects|no objects)} [read $stream]]
close $stream
verdict [expr {$unmatched == 0}] "constraints match objects ($unmatched unmatched)"

# Unconstrained endpoints
set unconstrained_log [file join $::env(CHECK_DIR) unconstrained.log]
tee -quiet -file $unconstrained_log [list check_setup -verbose -unconstrained_endpoints -no_clock]
set stream [open $unconstrained_log]
set report [read $stream]
close $stream
set problems [regexp -all -line {^Warning: There (is|are) \d+} $report]
verdict [expr {$problems == 0}] "every endpoint constrained and every register clocked"

# Macros inside the core, unplaced cells, overlaps
set core [$block getCoreArea]
set illegal 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr illegal
    puts "unplaced [$inst getName]"
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr illegal
      puts "macro outside the core [$inst getName]"
    }
  }
}
verdict [expr {$illegal == 0}] "every instance placed, macros inside the core ($illegal found)"
set legal [expr {[catch {check_placement -verbose} message] == 0}]
verdict $legal "legal placement"

# Supplies
foreach net {VDD VSS} {
  set connected [expr {[catch {check_power_grid -net $net} message] == 0}]
  verdict $connected "supply $net connected"
}
set floating 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr floating
    }
  }
}
verdict [expr {$floating == 0}] "every supply pin on a net ($floating unconnected)"

if {$failures > 0} {
  puts "check_placed: $failures failed"
  exit 1
}
puts "check_placed: all passed"
