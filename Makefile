PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
THREADS := 4
export TMPDIR := /tmp

LANE := build/bursa_lane
TOP := build/bursa_map
LANE_RTL := $(shell python3 $(PROJECT_DIR)/scripts/rtl_files.py bursa_lane)
TOP_RTL := $(shell python3 $(PROJECT_DIR)/scripts/rtl_files.py bursa_map)

.PHONY: all lane top signoff synth-lane floorplan-lane pdn-lane global-place-lane place-lane \
  timing-lane scan-lane cts-lane global-route-lane route-lane eco-lane final-lane gds-lane \
  final-timing-lane abstract-lane synth-top floorplan-top pdn-top global-place-top place-top \
  timing-top scan-top cts-top global-route-top route-top eco-top final-top gds-top views-top handoff route-probe-top ci ci-signoff ci-early ci-flow floorplan-check floorplan-check-final floorplan-check-top \
  pictures \
  model clean-lane clean-top FORCE
.DELETE_ON_ERROR:

all: lane top handoff
lane: timing-lane final-timing-lane gds-lane abstract-lane
top: timing-top gds-top views-top

# CONTENT HASHES
# A stage depends on the hashes of its inputs. A hash file is rewritten only
# when the content it covers changes, so a stage never reruns for a new date.
# No file may be intermediate, because make looks past a missing intermediate
# file to the dates of the files behind it, and reruns stages whose hashes
# have not changed.
.NOTINTERMEDIATE:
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

$(LANE)/scan.odb: $(call hashes,$(LANE),$(LANE)/place.odb $(LANE_SETUP) flow/scan.tcl)
	$(call openroad_stage,bursa_lane,flow/scan.tcl,scan)

# The tree and the forwarded clock are built at SS alone, then repair loads
# SS and FF: setup and hold in function, then hold in shift.
$(LANE)/cts.odb: $(call hashes,$(LANE),$(LANE)/scan.odb $(LANE_SETUP) $(LANE_SDC) \
    flow/cts.tcl flow/repair.tcl)
	$(call openroad_stage,bursa_lane,flow/cts.tcl,cts,CORNER=SS)
	$(call openroad_stage,bursa_lane,flow/repair.tcl,repair.func,CORNERS='SS FF' MODE=func STEPS='design setup hold guard' FROM=clock_tree TO=cts_func)
	$(call openroad_stage,bursa_lane,flow/repair.tcl,repair.shift,CORNERS='SS FF' MODE=shift STEPS='design setup hold guard' FROM=cts_func TO=cts)

$(LANE)/global_route.odb: $(call hashes,$(LANE),$(LANE)/cts.odb $(LANE_SETUP) $(LANE_SDC) \
    flow/global_route.tcl)
	$(call openroad_stage,bursa_lane,flow/global_route.tcl,global_route,CORNERS='SS FF')

$(LANE)/route.odb: $(call hashes,$(LANE),$(LANE)/global_route.odb $(LANE_SETUP) flow/detail_route.tcl)
	$(call openroad_stage,bursa_lane,flow/detail_route.tcl,detail_route)

# An ECO round whose routing stops on a pin without access or with nets left
# apart, or leaves a port apart from its net's wires, is resumed in a new
# session, up to five times. The nets left apart are read from the last log.
# $(1) level, $(2) from, $(3) to
define eco_round
@rm -f build/$(1)/$(3)_resume.odb
$(call openroad_stage,$(1),flow/extract.tcl,extract.$(2),FROM=$(2))
$(call openroad_stage,$(1),flow/eco.tcl,$(3),CORNERS='SS FF' FROM=$(2) TO=$(3)) && routed=1 || routed=0; \
  last=build/$(1)/logs/$(3).log; \
  for attempt in 1 2 3 4 5 6; do \
    if [ $$routed -eq 1 ]; then \
      rm -f build/$(1)/$(3)_resume.odb; \
      BUILD_DIR=$(PROJECT_DIR)/build/$(1) TO=$(3) openroad -no_init -python flow/eco_ports.py \
        > build/$(1)/logs/$(3)_ports.$$attempt.log 2>&1 && exit 0; \
      grep '^eco:' build/$(1)/logs/$(3)_ports.$$attempt.log; \
    fi; \
    test $$attempt -lt 6 -a -f build/$(1)/$(3)_resume.odb || exit 1; \
    echo "eco: resumed, attempt $$attempt"; \
    broken=$$(sed -n 's/^Error: checkConnectivity break, net //p' $$last | sort -u | tr '\n' ' '); \
    DESIGN=$(1) PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(PROJECT_DIR)/build/$(1) FLOW_HOME=$(FLOW_HOME) \
      RESUME=1 TO=$(3) BROKEN_NETS="$$broken" openroad -no_init -threads $(THREADS) -exit flow/eco_route.tcl \
      > build/$(1)/logs/$(3)_route.$$attempt.log 2>&1 && routed=1 || { routed=0; tail -5 build/$(1)/logs/$(3)_route.$$attempt.log; }; \
    last=build/$(1)/logs/$(3)_route.$$attempt.log; \
  done; exit 1
endef

# The ECO round times the routed lane on its extracted parasitics, repairs
# hold and slew in the mode of the settings, and routes the changed nets.
$(LANE)/eco.odb: $(call hashes,$(LANE),$(LANE)/route.odb $(LANE_SETUP) $(LANE_SDC) \
    flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_ports.py)
	$(call eco_round,bursa_lane,route,eco)

LANE_FINAL := $(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef

$(LANE_FINAL) &: $(call hashes,$(LANE),$(LANE)/eco.odb $(LANE_SETUP) flow/final.tcl)
	$(call openroad_stage,bursa_lane,flow/final.tcl,final)

$(LANE)/final.gds: $(call hashes,$(LANE),$(LANE)/final.def flow/gds.py)
	klayout -zz -rd design=bursa_lane -rd def_file=$(LANE)/final.def -rd gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -r flow/gds.py > $(LANE)/logs/gds.log 2>&1 \
	  || (tail -20 $(LANE)/logs/gds.log; exit 1)

# Each mode and corner in a session of its own, on extracted parasitics.
# $(1) mode, $(2) corner
define final_timing
$(call openroad_stage,bursa_lane,flow/timing.tcl,timing.final.$(1).$(2),STAGE=final MODE=$(1) CORNER=$(2) REPORT=final.$(1).$(2))
endef

$(LANE)/reports/final_timing.txt: $(call hashes,$(LANE),$(LANE)/final.odb $(LANE_SETUP) $(LANE_SDC) \
    flow/timing.tcl)
	$(call final_timing,func,SS)
	$(call final_timing,func,FF)
	$(call final_timing,shift,SS)
	$(call final_timing,shift,FF)
	cat $(foreach report,func.SS func.FF shift.SS shift.FF,$(LANE)/reports/final.$(report).txt) > $@

# The views are written one corner and mode a session, so that each keeps its
# own clock-to-output, and each corner's two models are then joined. CI writes
# them from the placed lane (LANE_VIEW_STAGE=place), which is all its early
# checks of the top need.
LANE_VIEW_STAGE ?= final
LANE_VIEWS := $(LANE)/views/bursa_lane.lef $(LANE)/views/bursa_lane_pins.csv \
  $(foreach corner,ss tt ff,$(LANE)/views/bursa_lane_$(corner).lib)

# $(1) level, $(2) stage, $(3) corner, $(4) its name in the view's file
define level_view
$(call openroad_stage,$(1),flow/abstract.tcl,abstract.func.$(3),CORNER=$(3) MODE=func STAGE=$(2))
$(call openroad_stage,$(1),flow/abstract.tcl,abstract.shift.$(3),CORNER=$(3) MODE=shift STAGE=$(2))
tclsh flow/view_modes.tcl build/$(1)/views/$(1)_$(4)
endef

VIEW_FLOW := flow/abstract.tcl flow/view_modes.tcl flow/pin_order.tcl

$(LANE_VIEWS) &: $(call hashes,$(LANE),$(LANE)/$(LANE_VIEW_STAGE).odb $(LANE_SETUP) $(LANE_SDC) \
    $(VIEW_FLOW))
	$(call level_view,bursa_lane,$(LANE_VIEW_STAGE),SS,ss)
	$(call level_view,bursa_lane,$(LANE_VIEW_STAGE),TT,tt)
	$(call level_view,bursa_lane,$(LANE_VIEW_STAGE),FF,ff)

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

$(TOP)/scan.odb: $(call hashes,$(TOP),$(TOP)/place.odb $(TOP_SETUP) flow/scan.tcl)
	$(call openroad_stage,bursa_map,flow/scan.tcl,scan)

# The tree at SS alone, balanced at SS, then the function repair: setup at
# SS, hold at FF, setup and hold at SS, each corner in a session of its own,
# then hold with both corners loaded for what the SS session undid at FF.
# Shift hold is repaired at both corners together.
$(TOP)/cts.odb: $(call hashes,$(TOP),$(TOP)/scan.odb $(TOP_SETUP) $(TOP_SDC) \
    flow/cts.tcl flow/balance.tcl flow/repair.tcl)
	$(call openroad_stage,bursa_map,flow/cts.tcl,cts,CORNER=SS)
	$(call openroad_stage,bursa_map,flow/balance.tcl,balance,CORNER=SS)
	$(call openroad_stage,bursa_map,flow/repair.tcl,repair.func.setup,CORNER=SS MODE=func STEPS='design setup' FROM=clock_balanced TO=cts_setup)
	$(call openroad_stage,bursa_map,flow/repair.tcl,repair.func.hold_ff,CORNER=FF MODE=func STEPS=hold FROM=cts_setup TO=cts_hold)
	$(call openroad_stage,bursa_map,flow/repair.tcl,repair.func.ss,CORNER=SS MODE=func STEPS='setup hold' FROM=cts_hold TO=cts_ss)
	$(call openroad_stage,bursa_map,flow/repair.tcl,repair.func,CORNERS='SS FF' MODE=func STEPS='hold guard' FROM=cts_ss TO=cts_func)
	$(call openroad_stage,bursa_map,flow/repair.tcl,repair.shift,CORNERS='SS FF' MODE=shift STEPS='design hold' FROM=cts_func TO=cts)

$(TOP)/global_route.odb: $(call hashes,$(TOP),$(TOP)/cts.odb $(TOP_SETUP) $(TOP_SDC) \
    flow/global_route.tcl)
	$(call openroad_stage,bursa_map,flow/global_route.tcl,global_route,CORNERS='SS FF')

$(TOP)/route.odb: $(call hashes,$(TOP),$(TOP)/global_route.odb $(TOP_SETUP) flow/detail_route.tcl)
	$(call openroad_stage,bursa_map,flow/detail_route.tcl,detail_route)

$(TOP)/eco.odb: $(call hashes,$(TOP),$(TOP)/route.odb $(TOP_SETUP) $(TOP_SDC) \
    flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_ports.py)
	$(call eco_round,bursa_map,route,eco)

TOP_FINAL := $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef

$(TOP_FINAL) &: $(call hashes,$(TOP),$(TOP)/eco.odb $(TOP_SETUP) flow/final.tcl)
	$(call openroad_stage,bursa_map,flow/final.tcl,final)

# The top takes the lane's layout and leaves the kit's memories empty, since
# the kit has no layout for them. KLayout reads a relative LEF path from the
# DEF's folder, so the lane's LEF is given in full (top-10's GDS was streamed
# with a dummy macro for the lane, whose cell then came from the lane's GDS).
TOP_MACRO_LEFS := $(abspath $(LANE)/views/bursa_lane.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

$(TOP)/final.gds: $(call hashes,$(TOP),$(TOP)/final.def $(LANE)/final.gds $(LANE)/views/bursa_lane.lef flow/gds.py)
	klayout -zz -rd design=bursa_map -rd def_file=$(TOP)/final.def -rd gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd macro_lefs="$(TOP_MACRO_LEFS)" \
	  -rd macros=$(LANE)/final.gds -rd hollow='fake.*' -r flow/gds.py > $(TOP)/logs/gds.log 2>&1 \
	  || (tail -20 $(TOP)/logs/gds.log; exit 1)

# The top's views, from its final database and extracted parasitics.
TOP_VIEWS := $(TOP)/views/bursa_map.lef $(TOP)/views/bursa_map_pins.csv \
  $(foreach corner,ss tt ff,$(TOP)/views/bursa_map_$(corner).lib)

$(TOP_VIEWS) &: $(call hashes,$(TOP),$(TOP)/final.odb $(TOP)/final.spef $(TOP_SETUP) $(TOP_SDC) \
    $(VIEW_FLOW))
	$(call level_view,bursa_map,final,SS,ss)
	$(call level_view,bursa_map,final,TT,tt)
	$(call level_view,bursa_map,final,FF,ff)

# HAND-OFF
# One folder a level: layout, abstract, timing views at SS, TT and FF,
# netlist, parasitics, the constraints of both modes and the pin order.
HANDOFF := build/handoff

# $(1) level
define handoff_level
rm -rf $(HANDOFF)/$(1)
mkdir -p $(HANDOFF)/$(1)
cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
cp build/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
cp build/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef
cp build/$(1)/views/$(1).lef build/$(1)/views/$(1)_pins.csv $(HANDOFF)/$(1)/
cp $(foreach corner,ss tt ff,build/$(1)/views/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/
endef

handoff: $(LANE)/final.gds $(LANE_FINAL) $(LANE_VIEWS) $(TOP)/final.gds $(TOP_FINAL) $(TOP_VIEWS)
	$(call handoff_level,bursa_lane)
	$(call handoff_level,bursa_map)

# LEVEL TARGETS
synth-lane: $(LANE)/synth.v
floorplan-lane: $(LANE)/floorplan.odb
pdn-lane: $(LANE)/pdn.odb
global-place-lane: $(LANE)/global_place.odb
place-lane: $(LANE)/place.odb
timing-lane: $(LANE)/reports/timing.txt
scan-lane: $(LANE)/scan.odb
cts-lane: $(LANE)/cts.odb
global-route-lane: $(LANE)/global_route.odb
route-lane: $(LANE)/route.odb
eco-lane: $(LANE)/eco.odb
final-lane: $(LANE)/final.odb
gds-lane: $(LANE)/final.gds
final-timing-lane: $(LANE)/reports/final_timing.txt
abstract-lane: $(LANE)/views/bursa_lane.lef

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
global-place-top: $(TOP)/global_place.odb
place-top: $(TOP)/place.odb
timing-top: $(TOP)/reports/timing.txt
scan-top: $(TOP)/scan.odb
cts-top: $(TOP)/cts.odb
global-route-top: $(TOP)/global_route.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
views-top: $(TOP_VIEWS)

# PICTURES
# Small pictures of the placed levels for the run records.
pictures: runs/bursa_lane_place.png runs/bursa_map_place.png runs/bursa_lane_route.png \
  runs/bursa_lane_congestion.png runs/bursa_map_congestion.png runs/bursa_map_route.png

runs/%_route.png: build/%/final.gds flow/layout_picture.py
	klayout -zz -rd gds=$< -rd picture=$@ -rd width=1200 \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -r flow/layout_picture.py > /dev/null

runs/%_congestion.png: build/%/global_route.odb flow/picture.py
	openroad -no_init -python flow/picture.py $< $@ 1200 congestion > /dev/null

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
# The sign-off runs need only the sources, so they go beside the flow. Their
# log is printed at the end.
ci:
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory ci-signoff > build/signoff/ci_signoff.log 2>&1 & job=$$!; \
	  $(MAKE) --no-print-directory ci-flow floorplan-check ci-early; flow=$$?; \
	  wait $$job; checks=$$?; cat build/signoff/ci_signoff.log; \
	  test $$flow -eq 0 -a $$checks -eq 0

ci-signoff:
	signoff run signoff/bursa_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_bursa_lane
	signoff run signoff/bursa_map.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_bursa_map

# The top's early run reads the lane's views at every corner.
ci-early: $(LANE)/global_place.odb $(TOP)/synth.v
	$(MAKE) --no-print-directory LANE_VIEW_STAGE=place $(LANE_VIEWS)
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

# The routed lane, with its chains, outside CI.
floorplan-check-final: $(LANE)/final.odb
	$(call openroad_stage,bursa_lane,scripts/floorplan_check.tcl,floorplan_check.final,STAGE=final)
	@cat $(LANE)/reports/floorplan_check.txt

# A placement judged by a short global route, with its congestion map.
route-probe-top: $(TOP)/place.odb
	$(call openroad_stage,bursa_map,scripts/route_probe.tcl,route_probe,STAGE=place OUT=$(PROJECT_DIR)/$(TOP)/probe/place)
	openroad -no_init -python flow/picture.py $(TOP)/probe/place.odb $(TOP)/probe/congestion.png 1200 congestion > /dev/null
	@grep -A12 'Final congestion report' $(TOP)/logs/route_probe.log

floorplan-check-top: $(TOP)/place.odb
	$(call openroad_stage,bursa_map,scripts/floorplan_check.tcl,floorplan_check,STAGE=place)
	@cat $(TOP)/reports/floorplan_check.txt

# OTHER AREAS
model:
	$(MAKE) -C model

# SIGN-OFF
# Every level from its sources to GDS, the command on each, then the
# project's own checks.
signoff: $(LANE)/final.gds $(LANE_VIEWS) $(LANE)/reports/final_timing.txt $(TOP)/final.gds
	signoff run signoff/bursa_lane.toml --out build/signoff/bursa_lane; lane=$$?; \
	  signoff run signoff/bursa_map.toml --out build/signoff/bursa_map; top=$$?; \
	  $(MAKE) --no-print-directory signoff-own; own=$$?; \
	  test $$lane -eq 0 -a $$top -eq 0 -a $$own -eq 0

include scripts/signoff/signoff.mk
