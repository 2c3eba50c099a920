# A round whose routing stopped is resumed from its saved database in a
# session of its own (RESUME=1).
if {[info exists ::env(RESUME)]} {
  source $::env(PROJECT_DIR)/flow/open.tcl
  open_stage $::env(TO)_resume
  set block [ord::get_db_block]
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

  # Nets that the last try left apart (DRT-0206) are routed afresh
  if {[info exists ::env(BROKEN_NETS)]} {
    foreach name [split [string trim $::env(BROKEN_NETS)]] {
      if {$name eq ""} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: no net $name to route again"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: $name routed again"
    }
  }
}

# DETAILED ROUTE
# The router can stop on a pin of an untouched net that has lost its access
# point (DRT-1231), and a second try in the same session makes no progress.
# That net's wires are taken off, the round is saved, and the Makefile
# resumes it in a new session. It can also end with nets left apart
# (DRT-0206), which it names only on its standard output: the round is saved
# as it stands, and the Makefile gives those nets to the next session.
utl::teeFileBegin $build/reports/eco_detailed_route.log
set failed [catch {detailed_route -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]
utl::teeFileEnd
if {$failed} {
  set channel [open $build/reports/eco_detailed_route.log]
  set text [read $channel]
  close $channel
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    save_stage $::env(TO)_resume
    error "eco: [$net getName] unrouted, its pin $pin had no access point; resume in a new session"
  }
  if {[regexp {DRT-0206\]} $text]} {
    save_stage $::env(TO)_resume
    error "eco: nets left apart (DRT-0206); resume in a new session"
  }
  error "eco: detailed route failed: $message"
}
check_antennas -report_file $build/reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
global_connect

save_stage $::env(TO)
