# ============================================================================
# handoff_model_arc.tcl : deliberate test bug, a model's setup arc 20 ps off
# ============================================================================

# Adds 20 ps to every setup value of win_valid[0] in the func SS model of
# the hand-off, as a model written with a stale parasitic would.
set model build/handoff/dec_top_func_ss.lib
set channel [open $model]
set text [read $channel]
close $channel

set start [string first {pin("win_valid[0]") } $text]
if {$start < 0} {
  error "no win_valid\[0\] in $model"
}
set end [string first "\n    pin(" $text $start+1]
if {$end < 0} {
  set end [string length $text]
}
set group [string first "timing_type : setup_rising;" $text $start]
if {$group < 0 || $group > $end} {
  error "no setup arc on win_valid\[0\] in $model"
}
set stop [string first "timing()" $text $group]
if {$stop < 0 || $stop > $end} {
  set stop $end
}

set arc [string range $text $group $stop-1]
set shifted ""
set rest $arc
while {[regexp -indices {values\("([^)]*)"\)} $rest whole numbers]} {
  append shifted [string range $rest 0 [lindex $numbers 0]-1]
  set values [string range $rest {*}$numbers]
  append shifted [regsub -all {(-?[0-9.]+)} $values {[expr {\1 + 20}]}]
  set rest [string range $rest [lindex $numbers 1]+1 end]
}
append shifted $rest
set shifted [subst -nobackslashes -novariables $shifted]

set channel [open $model w]
puts -nonewline $channel [string range $text 0 $group-1]$shifted[string range $text $stop end]
close $channel
puts "handoff_model_arc: setup of win_valid\[0\] in $model moved 20 ps"
