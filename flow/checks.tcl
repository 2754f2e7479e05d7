# ============================================================================
# checks.tcl : constraints, supplies and macros of a placed stage
# ============================================================================

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set block [ord::get_db_block]
set faults 0

proc fault {text} {
  upvar faults faults
  puts "check: $text"
  incr faults
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every endpoint is timed and every register clocked.
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -generated_clocks -loops
}
if {[string trim $report] ne ""} {
  puts $report
  fault "the constraints leave endpoints or registers untimed"
}

# Spare flip-flops have their clock pin tied low, so they are the only
# registers that may stand without a clock. Any other pin in the list, or a
# list without pins, is a fault.
with_output_to_variable report {
  check_setup -verbose -no_clock
}
set pins   {}
set others {}
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {[regexp {^\S+/\S+$} $line]} {
    lappend pins $line
  } elseif {$line ne ""} {
    lappend others $line
  }
}
set unclocked [lsearch -all -inline -not -regexp $pins {^spare_[^/]*_flop/CLK$}]
if {[llength $unclocked] || [llength $others] > 1 || ([llength $others] && ![llength $pins])} {
  puts $report
  fault "registers without a clock: [concat $unclocked $others]"
}
puts "checks: [expr {[llength $pins] - [llength $unclocked]}] spare flip-flops without a clock"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open} {
  fault "$open supply pins are unconnected"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A macro must lie inside the core, on the site grid, in its planned
# orientation, and clear of every other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fault "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name leaves the core"
  }
  if {[$inst getOrient] ne "R0"} {
    fault "macro $name is turned to [$inst getOrient]"
  }
  set site [[[lindex [[ord::get_db] getLibs] 0] findSite $site_name] getWidth]
  if {([$box xMin] - [$core xMin]) % $site} {
    fault "macro $name is off the site grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fault "macro $name overlaps [$other getName]"
    }
  }
}

if {$faults} {
  puts "checks: $faults faults"
  exit 1
}
puts "checks: constraints, supplies and [llength $macros] macros clean"
