# =============================================================================
# Makefile
# Lane and chip flows, from synthesis to the chip's merged GDS
# =============================================================================

# -----------------------------------------------------------------------------
# Builds that the checks and the chip's GDS read
# -----------------------------------------------------------------------------
# Every consumer of a level takes it from one of these folders, and the
# design description and sign-off run of each level follow the folder's name.
LANE_BUILD  ?= build/lane
CHIP_BUILD  ?= build/chip
LANE_NAME   := $(notdir $(LANE_BUILD))
CHIP_NAME   := $(notdir $(CHIP_BUILD))
CHIP_DESIGN ?= designs/$(CHIP_NAME).json

# The lane keeps its last extraction under the name of its hold stage.
LANE_SPEF := $(if $(filter build/lane,$(LANE_BUILD)),build/lane/9_hold.spef,$(LANE_BUILD)/final.spef)

# An option or setting is written out, with a space before it, only where it
# differs from the script's own default, so that the usual command lines stay
# short. Arguments: name, value, default.
option  = $(if $(filter-out $(3),$(2)), $(1) $(2))
setting = $(if $(filter-out $(3),$(2)), $(1)=$(2))

# A stage that writes its database and then fails its own check must not
# leave that database for the next make to build on.
.DELETE_ON_ERROR:

include flow/flow.mk
include flow/own.mk
include flow/handoff.mk

.PHONY: synth-lane floorplan-lane place-lane scan-lane cts-lane timing-lane groute-lane route-lane eco-lane hold-eco-lane gds-lane abstract-lane
.PHONY: synth-chip floorplan-chip scan-chip place-chip timing-chip cts-chip groute-chip
.PHONY: route-chip eco-chip hold-eco-chip size-eco-chip final-chip gds-chip check-scan-chip lane-gds-placed flat-timing flat-timing-selftest
.PHONY: signoff pictures ci ci-signoff-lane ci-signoff-chip ci-flow ci-early check-floorplan check-scan-enable check-lane-pins clean-flow
.PHONY: probe-faults gate-bench gate-bench-selftest signoff-lane signoff-chip own-final

# Timing modes, each reported after placement at the slow corner.
MODES := func shift bist capture

# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------
synth-lane:     build/lane/synth.v
floorplan-lane: build/lane/4_pdn.odb
place-lane:     build/lane/5_place.odb
timing-lane:    $(MODES:%=build/lane/reports/place_%.txt)
scan-lane:      build/lane/5_scan_chains.odb
cts-lane:       build/lane/6_cts.odb
groute-lane:    build/lane/7_groute.odb
route-lane:     build/lane/8_route.odb
eco-lane:       build/lane/9_eco.odb
hold-eco-lane:  build/lane/9_hold.odb
gds-lane:       build/lane/final.odb
abstract-lane:  build/lane/demod_lane.lef

LANE_SDC      := flow/lane/func.sdc flow/lane/ports.sdc
LANE_FLOW_SDC := flow/lane/flow.sdc flow/lane/ports.sdc

$(STAMPS)/lane_synth.sum: $(LANE_RTL) designs/lane.json flow/lane/synth.tcl $(FLOW_COMMON) FORCE
	$(stamp)
# The band follows from the chip's core, whose side is stated in the
# floorplan script.
$(STAMPS)/lane_floorplan.sum: flow/lane/floorplan.tcl $(LANE_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_pins.sum: flow/lane/pins.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_macros.sum: flow/lane/macros.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_scan_flops.sum: flow/lane/scan_flops.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_pdn.sum: flow/lane/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_place.sum: flow/lane/place.tcl flow/lane/reset_tree.tcl $(LANE_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_scan_chains.sum: flow/lane/scan_chains.tcl $(LANE_FLOW_SDC) flow/checks.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_cts.sum: flow/lane/cts.tcl flow/lane/corners.tcl $(LANE_FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_timing.sum: flow/lane/timing.tcl $(MODES:%=flow/lane/%.sdc) $(LANE_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_groute.sum: flow/lane/groute.tcl flow/lane/corners.tcl $(LANE_FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_route.sum: flow/lane/route.tcl flow/lane/corners.tcl $(LANE_FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_eco.sum: flow/lane/eco.tcl flow/lane/corners.tcl $(LANE_FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_hold_eco.sum: flow/lane/hold_eco.tcl flow/lane/corners.tcl $(LANE_FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_final.sum: flow/lane/final.tcl flow/stream_gds.py $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_abstract.sum: flow/lane/abstract.tcl $(LANE_FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)

build/lane/synth.v: $(STAMPS)/lane_synth.sum
	@mkdir -p build/lane/logs build/lane/reports
	RTL_FILES="$(LANE_RTL)" $(YOSYS) -c flow/lane/synth.tcl > build/lane/logs/0_synth.log 2>&1 \
	    || (tail -20 build/lane/logs/0_synth.log; exit 1)
	@grep -E "Chip area| cells$$" build/lane/reports/synth_stat.txt

build/lane/1_floorplan.odb: build/lane/synth.v $(STAMPS)/lane_floorplan.sum
	$(call openroad_stage,flow/lane/floorplan.tcl,1_floorplan)
	@cat build/lane/reports/floorplan.txt

build/lane/2_pins.odb: build/lane/1_floorplan.odb $(STAMPS)/lane_pins.sum
	$(call openroad_stage,flow/lane/pins.tcl,2_pins)

build/lane/3_macros.odb: build/lane/2_pins.odb $(STAMPS)/lane_macros.sum
	$(call openroad_stage,flow/lane/macros.tcl,3_macros)

# Flops become scan flops before the grid, since cell swaps on this kit
# crash once it is built.
build/lane/3_scan_flops.odb: build/lane/3_macros.odb $(STAMPS)/lane_scan_flops.sum
	$(call openroad_stage,flow/lane/scan_flops.tcl,3_scan_flops)

build/lane/4_pdn.odb: build/lane/3_scan_flops.odb $(STAMPS)/lane_pdn.sum
	$(call openroad_stage,flow/lane/pdn.tcl,4_pdn)

build/lane/5_place.odb: build/lane/4_pdn.odb $(STAMPS)/lane_place.sum
	$(call openroad_stage,flow/lane/place.tcl,5_place)
	@cat build/lane/reports/place_summary.txt

build/lane/5_scan_chains.odb: build/lane/5_place.odb $(STAMPS)/lane_scan_chains.sum
	$(call openroad_stage,flow/lane/scan_chains.tcl,5_scan_chains)
	@cat build/lane/reports/scan_chains.txt

build/lane/6_cts.odb: build/lane/5_scan_chains.odb $(STAMPS)/lane_cts.sum
	$(call openroad_stage,flow/lane/cts.tcl,6_cts)
	@cat build/lane/reports/cts_summary.txt

# A session keeps the constraints that it reads, so each mode has its own.
build/lane/reports/place_%.txt: build/lane/5_place.odb $(STAMPS)/lane_timing.sum
	$(call openroad_stage,flow/lane/timing.tcl,5_timing_$*,MODE=$*)
	@head -1 $@

build/lane/7_groute.odb: build/lane/6_cts.odb $(STAMPS)/lane_groute.sum
	$(call openroad_stage,flow/lane/groute.tcl,7_groute)
	@cat build/lane/reports/groute_congestion.txt build/lane/reports/groute_summary.txt

# Detailed routing takes most of the lane's run time.
build/lane/8_route.odb: build/lane/7_groute.odb $(STAMPS)/lane_route.sum
	$(call openroad_stage,flow/lane/route.tcl,8_route)
	@cat build/lane/reports/route_summary.txt

# The ECO repairs what the routed lane still misses on its own extraction.
build/lane/9_eco.odb: build/lane/8_route.odb $(STAMPS)/lane_eco.sum
	$(call openroad_stage,flow/lane/eco.tcl,9_eco)
	@cat build/lane/reports/eco_summary.txt

# Hold is repaired again on the extraction of the routed lane, since the ECO
# stage routes every net again after its own repair.
build/lane/9_hold.odb: build/lane/9_eco.odb $(STAMPS)/lane_hold_eco.sum
	$(call openroad_stage,flow/lane/hold_eco.tcl,9_hold)

LANE_ROUTED := build/lane/9_hold.odb

build/lane/final.odb: $(LANE_ROUTED) $(STAMPS)/lane_final.sum
	$(call openroad_stage,flow/lane/final.tcl,10_final,ROUTED=$(LANE_ROUTED))

# Each corner's view is written in a session of its own, because a session
# with several corners gives every view the slow clock-to-output.
# CI takes the views from the placed lane to reach the chip's placement. The
# source is kept in a stamp, so that a change of source rebuilds the views.
LANE_ABSTRACT_SOURCE ?= build/lane/final.odb

$(STAMPS)/lane_abstract_source.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(LANE_ABSTRACT_SOURCE)" | cmp -s - $@ || echo "$(LANE_ABSTRACT_SOURCE)" > $@

build/lane/demod_lane.lef: $(LANE_ABSTRACT_SOURCE) $(STAMPS)/lane_abstract.sum $(STAMPS)/lane_abstract_source.txt
	$(call openroad_stage,flow/lane/abstract.tcl,11_abstract_fast,CORNER=fast ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE))
	$(call openroad_stage,flow/lane/abstract.tcl,11_abstract_typical,CORNER=typical ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE))
	$(call openroad_stage,flow/lane/abstract.tcl,11_abstract_slow,CORNER=slow ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE))

# -----------------------------------------------------------------------------
# Chip
# -----------------------------------------------------------------------------
synth-chip:     build/chip/synth.v
floorplan-chip: build/chip/4_pdn.odb
scan-chip:      build/chip/3_scan.odb
place-chip:     build/chip/5_place.odb
timing-chip:    $(MODES:%=build/chip/reports/place_%.txt)
cts-chip:       build/chip/6_hold.odb
groute-chip:    build/chip/7_groute.odb
route-chip:     build/chip/8_route.odb
eco-chip:       build/chip/9_eco.odb
hold-eco-chip:  build/chip/9_hold.odb
size-eco-chip:  build/chip/9_size.odb
final-chip:     build/chip/final.odb
gds-chip:       build/chip/final.gds

CHIP_SDC   := flow/chip/func.sdc
LANE_VIEWS := build/lane/demod_lane.lef

$(STAMPS)/chip_synth.sum: $(CHIP_RTL) designs/chip.json designs/lane.json flow/chip/synth.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_floorplan.sum: flow/chip/floorplan.tcl $(CHIP_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_macros.sum: flow/chip/macros.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_scan.sum: flow/chip/scan.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_pdn.sum: flow/chip/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_place.sum: flow/chip/place.tcl $(CHIP_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_timing.sum: flow/chip/timing.tcl $(MODES:%=flow/chip/%.sdc) flow/chip/test_ports.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_cts.sum: flow/chip/cts.tcl $(CHIP_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_hold.sum: flow/chip/hold.tcl $(MODES:%=flow/chip/%.sdc) flow/chip/test_ports.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_groute.sum: flow/chip/groute.tcl $(CHIP_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_route.sum: flow/chip/route.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_eco.sum: flow/chip/eco.tcl $(CHIP_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_hold_eco.sum: flow/chip/hold_eco.tcl flow/chip/func.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_size_eco.sum: flow/chip/size_eco.tcl flow/chip/func.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_final.sum: flow/chip/final.tcl $(CHIP_SDC) $(FLOW_COMMON) FORCE
	$(stamp)

build/chip/synth.v: $(STAMPS)/chip_synth.sum
	@mkdir -p build/chip/logs build/chip/reports
	RTL_FILES="$(CHIP_RTL)" LANE_FILES="$(LANE_RTL)" $(YOSYS) -c flow/chip/synth.tcl > build/chip/logs/0_synth.log 2>&1 \
	    || (tail -20 build/chip/logs/0_synth.log; exit 1)
	@grep -E "Chip area| cells$$" build/chip/reports/synth_stat.txt

build/chip/1_floorplan.odb: build/chip/synth.v $(LANE_VIEWS) $(STAMPS)/chip_floorplan.sum
	$(call openroad_stage,flow/chip/floorplan.tcl,1_floorplan)
	@cat build/chip/reports/floorplan.txt

build/chip/3_macros.odb: build/chip/1_floorplan.odb $(STAMPS)/chip_macros.sum
	$(call openroad_stage,flow/chip/macros.tcl,3_macros)

# The chain description and the scan netlist come with the checkpoint.
build/chip/3_scan.odb: build/chip/3_macros.odb $(STAMPS)/chip_scan.sum
	$(call openroad_stage,flow/chip/scan.tcl,3_scan)

check-scan-chip: $(CHIP_BUILD)/final.odb
	openroad -python -exit -no_splash flow/chip/scan_check.py $(CHIP_BUILD)/final.odb $(CHIP_BUILD)/scan_chains.json

build/chip/4_pdn.odb: build/chip/3_scan.odb $(STAMPS)/chip_pdn.sum
	$(call openroad_stage,flow/chip/pdn.tcl,4_pdn)

build/chip/5_place.odb: build/chip/4_pdn.odb $(STAMPS)/chip_place.sum
	$(call openroad_stage,flow/chip/place.tcl,5_place)
	@cat build/chip/reports/place_summary.txt

build/chip/reports/place_%.txt: build/chip/5_place.odb $(STAMPS)/chip_timing.sum
	$(call openroad_stage,flow/chip/timing.tcl,5_timing_$*,MODE=$*)
	@head -1 $@

build/chip/6_cts.odb: build/chip/5_place.odb $(STAMPS)/chip_cts.sum
	$(call openroad_stage,flow/chip/cts.tcl,6_cts)
	@cat build/chip/reports/cts_summary.txt

# Hold is repaired in func at the fast and then the slow corner, where the
# divided clock's own latency is longest, then at the fast corner in shift
# for the scan paths and in capture, each in a session of its own.
build/chip/6_hold.odb: build/chip/6_cts.odb $(STAMPS)/chip_hold.sum
	$(call openroad_stage,flow/chip/hold.tcl,6_hold_func_fast,MODE=func CORNER=fast CHECKPOINT=build/chip/6_cts.odb OUTPUT=build/chip/6_hold_func_fast.odb)
	$(call openroad_stage,flow/chip/hold.tcl,6_hold_func_slow,MODE=func CORNER=slow CHECKPOINT=build/chip/6_hold_func_fast.odb OUTPUT=build/chip/6_hold_func.odb)
	$(call openroad_stage,flow/chip/hold.tcl,6_hold_shift,MODE=shift CORNER=fast CHECKPOINT=build/chip/6_hold_func.odb OUTPUT=build/chip/6_hold_shift.odb)
	$(call openroad_stage,flow/chip/hold.tcl,6_hold_capture,MODE=capture CORNER=fast CHECKPOINT=build/chip/6_hold_shift.odb OUTPUT=build/chip/6_hold.odb)

build/chip/7_groute.odb: build/chip/6_hold.odb $(STAMPS)/chip_groute.sum
	$(call openroad_stage,flow/chip/groute.tcl,7_groute)
	@cat build/chip/reports/groute_congestion.txt build/chip/reports/groute_summary.txt

build/chip/8_route.odb: build/chip/7_groute.odb $(STAMPS)/chip_route.sum
	$(call openroad_stage,flow/chip/route.tcl,8_route)
	@cat build/chip/reports/route_summary.txt

build/chip/9_eco.odb: build/chip/8_route.odb $(STAMPS)/chip_eco.sum
	$(call openroad_stage,flow/chip/eco.tcl,9_eco)

# Hold is repaired again on the routed chip's extracted wires at the fast
# corner, where routing took up to 0.13 ns of the tree stage's margin.
build/chip/9_hold.odb: build/chip/9_eco.odb $(STAMPS)/chip_hold_eco.sum
	$(call openroad_stage,flow/chip/hold_eco.tcl,9_hold,CORNER=fast)
	@cat build/chip/reports/hold_eco_summary.txt

# Setup is sized again on the routed chip's extracted wires at the slow
# corner, because the hold repair's new route moves weak gates on long nets.
build/chip/9_size.odb: build/chip/9_hold.odb $(STAMPS)/chip_size_eco.sum
	$(call openroad_stage,flow/chip/size_eco.tcl,9_size,CORNER=slow)
	@cat build/chip/reports/size_eco_summary.txt

build/chip/final.odb: build/chip/9_size.odb $(STAMPS)/chip_final.sum
	$(call openroad_stage,flow/chip/final.tcl,10_final)
	@cat build/chip/reports/final_summary.txt

# -----------------------------------------------------------------------------
# Chip GDS
# -----------------------------------------------------------------------------
# The chip's GDS takes the routed lane's as demod_lane.gds of LANE_BUILD.
# lane-gds-placed can stream the placed lane in its place, with no signal
# wiring, for a chip run ahead of the lane.
KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS       := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SRAM_LEFS   := $(SRAMS:%=$(KIT_REF)/sg13g2_sram/lef/%.lef)
SRAM_GDS    := $(SRAMS:%=$(KIT_REF)/sg13g2_sram/gds/%.gds)
GDS_MERGE   := klayout -zz -r flow/chip/gds.py -rd tech_file=$(PLATFORM)/sg13g2.lyt -rd map_file=$(PLATFORM)/sg13g2.map

$(STAMPS)/chip_gds.sum: flow/chip/gds.py flow/chip/fill.py FORCE
	$(stamp)

build/lane/demod_lane.gds: build/lane/final.odb
	cp build/lane/final.gds $@

# The fill covers the lane area too and keeps clear of the lane's wiring, so
# a chip with another lane is merged and filled again from its DEF.
$(CHIP_BUILD)/final.gds: $(CHIP_BUILD)/final.odb $(LANE_BUILD)/demod_lane.gds $(STAMPS)/chip_gds.sum
	KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	    -rd width=$$(cut -d' ' -f1 $(CHIP_BUILD)/gds/die.txt) -rd height=$$(cut -d' ' -f2 $(CHIP_BUILD)/gds/die.txt) \
	    -rd output=$(CHIP_BUILD)/gds/sealring.gds > $(CHIP_BUILD)/logs/10_sealring.log 2>&1
	$(GDS_MERGE) -rd def_file=$(CHIP_BUILD)/final.def -rd top=singida_chip \
	    -rd lef_files="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef $(SRAM_LEFS) $(LANE_BUILD)/demod_lane.lef" \
	    -rd gds_files="$(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds $(SRAM_GDS) $(LANE_BUILD)/demod_lane.gds" \
	    -rd seal_file=$(CHIP_BUILD)/gds/sealring.gds -rd output=$(CHIP_BUILD)/gds/merged.gds > $(CHIP_BUILD)/logs/10_merge.log 2>&1 \
	    || (tail -5 $(CHIP_BUILD)/logs/10_merge.log; exit 1)
	$(PICTURE_PYTHON) flow/chip/fill.py $(CHIP_BUILD)/gds/merged.gds singida_chip $(CHIP_BUILD)/gds/fill_exclude.txt $@ > $(CHIP_BUILD)/logs/10_fill.log 2>&1 \
	    || (tail -5 $(CHIP_BUILD)/logs/10_fill.log; exit 1)
	@cat $(CHIP_BUILD)/logs/10_fill.log

lane-gds-placed: build/lane/5_place.odb
	@mkdir -p build/chip/gds
	echo 'read_db build/lane/5_place.odb; write_def build/chip/gds/lane_placed.def' > build/chip/gds/lane_def.tcl
	$(OPENROAD) build/chip/gds/lane_def.tcl > build/chip/logs/10_lane_def.log 2>&1
	$(GDS_MERGE) -rd def_file=build/chip/gds/lane_placed.def -rd top=demod_lane \
	    -rd lef_files="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	    -rd gds_files="$(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" \
	    -rd output=build/lane/demod_lane.gds > build/chip/logs/10_lane_gds.log 2>&1 || (tail -5 build/chip/logs/10_lane_gds.log; exit 1)

# -----------------------------------------------------------------------------
# Flat timing across the levels
# -----------------------------------------------------------------------------
# Each level's netlist and parasitics come from its own sign-off run, one
# session a mode and corner. The chip is then timed once more on the lane's
# Liberty views, and both are compared at the lane pins. Every mode and
# corner runs before the target fails, so that one failure hides no other.
CHIP_SIGNOFF ?= build/signoff/$(CHIP_NAME)
LANE_SIGNOFF ?= build/signoff/$(LANE_NAME)
LANE_TIMING  ?= $(LANE_BUILD)
FLAT_REPORTS := $(CHIP_BUILD)/reports/flat
FLAT_OUTPUT  := $(call setting,FLAT_REPORTS,$(FLAT_REPORTS),build/chip/reports/flat)

flat-timing:
	@mkdir -p $(CHIP_BUILD)/logs $(FLAT_REPORTS)
	@rm -f $(FLAT_REPORTS)/pins_*.tsv $(FLAT_REPORTS)/views_vs_flat.txt
	@status=0; \
	for mode in $(MODES); do for corner in slow fast; do \
	    log=$(CHIP_BUILD)/logs/flat_$${mode}_$${corner}.log; \
	    MODE=$$mode CORNER=$$corner CHIP_SIGNOFF=$(CHIP_SIGNOFF) LANE_SIGNOFF=$(LANE_SIGNOFF)$(FLAT_OUTPUT) \
	        sta -no_init -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -v '^Warning' $$log | tail -5; \
	    log=$(CHIP_BUILD)/logs/views_$${mode}_$${corner}.log; \
	    MODE=$$mode CORNER=$$corner CHIP_SIGNOFF=$(CHIP_SIGNOFF) LANE_VIEW=$(LANE_TIMING)/demod_lane_$$corner.lib$(FLAT_OUTPUT) \
	        sta -no_init -no_splash -exit scripts/view_timing.tcl > $$log 2>&1 || { status=1; tail -3 $$log; }; \
	done; done; \
	$(PYTHON) scripts/views_vs_flat.py --reports $(FLAT_REPORTS) --modes $(MODES) || status=1; \
	exit $$status

# The lane's parasitics get a 400 kOhm resistor at the smp_i[0] port, which
# only flat timing reads. The comparison must name those pins.
FLAT_SELFTEST := $(SELFTEST)/flat
FLAT_SPEF     := parasitics/slow_1p08V_125C.spef

flat-timing-selftest:
	@rm -rf $(FLAT_SELFTEST)
	@mkdir -p $(FLAT_SELFTEST)/lane/layout $(FLAT_SELFTEST)/lane/parasitics $(FLAT_SELFTEST)/reports
	ln -sf $(abspath $(LANE_SIGNOFF))/layout/final.v $(FLAT_SELFTEST)/lane/layout/final.v
	awk '/^\*[A-Z]/ { section = $$1 } section == "*RES" && $$2 == "smp_i[0]" && !done { $$4 = 400000; done = 1 } { print }' \
	    $(LANE_SIGNOFF)/$(FLAT_SPEF) > $(FLAT_SELFTEST)/lane/$(FLAT_SPEF)
	@! cmp -s $(LANE_SIGNOFF)/$(FLAT_SPEF) $(FLAT_SELFTEST)/lane/$(FLAT_SPEF) || (echo "SELFTEST FAIL: resistor not planted"; exit 1)
	-MODE=func CORNER=slow CHIP_SIGNOFF=$(CHIP_SIGNOFF) LANE_SIGNOFF=$(FLAT_SELFTEST)/lane FLAT_REPORTS=$(FLAT_SELFTEST)/reports \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_SELFTEST)/flat.log 2>&1
	MODE=func CORNER=slow CHIP_SIGNOFF=$(CHIP_SIGNOFF) LANE_VIEW=$(LANE_TIMING)/demod_lane_slow.lib FLAT_REPORTS=$(FLAT_SELFTEST)/reports \
	    sta -no_init -no_splash -exit scripts/view_timing.tcl > $(FLAT_SELFTEST)/views.log 2>&1
	$(call expect_fail,$(PYTHON) scripts/views_vs_flat.py --reports $(FLAT_SELFTEST)/reports --modes func --corners slow,views_vs_flat,func slow passes on the views$(comma) fails flat: u_core.u_lane0/smp_i\[0\] (setup))

# -----------------------------------------------------------------------------
# Layout pictures
# -----------------------------------------------------------------------------
pictures: build/lane/lane_place.png build/lane/lane_final.png build/chip/chip_place.png build/chip/chip_route.png

$(STAMPS)/picture.sum: flow/picture.tcl scripts/layout_picture.py $(FLOW_COMMON) FORCE
	$(stamp)

build/lane/lane_place.png: build/lane/5_place.odb $(STAMPS)/picture.sum
	$(call openroad_stage,flow/picture.tcl,7_picture,LEVEL=lane)

build/lane/lane_final.png: build/lane/final.odb $(STAMPS)/picture.sum
	$(call openroad_stage,flow/picture.tcl,12_picture,LEVEL=lane STAGE=final)

build/chip/chip_place.png: build/chip/5_place.odb $(LANE_VIEWS) $(STAMPS)/picture.sum
	$(call openroad_stage,flow/picture.tcl,7_picture,LEVEL=chip)

build/chip/chip_route.png: build/chip/final.gds flow/chip/picture.py
	$(PICTURE_PYTHON) flow/chip/picture.py build/chip/final.gds singida_chip $@

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Both configurations get the whole functional part, mutants and coverage
# included, and the chip its planted faults. The two mutant draws are CI's
# time. The chip's was the longer in release 1.2's CI and gets the most
# threads. The flow part
# stops at placement: the lane through its scan chains, and the chip on views
# of the placed lane.
ci: ci-signoff-lane ci-signoff-chip ci-flow

ci-signoff-lane:
	$(SIGNOFF) run signoff/lane.toml --only lock,design,bench,mutants,coverage -j 6 --out build/flow/ci/lane

ci-signoff-chip:
	$(SIGNOFF) run signoff/chip.toml --only lock,design,bench,mutants,coverage,faults -j 8 --out build/flow/ci/chip

ci-flow:
	$(MAKE) LANE_ABSTRACT_SOURCE=build/lane/5_scan_chains.odb ci-early check-floorplan check-scan-enable check-lane-pins own-deck-selftest

# The scan stages write the scan netlists beside their checkpoints.
check-scan-enable: build/lane/5_scan_chains.odb build/chip/3_scan.odb
	$(MAKE) --no-print-directory own-scan-enable own-scan-enable-selftest

# The chip's scan exceptions name scan cells, so its early run takes the
# placed database, where the chains exist.
ci-early: build/lane/5_scan_chains.odb build/chip/5_place.odb
	$(SIGNOFF) run signoff/lane.toml --early build/lane/5_scan_chains.odb --out build/flow/ci/lane_early
	$(SIGNOFF) run signoff/chip.toml --early build/chip/5_place.odb --out build/flow/ci/chip_early

# The lane is checked once its chains are stitched, so the chains count too.
# A copy of the chip with the adc_clk and lock[0] pads swapped must fail.
check-floorplan: build/lane/5_scan_chains.odb build/chip/5_place.odb
	$(PYTHON) scripts/check_floorplan.py build/lane/5_scan_chains.odb build/chip/5_place.odb
	@mkdir -p $(SELFTEST)
	openroad -python -exit -no_splash $(OWN)/plant_pad_swap.py build/chip/5_place.odb $(SELFTEST)/chip_pads_swapped.odb
	$(call expect_fail,$(PYTHON) scripts/check_floorplan.py build/lane/5_scan_chains.odb $(SELFTEST)/chip_pads_swapped.odb,pads_swapped,FAIL  floorplan_chip/pad_sides: .*adc_clk on north)

# The chip keeps release 1.1's floorplan, so the lane keeps its outline and
# every pin's shape and order. A copy with one pin moved must fail.
check-lane-pins: $(LANE_BUILD)/demod_lane.lef
	$(PYTHON) scripts/lef_pins.py compare $(LANE_BUILD)/demod_lane.lef tests/lane_pins/release_1_1.txt
	@mkdir -p $(SELFTEST)
	awk '/^ *RECT/ && !done { $$3 += 0.84; $$5 += 0.84; done = 1 } { print }' $(LANE_BUILD)/demod_lane.lef > $(SELFTEST)/lane_pin_moved.lef
	$(call expect_fail,$(PYTHON) scripts/lef_pins.py compare $(SELFTEST)/lane_pin_moved.lef tests/lane_pins/release_1_1.txt,lane_pins,changed: )

# -----------------------------------------------------------------------------
# Planted faults of the lane clock probes
# -----------------------------------------------------------------------------
# Each patch is listed with the runs that must fail on it. A run that passes,
# a patch or build that fails, a named run that was not made and a run that
# fails without a report of the lane clock probes all fail the target.
PROBE_FAULTS := \
    lane0_clock_always_on:spi,test_mode \
    lane1_stopping_short:workload,lane_control \
    lane1_quiet_ignores_busy:spi,lane_control \
    scan_en_stuck_low:test_mode
PROBE_FAULT_WORK := build/probe_faults

# BENCH_SOURCE can name a folder with other rtl/ and tb/ folders.
BENCH_SOURCE ?=

probe-faults:
	@mkdir -p $(PROBE_FAULT_WORK)
	@status=0; \
	for entry in $(PROBE_FAULTS); do \
	    fault=$${entry%%:*}; runs=$$(echo $${entry#*:} | tr , ' '); \
	    work=$(PROBE_FAULT_WORK)/$$fault; log=$(PROBE_FAULT_WORK)/$$fault.log; \
	    rm -f $$work/*.log; \
	    if !$(call setting,BENCH_SOURCE,$(BENCH_SOURCE),) BENCH_WORK=$$work scripts/run_bench.sh --fault tests/faults/$$fault.patch --expect-fail $$runs > $$log 2>&1; then \
	        tail -5 $$log; echo "PROBE FAULT FAIL: $$fault, see $$log"; status=1; continue; fi; \
	    for run in $$runs; do \
	        grep -q "^test=$$run.*FAIL (expected)" $$log || { echo "PROBE FAULT FAIL: $$fault made no $$run run"; status=1; }; \
	        for runlog in $$work/test_$$run*.log; do \
	            grep -q "BENCH FAIL lane [0-2] interface:" $$runlog \
	                || { echo "PROBE FAULT FAIL: $$fault failed $$runlog without a lane clock probe report"; status=1; }; \
	        done; \
	    done; \
	    grep -h -m 1 "BENCH FAIL lane [0-2] interface:" $$work/test_*.log | head -1; \
	    echo "probe fault $$fault: caught by $$runs"; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Bench on the final netlists
# -----------------------------------------------------------------------------
# The twelve runs with the lane clock probes, four at a time.
GATE_BENCH_CHIP_NETLIST ?= $(CHIP_BUILD)/final.v
GATE_BENCH_LANE_NETLIST ?= $(LANE_BUILD)/final.v
GATE_BENCH_DESIGN       := $(call option,--design,$(CHIP_DESIGN),designs/chip.json)

gate-bench:
	$(PYTHON) $(OWN)/gate_bench.py --chip-netlist $(GATE_BENCH_CHIP_NETLIST) --lane-netlist $(GATE_BENCH_LANE_NETLIST)$(GATE_BENCH_DESIGN)

# Lane 0's clock gate held open in a copy of the chip netlist must fail the
# spi run on the lane clock probes.
gate-bench-selftest:
	@mkdir -p $(SELFTEST)
	sed 's/\.GATE(\\u_core\.u_lane_clock_gate\.u_gate_lane0\.enable )/.GATE(1'"'"'b1)/' \
	    $(GATE_BENCH_CHIP_NETLIST) > $(SELFTEST)/chip_gate_open.v
	@! cmp -s $(GATE_BENCH_CHIP_NETLIST) $(SELFTEST)/chip_gate_open.v || (echo "SELFTEST FAIL: open gate not planted"; exit 1)
	$(call expect_fail,$(PYTHON) $(OWN)/gate_bench.py --chip-netlist $(SELFTEST)/chip_gate_open.v \
	    --lane-netlist $(GATE_BENCH_LANE_NETLIST)$(GATE_BENCH_DESIGN) --work $(SELFTEST)/gate_bench spi,gate_bench,lane 0 interface: clk rose)

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------
# The own checks read each level's final netlists and databases.
# Arguments: lane build, chip build.
signoff_own = RESET_LANE_NETLIST=$(1)/final.v RESET_CHIP_NETLIST=$(2)/final.v \
    POWER_LANE_NETLIST=$(1)/final.v POWER_CHIP_NETLIST=$(2)/final.v \
    POWER_CHIP_SPEF=$(2)/final.spef \
    FLOORPLAN_LANE_DB=$(1)/final.odb FLOORPLAN_CHIP_DB=$(2)/final.odb \
    SKEW_DB=$(1)/final.odb \
    SCAN_ENABLE_LANE_NETLIST=$(1)/final.v SCAN_ENABLE_CHIP_NETLIST=$(2)/final.v

# The own checks on the final views of LANE_BUILD and CHIP_BUILD, with the
# lane cell of the chip's GDS and the planted unscanned flop.
own-final:
	$(MAKE) -k $(call signoff_own,$(LANE_BUILD),$(CHIP_BUILD)) own own-power-breakdown own-power-breakdown-selftest own-lane-cell own-lane-cell-selftest own-floorplan-selftest check-lane-pins

# Both levels are built to GDS. The lane's sign-off runs beside the chip's
# flow, which reads only the lane's views, and the chip's sign-off waits for
# the lane's, whose verdict its levels check reads. The stricter antenna
# deck, the gate-level bench and the probe faults run beside the chip's
# sign-off, and the own checks and flat timing follow it. The sign-off runs are targets of their own, so that make -n runs none.
# Every part runs, and any failure fails the target.
signoff:
	status=0; rm -f build/signoff_lane.status build/beside_chip.status; \
	$(MAKE) gds-lane abstract-lane || status=1; \
	{ $(MAKE) signoff-lane > build/signoff_lane.log 2>&1; echo $$? > build/signoff_lane.status; } & lane=$$!; \
	$(MAKE) gds-chip || status=1; \
	{ $(MAKE) -k own-antenna own-antenna-selftest gate-bench gate-bench-selftest probe-faults > build/beside_chip.log 2>&1; \
	  echo $$? > build/beside_chip.status; } & antenna=$$!; \
	wait $$lane; cat build/signoff_lane.log; \
	[ "$$(cat build/signoff_lane.status 2>/dev/null)" = 0 ] || status=1; \
	$(MAKE) signoff-chip || status=1; \
	$(MAKE) -k own-final flat-timing || status=1; \
	wait $$antenna; cat build/beside_chip.log; \
	[ "$$(cat build/beside_chip.status 2>/dev/null)" = 0 ] || status=1; \
	exit $$status

signoff-lane:
	$(SIGNOFF) run signoff/lane.toml -j 4 --out build/signoff/lane

signoff-chip:
	$(SIGNOFF) run signoff/chip.toml -j 8 --out build/signoff/chip

clean-flow:
	rm -rf build/lane build/chip $(STAMPS)
