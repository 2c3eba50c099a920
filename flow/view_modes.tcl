# The lane's view of one corner, from its function and shift models. Every
# arc of a model holds only in its own mode, so it gets the value of
# test_mode that selects that mode, and the timer keeps the arcs that the
# top's case analysis on test_mode enables.
lassign $argv base
set conditions {func "!test_mode" shift "test_mode"}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# Insertion figures for the clock tree builder are the function model's,
# since the top's tree is built in function.
proc insertion_arc {group} {
  return [regexp {timing_type : (min|max)_clock_tree_path;} [join $group \n]]
}

proc with_condition {group condition} {
  return [linsert $group 1 "        when : \"$condition\";"]
}

# SHIFT ARCS BY PIN
set shift_arcs {}
set pin ""
set group {}
foreach line [read_lines $base.shift.lib] {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    dict set shift_arcs $pin {}
  } elseif {$pin ne "" && $line eq "    \}"} {
    set pin ""
  } elseif {$pin ne "" && $line eq "      timing() \{"} {
    set group [list $line]
  } elseif {[llength $group]} {
    lappend group $line
    if {$line eq "      \}"} {
      if {![insertion_arc $group]} {
        dict lappend shift_arcs $pin $group
      }
      set group {}
    }
  }
}

# MERGE INTO THE FUNCTION VIEW
set merged {}
set pin ""
set group {}
set added 0
foreach line [read_lines $base.func.lib] {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    if {![dict exists $shift_arcs $pin]} {
      error "view_modes: pin $pin of $base.func.lib is missing from $base.shift.lib"
    }
  } elseif {$pin ne "" && $line eq "    \}"} {
    foreach arc [dict get $shift_arcs $pin] {
      lappend merged {*}[with_condition $arc [dict get $conditions shift]]
      incr added
    }
    dict unset shift_arcs $pin
    set pin ""
  } elseif {$pin ne "" && $line eq "      timing() \{"} {
    set group [list $line]
    continue
  } elseif {[llength $group]} {
    lappend group $line
    if {$line eq "      \}"} {
      if {![insertion_arc $group]} {
        set group [with_condition $group [dict get $conditions func]]
      }
      lappend merged {*}$group
      set group {}
    }
    continue
  }
  lappend merged $line
}
if {[dict size $shift_arcs]} {
  error "view_modes: pins [dict keys $shift_arcs] of $base.shift.lib are missing from $base.func.lib"
}

set channel [open $base.lib w]
puts -nonewline $channel [join $merged \n]
close $channel
puts "view_modes: $base.lib takes $added shift arcs beside the function arcs"
