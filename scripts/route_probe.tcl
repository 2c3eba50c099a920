# Global routing of a placed database in a few rounds, to judge a placement
# by its overflow before the tree is built. Nothing is saved in the stages.
source $::env(PROJECT_DIR)/flow/open.tcl
open_stage $::env(STAGE)
set rounds [expr {[info exists ::env(ROUNDS)] ? $::env(ROUNDS) : 5}]
set out $::env(OUT)
file mkdir [file dirname $out]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out.congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $rounds
write_db $out.odb
