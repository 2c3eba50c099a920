source $::env(PROJECT_DIR)/flow/open.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
open_stage $stage
set block [ord::get_db_block]
set failures 0
set report [open $build/reports/flow_check.$mode.txt w]

proc fail {text} {
  global failures report
  incr failures
  puts $report "FAIL $text"
}

proc note {text} {
  global report
  puts $report "note $text"
}

# CONSTRAINTS THAT MATCH NOTHING
# Every warning or error while the SDC is read counts, since an unmatched name
# is only a warning in the timer. The SDC is read as sign-off reads it, with
# the clock tree taken as built.
set ::clock_tree_built 1
sta::redirect_string_begin
set code [catch {read_sdc $project/constraints/$design.$mode.sdc} message]
set messages [sta::redirect_string_end]
if {$code} {
  fail "$mode: the SDC stops: $message"
}
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "$mode: $line"
  }
}

# UNCONSTRAINED ENDPOINTS AND MISSING BUDGETS
proc setup_check {args} {
  sta::redirect_string_begin
  check_setup -verbose {*}$args
  return [sta::redirect_string_end]
}

proc clocked_by_gate {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL"} {
    return 0
  }
  set clock [[ord::get_db_block] findITerm "[get_full_name $inst]/CLK"]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The driver of a port through buffers and inverters, as an instance pin.
proc port_source {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return [get_pins [$driver getName /]]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

if {$mode eq "func"} {
  set text [setup_check]
} else {
  set text [setup_check -no_input_delay -no_output_delay -multiple_clock -no_clock -loops \
    -generated_clocks]
  # OpenSTA passes no edge through an integrated gate whose SE is held at 1,
  # so in shift it finds the gated registers unclocked. Those alone may stay.
  set gated 0
  foreach line [split [setup_check -unconstrained_endpoints] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [port_source $name]
    }
    if {$pin ne "" && [clocked_by_gate $pin]} {
      incr gated
    } else {
      fail "$mode: unconstrained endpoint $name"
    }
  }
  note "$mode: $gated endpoints behind clock gates are left to sign-off"
}
# A forwarded clock's port is the source of its generated clock and has no
# budget of its own.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set heading ""
foreach line [split $text \n] {
  if {[string match Warning* $line]} {
    set heading $line
  } elseif {[string trim $line] ne "" && [string trim $line] ni $clock_ports} {
    fail "$mode: $heading [string trim $line]"
  }
}

# MACROS AND BLOCKS
set core [$block getCoreArea]
set hard {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend hard $inst
  }
}
foreach inst $hard {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    if {[[$inst getMaster] getName] ne "bursa_lane"} {
      fail "macro $name leaves the core"
    }
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $hard]} {incr i} {
  set a [[lindex $hard $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $hard]} {incr j} {
    set b [[lindex $hard $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $hard $i] getName] and [[lindex $hard $j] getName] overlap"
    }
  }
}
note "[llength $hard] macros and blocks checked"

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      incr open
      if {$open <= 20} {
        fail "supply pin [$iterm getName /] is not on a $type net"
      }
    }
  }
}
if {$open > 20} {
  fail "[expr {$open - 20}] more supply pins are open"
}
# Cells are not yet on their rows, so the grid is checked on its own.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid $net: $message"
  }
}

puts $report "$failures failures"
close $report
if {$failures} {
  exit 1
}
