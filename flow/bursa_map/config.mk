export DESIGN_NAME = bursa_map
export PLATFORM    = asap7

# SOURCES
export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(PROJECT_DIR)/constraints/bursa_map.func.sdc
export SYNTH_HDL_FRONTEND = slang

# The lanes are hardened apart and enter the top as placed abstracts
export SYNTH_BLACKBOXES = bursa_lane

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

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
