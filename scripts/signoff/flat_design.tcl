set root [file normalize [file dirname [info script]]/../..]
set corner $::env(CORNER)
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "$root/build/signoff"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

proc input {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# The routed netlists and the parasitics that the signoff command extracted
# from each level's final layout. A dry run may name other netlists and go
# without parasitics (NO_SPEF=1), and is never a sign-off.
set netlists [list [input LANE_NETLIST $signoff_out/bursa_lane/layout/final.v] \
  [input TOP_NETLIST $signoff_out/bursa_map/layout/final.v]]
set dry_run [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF)}]
set parasitics {}
if {!$dry_run} {
  set parasitics [list [input LANE_SPEF $signoff_out/bursa_lane/parasitics/$corner.spef] \
    [input TOP_SPEF $signoff_out/bursa_map/parasitics/$corner.spef]]
}
foreach file [concat $netlists $parasitics] {
  if {![file exists $file]} {
    puts "FAIL $check: cannot run, no $file"
    exit 1
  }
}

# LIBRARIES
# The cells at the corner and the memories' typical views; never the
# partition's own Liberty, since its netlist stands in for it.
# The kit's timing groups on output ports give one warning each (STA-1212).
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
foreach netlist $netlists {
  read_verilog $netlist
}
link_design bursa_map
set lanes {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "bursa_lane"} {
    lappend lanes [get_full_name $inst]
  }
}
if {[llength $lanes] != 4} {
  puts "FAIL $check: the top netlist holds [llength $lanes] lane partitions, not 4"
  exit 1
}

# PARASITICS
# Each partition copy takes the lane's own extraction.
if {!$dry_run} {
  lassign $parasitics lane_spef top_spef
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}
