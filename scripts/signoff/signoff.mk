OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
OWN_SCRIPTS := $(OWN_ROOT)/scripts/signoff
OWN_OUT := $(OWN_ROOT)/build/own
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_OUT ?= $(OWN_ROOT)/build/signoff
OWN_STAGE ?= final
OWN_CLOCK_STAGE ?= clock_tree
OWN_IDEAL ?= 0
OWN_LANE_SOURCE ?= flat
OWN_OPENROAD = FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 2 -exit
export SIGNOFF_OUT

OWN_CHECKS := signoff-slvt signoff-floorplan signoff-reset-x signoff-clock-tree signoff-ir \
  signoff-flat-timing signoff-lane-table signoff-scan-shift

.PHONY: signoff-own $(OWN_CHECKS) signoff-reset-x-rtl signoff-reset-x-synth signoff-reset-x-final

# Every script runs, and the target fails if any of them missed.
signoff-own:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(OWN_SCRIPTS)/signoff.mk $$check || status=1; \
	done; \
	exit $$status

# SLVT SHARE
signoff-slvt:
	@mkdir -p $(OWN_OUT)
	@STAGE=$(OWN_STAGE) $(OWN_OPENROAD) $(OWN_SCRIPTS)/slvt_share.tcl > $(OWN_OUT)/slvt_share.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) ' $(OWN_OUT)/slvt_share.log || echo "FAIL slvt_share: see $(OWN_OUT)/slvt_share.log"; \
	exit $$status

# UTILIZATION AND CHANNELS
signoff-floorplan:
	@mkdir -p $(OWN_OUT)
	@STAGE=$(OWN_STAGE) $(OWN_OPENROAD) $(OWN_SCRIPTS)/floorplan_targets.tcl > $(OWN_OUT)/floorplan_targets.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) ' $(OWN_OUT)/floorplan_targets.log || echo "FAIL floorplan_targets: see $(OWN_OUT)/floorplan_targets.log"; \
	exit $$status

# FOUR-STATE RESET SIMULATION
# On the RTL, and on the final netlists that the signoff command wrote.
signoff-reset-x:
	@status=0; \
	for source in rtl final; do \
	  FLOW_HOME=$(FLOW_HOME) $(OWN_SCRIPTS)/reset_x.sh $$source || status=1; \
	done; \
	exit $$status

signoff-reset-x-rtl signoff-reset-x-synth signoff-reset-x-final: signoff-reset-x-%:
	@FLOW_HOME=$(FLOW_HOME) $(OWN_SCRIPTS)/reset_x.sh $*

# CLOCK INSERTION AND SKEW
# Each level's tree database at SS and FF, added up through the hierarchy.
signoff-clock-tree:
	@mkdir -p $(OWN_OUT)/clock_tree
	@status=0; \
	for level in bursa_lane bursa_map; do \
	  for corner in SS FF; do \
	    DESIGN=$$level CORNER=$$corner STAGE=$(OWN_CLOCK_STAGE) IDEAL=$(OWN_IDEAL) $(OWN_OPENROAD) $(OWN_SCRIPTS)/clock_tree.tcl \
	      > $(OWN_OUT)/clock_tree/$$level.$$corner.log 2>&1 || status=1; \
	  done; \
	done; \
	python3 $(OWN_SCRIPTS)/clock_tree.py || status=1; \
	exit $$status

# IR DROP OF BOTH LEVELS
signoff-ir:
	@python3 $(OWN_SCRIPTS)/ir_drop.py

# FLAT TIMING
signoff-flat-timing:
	@$(OWN_SCRIPTS)/flat_timing.sh

# LANE WINDOWS
# The windows are timed flat on the routed netlists. Before routing,
# OWN_LANE_SOURCE=top estimates them from the top's database at OWN_STAGE.
OWN_LANE_TOOL = $(if $(filter top,$(OWN_LANE_SOURCE)),$(OWN_OPENROAD),sta -no_init -threads 2 -exit)

signoff-lane-table:
	@mkdir -p $(OWN_OUT)/lane_table
	@status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner SOURCE=$(OWN_LANE_SOURCE) STAGE=$(OWN_STAGE) $(OWN_LANE_TOOL) $(OWN_SCRIPTS)/lane_table.tcl \
	    > $(OWN_OUT)/lane_table/$$corner.log 2>&1 || status=1; \
	done; \
	python3 $(OWN_SCRIPTS)/lane_table.py || status=1; \
	exit $$status

# SCAN SHIFT
# Every chain of both final netlists, traced and flushed in Verilator.
signoff-scan-shift:
	@mkdir -p $(OWN_OUT)
	@FLOW_HOME=$(FLOW_HOME) $(OWN_SCRIPTS)/scan_shift.sh > $(OWN_OUT)/scan_shift.log 2>&1; \
	status=$$?; grep -E '^(chain |scan_out|(PASS|FAIL) scan_shift/)' $(OWN_OUT)/scan_shift.log; \
	grep -E '^(PASS|FAIL) scan_shift:' $(OWN_OUT)/scan_shift.log || echo "FAIL scan_shift: see $(OWN_OUT)/scan_shift.log"; \
	exit $$status
