# Ports matching the patterns, in the order given, each bus from bit 0.
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend found [list $index $name]
      }
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# A row of pins centred on x_centre, on M5 tracks at the given pitch.
proc place_row {names x_centre y pitch} {
  global pin_layer pin_size
  set x [expr {$x_centre - ([llength $names] - 1) * $pitch / 2}]
  set x [expr {round($x / 0.048) * 0.048 + 0.012}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
