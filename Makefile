# =============================================================================
# Makefile
# Lane and chip flows, from synthesis to layout
# =============================================================================
include flow/flow.mk
include flow/own.mk

.PHONY: synth-lane floorplan-lane place-lane scan-lane cts-lane timing-lane groute-lane route-lane eco-lane gds-lane abstract-lane
.PHONY: synth-chip floorplan-chip place-chip timing-chip groute-chip
.PHONY: pictures ci ci-signoff-lane ci-signoff-chip ci-early check-floorplan clean-flow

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
gds-lane:       build/lane/final.odb
abstract-lane:  build/lane/demod_lane.lef

LANE_SDC      := flow/lane/func.sdc flow/lane/ports.sdc
LANE_FLOW_SDC := flow/lane/flow.sdc flow/lane/ports.sdc

$(STAMPS)/lane_synth.sum: $(LANE_RTL) designs/lane.json flow/lane/synth.tcl $(FLOW_COMMON) FORCE
	$(stamp)
# The band follows from the chip's core, which the lane's content and the
# chip's shared logic size together. The chip's netlist holds the lane as a
# black box, so it does not wait for the lane.
$(STAMPS)/lane_floorplan.sum: flow/lane/floorplan.tcl $(LANE_SDC) build/chip/synth.v $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_pins.sum: flow/lane/pins.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_macros.sum: flow/lane/macros.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_scan_flops.sum: flow/lane/scan_flops.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_pdn.sum: flow/lane/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_place.sum: flow/lane/place.tcl $(LANE_SDC) $(FLOW_COMMON) FORCE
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

LANE_ROUTED := build/lane/9_eco.odb

build/lane/final.odb: $(LANE_ROUTED) $(STAMPS)/lane_final.sum
	$(call openroad_stage,flow/lane/final.tcl,10_final,ROUTED=$(LANE_ROUTED))

# Each corner's view is written in a session of its own, because a session
# with several corners gives every view the slow clock-to-output.
build/lane/demod_lane.lef: build/lane/final.odb $(STAMPS)/lane_abstract.sum
	$(call openroad_stage,flow/lane/abstract.tcl,11_abstract_fast,CORNER=fast)
	$(call openroad_stage,flow/lane/abstract.tcl,11_abstract_typical,CORNER=typical)
	$(call openroad_stage,flow/lane/abstract.tcl,11_abstract_slow,CORNER=slow)

# -----------------------------------------------------------------------------
# Chip
# -----------------------------------------------------------------------------
synth-chip:     build/chip/synth.v
floorplan-chip: build/chip/4_pdn.odb
place-chip:     build/chip/5_place.odb
timing-chip:    $(MODES:%=build/chip/reports/place_%.txt)
groute-chip:    build/chip/6_groute.odb

CHIP_SDC   := flow/chip/func.sdc
LANE_VIEWS := build/lane/demod_lane.lef

$(STAMPS)/chip_synth.sum: $(CHIP_RTL) designs/chip.json designs/lane.json flow/chip/synth.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_floorplan.sum: flow/chip/floorplan.tcl $(CHIP_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_macros.sum: flow/chip/macros.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_pdn.sum: flow/chip/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_place.sum: flow/chip/place.tcl $(CHIP_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_timing.sum: flow/chip/timing.tcl $(MODES:%=flow/chip/%.sdc) flow/chip/test_ports.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/chip_groute.sum: flow/chip/groute.tcl $(CHIP_SDC) $(FLOW_COMMON) FORCE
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

build/chip/4_pdn.odb: build/chip/3_macros.odb $(STAMPS)/chip_pdn.sum
	$(call openroad_stage,flow/chip/pdn.tcl,4_pdn)

build/chip/5_place.odb: build/chip/4_pdn.odb $(STAMPS)/chip_place.sum
	$(call openroad_stage,flow/chip/place.tcl,5_place)
	@cat build/chip/reports/place_summary.txt

build/chip/reports/place_%.txt: build/chip/5_place.odb $(STAMPS)/chip_timing.sum
	$(call openroad_stage,flow/chip/timing.tcl,5_timing_$*,MODE=$*)
	@head -1 $@

build/chip/6_groute.odb: build/chip/5_place.odb $(STAMPS)/chip_groute.sum
	$(call openroad_stage,flow/chip/groute.tcl,6_groute)
	@cat build/chip/reports/groute_congestion.txt build/chip/reports/groute_summary.txt

# -----------------------------------------------------------------------------
# Layout pictures
# -----------------------------------------------------------------------------
pictures: build/lane/lane_place.png build/lane/lane_final.png build/chip/chip_place.png

$(STAMPS)/picture.sum: flow/picture.tcl scripts/layout_picture.py $(FLOW_COMMON) FORCE
	$(stamp)

build/lane/lane_place.png: build/lane/5_place.odb $(STAMPS)/picture.sum
	$(call openroad_stage,flow/picture.tcl,7_picture,LEVEL=lane)

build/lane/lane_final.png: build/lane/final.odb $(STAMPS)/picture.sum
	$(call openroad_stage,flow/picture.tcl,12_picture,LEVEL=lane STAGE=final)

build/chip/chip_place.png: build/chip/5_place.odb $(LANE_VIEWS) $(STAMPS)/picture.sum
	$(call openroad_stage,flow/picture.tcl,7_picture,LEVEL=chip)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
ci: ci-signoff-lane ci-signoff-chip ci-early check-floorplan groute-lane groute-chip

ci-signoff-lane:
	$(SIGNOFF) run signoff/lane.toml --only lock,design,bench,mutants --out build/flow/ci/lane

ci-signoff-chip:
	$(SIGNOFF) run signoff/chip.toml --only lock,design,bench,mutants,faults --out build/flow/ci/chip

ci-early: build/lane/5_place.odb build/lane/demod_lane.lef build/chip/synth.v
	$(SIGNOFF) run signoff/lane.toml --early build/lane/5_place.odb --out build/flow/ci/lane_early
	$(SIGNOFF) run signoff/chip.toml --early build/chip/synth.v --out build/flow/ci/chip_early

# The lane is checked once its chains are stitched, so the chains count too.
check-floorplan: build/lane/5_scan_chains.odb build/chip/5_place.odb
	$(PYTHON) scripts/check_floorplan.py build/lane/5_scan_chains.odb build/chip/5_place.odb

clean-flow:
	rm -rf build/lane build/chip $(STAMPS)
