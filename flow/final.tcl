source $::env(PROJECT_DIR)/flow/open.tcl
open_stage eco

# FILL
# Every gap in the rows gets a decap or filler cell. The placer needs them in
# every Vt, since a gap takes the implant of the cells beside it.
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(DECAPx\d+|FILLER|FILLERxp5)_ASAP7_75t_(L|R|SL)$} [$master getName]]} {
      lappend fill_cells [$master getName]
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement

# MARGIN BLOCKAGES
# The routing blockages of the die margins hold no metal, and the abstract
# and the GDS must not carry them.
set core [[ord::get_db_block] getCoreArea]
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] ||
      [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $build/final.v

# PARASITICS
# The platform has one set of extraction rules for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
