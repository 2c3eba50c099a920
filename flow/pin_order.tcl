# PIN ORDER
# One line a pin, edge by edge, west to east on the south and north edges
# and south to north on the others, with each pin's centre in um. Supply
# pins lie on the top straps and are left out.
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      if {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
      } else {
        error "pin order: [$bterm getName] is not on the die's edge"
      }
      lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $x $y]
    }
  }
}

set channel [open $build/views/${design}_pins.csv w]
puts $channel "edge,position,pin,direction,layer,x_um,y_um"
set count 0
foreach edge {south north west east} {
  set position 0
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name direction layer x y
    puts $channel [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $position $name $direction $layer $x $y]
    incr position
    incr count
  }
}
close $channel
if {$count != [llength $pins]} {
  error "pin order: $count of [llength $pins] pins written"
}
puts "pin order: $count pins in $build/views/${design}_pins.csv"
