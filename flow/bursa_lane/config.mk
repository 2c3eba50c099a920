export DESIGN_NAME = bursa_lane
export PLATFORM    = asap7

# SOURCES
export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(PROJECT_DIR)/constraints/bursa_lane.func.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS   = 8

# The platform resets DONT_USE_CELLS after this file. DFFHQx4 has no scan
# twin, so the flops map to DFFHQN, which is swapped for SDFH after placement.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
