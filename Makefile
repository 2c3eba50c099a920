PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
THREADS := 4
export TMPDIR := /tmp

LANE := build/bursa_lane
TOP := build/bursa_map
LANE_RTL := $(shell python3 $(PROJECT_DIR)/scripts/rtl_files.py bursa_lane)
TOP_RTL := $(shell python3 $(PROJECT_DIR)/scripts/rtl_files.py bursa_map)

.PHONY: all lane top synth-lane floorplan-lane pdn-lane global-place-lane place-lane \
  timing-lane abstract-lane synth-top floorplan-top pdn-top global-place-top place-top \
  timing-top ci ci-signoff ci-early ci-flow floorplan-check floorplan-check-top pictures \
  model bench clean-lane clean-top FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: lane top
lane: timing-lane abstract-lane
top: timing-top

# CONTENT HASHES
# A stage depends on the hashes of its inputs. A hash file is rewritten only
# when the content it covers changes, so a stage never reruns for a new date.
define update_hash
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(LANE)/hash/%.sha256: FORCE
	$(call update_hash,$*)
$(TOP)/hash/%.sha256: FORCE
	$(call update_hash,$*)

# Built inputs are made first.
$(LANE)/hash/$(LANE)/%.sha256: $(LANE)/% FORCE
	$(call update_hash,$(LANE)/$*)
$(TOP)/hash/$(TOP)/%.sha256: $(TOP)/% FORCE
	$(call update_hash,$(TOP)/$*)
$(TOP)/hash/$(LANE)/%.sha256: $(LANE)/% FORCE
	$(call update_hash,$(LANE)/$*)

hashes = $(foreach file,$(2),$(1)/hash/$(file).sha256)

# SYNTHESIS (ORFS)
ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(THREADS)

# $(1) level, $(2) sources
define synthesize
rm -rf build/$(1)/orfs
mkdir -p build/$(1)/reports build/$(1)/logs
$(ORFS_SYNTH) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
  WORK_HOME=$(PROJECT_DIR)/build/$(1)/orfs RTL_FILES='$(addprefix $(PROJECT_DIR)/,$(2))' \
  $(PROJECT_DIR)/build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
  > build/$(1)/logs/synth.log 2>&1 || (tail -40 build/$(1)/logs/synth.log; exit 1)
cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/reports/synth_stat.txt
cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v build/$(1)/synth.v
endef

SYNTH_FLOW := flow/synth.tcl

$(LANE)/synth.v: $(call hashes,$(LANE),$(LANE_RTL) $(SYNTH_FLOW) flow/bursa_lane/config.mk \
    constraints/bursa_lane.func.sdc)
	$(call synthesize,bursa_lane,$(LANE_RTL))

$(TOP)/synth.v: $(call hashes,$(TOP),$(TOP_RTL) $(SYNTH_FLOW) flow/bursa_map/config.mk \
    constraints/bursa_map.func.sdc)
	$(call synthesize,bursa_map,$(TOP_RTL))

# OPENROAD STAGES
# $(1) level, $(2) script, $(3) log name, $(4) more settings
define openroad_stage
@mkdir -p build/$(1)/logs build/$(1)/reports
DESIGN=$(1) PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(PROJECT_DIR)/build/$(1) FLOW_HOME=$(FLOW_HOME) $(4) \
  openroad -no_init -threads $(THREADS) -exit $(2) > build/$(1)/logs/$(3).log 2>&1 \
  || (tail -40 build/$(1)/logs/$(3).log; exit 1)
endef

# Each mode is timed in a session of its own. $(1) level
define timing_report
$(foreach mode,func shift,$(call openroad_stage,$(1),flow/timing.tcl,timing.$(mode),MODE=$(mode) STAGE=place)
)
cat build/$(1)/reports/timing.func.txt build/$(1)/reports/timing.shift.txt > $@
endef

COMMON := flow/open.tcl
LANE_SETUP := $(COMMON) flow/bursa_lane/settings.tcl
TOP_SETUP := $(COMMON) flow/bursa_map/settings.tcl
LANE_SDC := constraints/bursa_lane.func.sdc constraints/bursa_lane.shift.sdc
TOP_SDC := constraints/bursa_map.func.sdc constraints/bursa_map.shift.sdc

$(LANE)/floorplan.odb: $(call hashes,$(LANE),$(LANE)/synth.v $(LANE_SETUP) flow/bursa_lane/floorplan.tcl)
	$(call openroad_stage,bursa_lane,flow/bursa_lane/floorplan.tcl,floorplan)

$(LANE)/pdn.odb: $(call hashes,$(LANE),$(LANE)/floorplan.odb $(LANE_SETUP) flow/bursa_lane/pdn.tcl)
	$(call openroad_stage,bursa_lane,flow/bursa_lane/pdn.tcl,pdn)

$(LANE)/global_place.odb: $(call hashes,$(LANE),$(LANE)/pdn.odb $(LANE_SETUP) $(LANE_SDC) \
    flow/global_place.tcl)
	$(call openroad_stage,bursa_lane,flow/global_place.tcl,global_place)

$(LANE)/place.odb: $(call hashes,$(LANE),$(LANE)/global_place.odb $(LANE_SETUP) $(LANE_SDC) \
    flow/place.tcl)
	$(call openroad_stage,bursa_lane,flow/place.tcl,place)

$(LANE)/reports/timing.txt: $(call hashes,$(LANE),$(LANE)/place.odb $(LANE_SETUP) $(LANE_SDC) \
    flow/timing.tcl)
	$(call timing_report,bursa_lane)

# The views are written one corner a session, so that each keeps its own
# clock-to-output.
LANE_VIEWS := $(LANE)/views/bursa_lane.lef $(foreach corner,ss tt ff,$(LANE)/views/bursa_lane_$(corner).lib)

$(LANE_VIEWS) &: $(call hashes,$(LANE),$(LANE)/place.odb $(LANE_SETUP) $(LANE_SDC) \
    flow/bursa_lane/abstract.tcl)
	$(call openroad_stage,bursa_lane,flow/bursa_lane/abstract.tcl,abstract.ss,CORNER=SS)
	$(call openroad_stage,bursa_lane,flow/bursa_lane/abstract.tcl,abstract.tt,CORNER=TT)
	$(call openroad_stage,bursa_lane,flow/bursa_lane/abstract.tcl,abstract.ff,CORNER=FF)

$(TOP)/floorplan.odb: $(call hashes,$(TOP),$(TOP)/synth.v $(LANE_VIEWS) $(TOP_SETUP) \
    flow/bursa_map/floorplan.tcl)
	$(call openroad_stage,bursa_map,flow/bursa_map/floorplan.tcl,floorplan)

$(TOP)/pdn.odb: $(call hashes,$(TOP),$(TOP)/floorplan.odb $(TOP_SETUP) flow/bursa_map/pdn.tcl)
	$(call openroad_stage,bursa_map,flow/bursa_map/pdn.tcl,pdn)

$(TOP)/global_place.odb: $(call hashes,$(TOP),$(TOP)/pdn.odb $(TOP_SETUP) $(TOP_SDC) \
    flow/global_place.tcl)
	$(call openroad_stage,bursa_map,flow/global_place.tcl,global_place)

$(TOP)/place.odb: $(call hashes,$(TOP),$(TOP)/global_place.odb $(TOP_SETUP) $(TOP_SDC) \
    flow/place.tcl)
	$(call openroad_stage,bursa_map,flow/place.tcl,place)

$(TOP)/reports/timing.txt: $(call hashes,$(TOP),$(TOP)/place.odb $(TOP_SETUP) $(TOP_SDC) \
    flow/timing.tcl)
	$(call timing_report,bursa_map)

# LEVEL TARGETS
synth-lane: $(LANE)/synth.v
floorplan-lane: $(LANE)/floorplan.odb
pdn-lane: $(LANE)/pdn.odb
global-place-lane: $(LANE)/global_place.odb
place-lane: $(LANE)/place.odb
timing-lane: $(LANE)/reports/timing.txt
abstract-lane: $(LANE)/views/bursa_lane.lef

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
global-place-top: $(TOP)/global_place.odb
place-top: $(TOP)/place.odb
timing-top: $(TOP)/reports/timing.txt

# PICTURES
# Small pictures of the placed levels for the run records.
pictures: runs/bursa_lane_place.png runs/bursa_map_place.png

runs/%_place.png: build/%/place.odb flow/picture.py
	openroad -no_init -python flow/picture.py $< $@ 1200 > /dev/null

runs/%_floorplan.png: build/%/floorplan.odb flow/picture.py
	openroad -no_init -python flow/picture.py $< $@ 1200 > /dev/null

clean-lane:
	rm -rf $(LANE)
clean-top:
	rm -rf $(TOP)

# CHECKS
# The landing check: the sign-off function groups, the lane through global
# placement with its flow and floorplan checks, and early constraint checks on
# both levels (the top on its synthesized netlist).
ci: ci-signoff ci-flow floorplan-check ci-early

ci-signoff:
	signoff run signoff/bursa_lane.toml --only lock,design,bench --out build/signoff/ci_bursa_lane
	signoff run signoff/bursa_map.toml --only lock,design,bench --out build/signoff/ci_bursa_map

# The top's early run reads the lane's views at every corner.
ci-early: $(LANE)/global_place.odb $(LANE_VIEWS) $(TOP)/synth.v
	signoff run signoff/bursa_lane.toml --early $(LANE)/global_place.odb
	signoff run signoff/bursa_map.toml --early $(TOP)/synth.v

ci-flow: $(LANE)/global_place.odb
	$(call openroad_stage,bursa_lane,scripts/flow_check.tcl,flow_check.func,MODE=func STAGE=global_place)
	$(call openroad_stage,bursa_lane,scripts/flow_check.tcl,flow_check.shift,MODE=shift STAGE=global_place)
	@cat $(LANE)/reports/flow_check.func.txt $(LANE)/reports/flow_check.shift.txt

# The lane is checked as CI places it, the top once it is placed.
floorplan-check: $(LANE)/global_place.odb
	$(call openroad_stage,bursa_lane,scripts/floorplan_check.tcl,floorplan_check,STAGE=global_place)
	@cat $(LANE)/reports/floorplan_check.txt

floorplan-check-top: $(TOP)/place.odb
	$(call openroad_stage,bursa_map,scripts/floorplan_check.tcl,floorplan_check,STAGE=place)
	@cat $(TOP)/reports/floorplan_check.txt

# OTHER AREAS
model:
	$(MAKE) -C model

bench:
	@echo "bench: no testbench target yet"; exit 1
