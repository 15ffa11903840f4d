# Bad spare list: the first used spare left off, so the cell that it names is off its tie net
# with no entry that explains it

source $::env(CASE_INPUT)
set kept [lrange $spares_used 2 end]
set stream [open $::env(CASE_OUTPUT) w]
puts $stream "set spares_used {$kept}"
close $stream
puts "left off the list: [lindex $spares_used 0]"
