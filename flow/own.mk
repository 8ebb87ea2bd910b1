# =============================================================================
# own.mk
# Project checks outside the sign-off command
# =============================================================================
.PHONY: own own-reset own-scan own-scan-enable own-scan-enable-selftest own-power own-gating own-skew own-floorplan own-floorplan-selftest own-top-layer own-top-layer-selftest own-selftest
.PHONY: own-deck own-deck-selftest own-gate-power own-ir own-gate-power-selftest own-lane-cell own-lane-cell-selftest own-antenna own-antenna-selftest own-power-breakdown own-power-breakdown-selftest

OWN      := scripts/own
OWN_WORK := build/own

own: own-reset own-scan own-scan-enable own-power own-gate-power own-ir own-gating own-skew own-floorplan own-top-layer

# -----------------------------------------------------------------------------
# Reset simulation
# -----------------------------------------------------------------------------
RESET_LANE_NETLIST ?= $(LANE_BUILD)/synth.v
RESET_CHIP_NETLIST ?= $(CHIP_BUILD)/synth.v

own-reset: $(RESET_LANE_NETLIST) $(RESET_CHIP_NETLIST)
	$(PYTHON) $(OWN)/reset_sim.py lane --netlist $(RESET_LANE_NETLIST)
	$(PYTHON) $(OWN)/reset_sim.py chip --netlist $(RESET_CHIP_NETLIST) --netlist $(RESET_LANE_NETLIST)

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
# The scan stages write each level's chains and scan netlist. A chip chain
# runs through a lane chain, so the chip run reads the lane's files too.
SCAN_LANE_CHAINS  ?= $(LANE_BUILD)/scan_chains.json
SCAN_LANE_NETLIST ?= $(LANE_BUILD)/scan.v
SCAN_CHIP_CHAINS  ?= $(CHIP_BUILD)/scan_chains.json
SCAN_CHIP_NETLIST ?= $(CHIP_BUILD)/scan.v

own-scan:
	$(PYTHON) $(OWN)/scan_shift.py $(SCAN_LANE_CHAINS) $(SCAN_LANE_NETLIST)
	$(PYTHON) $(OWN)/scan_shift.py $(SCAN_CHIP_CHAINS) $(SCAN_CHIP_NETLIST) $(SCAN_LANE_NETLIST) \
	    --lane-chains $(SCAN_LANE_CHAINS)

# -----------------------------------------------------------------------------
# Signal layers of the routed chip
# -----------------------------------------------------------------------------
# This stands in for the sign-off routing row that flags the pads' own
# TopMetal2 pins. A copy of the chip with one TopMetal2 signal wire must fail.
TOP_LAYER_DB ?= $(CHIP_BUILD)/final.odb

own-top-layer: $(TOP_LAYER_DB)
	openroad -python -exit -no_splash $(OWN)/top_layer.py $(TOP_LAYER_DB)

own-top-layer-selftest: $(TOP_LAYER_DB)
	@mkdir -p $(SELFTEST)
	openroad -python -exit -no_splash $(OWN)/plant_top_wire.py $(TOP_LAYER_DB) $(SELFTEST)/top_wire.odb
	$(call expect_fail,openroad -python -exit -no_splash $(OWN)/top_layer.py $(SELFTEST)/top_wire.odb,top_wire,signal wire shapes on TopMetal2)

# -----------------------------------------------------------------------------
# Lane cell in the chip's GDS
# -----------------------------------------------------------------------------
# The chip's demod_lane cell must be the lane's own GDS, shape for shape on
# every layer, so that no chip ships with another lane than the one signed
# off. A copy of the lane with one Metal2 shape moved must fail.
LANE_CELL_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))

own-lane-cell: $(CHIP_BUILD)/final.gds $(LANE_BUILD)/demod_lane.gds
	$(LANE_CELL_PYTHON) $(OWN)/lane_cell.py $(CHIP_BUILD)/final.gds $(LANE_BUILD)/demod_lane.gds

own-lane-cell-selftest: $(CHIP_BUILD)/final.gds $(LANE_BUILD)/demod_lane.gds
	@mkdir -p $(SELFTEST)
	$(LANE_CELL_PYTHON) $(OWN)/plant_lane_shape.py $(LANE_BUILD)/demod_lane.gds $(SELFTEST)/lane_moved.gds
	$(call expect_fail,$(LANE_CELL_PYTHON) $(OWN)/lane_cell.py $(CHIP_BUILD)/final.gds $(SELFTEST)/lane_moved.gds,lane_cell_moved,demod_lane layer 10/0: 1 only in the chip)

# -----------------------------------------------------------------------------
# Own sign-off deck
# -----------------------------------------------------------------------------
# The chip's sign-off runs this deck beside the kit's. own-deck runs it on the
# chip's GDS alone, in minutes. Planted 10 um lines 3 um beside a 10 um and
# a 4 um line over 60 um must fail with two markers, and lines 5 um apart,
# 3 um apart over 45 um, or both narrow must pass (scripts/own/plant_topmetal2.py).
OWN_DECK    := signoff/rules/topmetal2_wide_space.drc
DECK_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))
DECK_GDS    ?= $(CHIP_BUILD)/final.gds

own-deck: $(DECK_GDS)
	$(DECK_PYTHON) $(OWN)/run_deck.py $(OWN_DECK) $(DECK_GDS) singida_chip $(OWN_WORK)/deck --rule TM2.bR

own-deck-selftest:
	@mkdir -p $(SELFTEST)
	$(DECK_PYTHON) $(OWN)/plant_topmetal2.py close $(SELFTEST)/topmetal2_close.gds
	$(DECK_PYTHON) $(OWN)/plant_topmetal2.py clear $(SELFTEST)/topmetal2_clear.gds
	$(DECK_PYTHON) $(OWN)/run_deck.py $(OWN_DECK) $(SELFTEST)/topmetal2_clear.gds planted $(SELFTEST)/deck_clear --rule TM2.bR
	$(call expect_fail,$(DECK_PYTHON) $(OWN)/run_deck.py $(OWN_DECK) $(SELFTEST)/topmetal2_close.gds planted $(SELFTEST)/deck_close --rule TM2.bR,topmetal2_close,DECK FAIL: TM2.bR: 2 markers)

# -----------------------------------------------------------------------------
# Scan enables
# -----------------------------------------------------------------------------
# The false paths to the scan data pins in func and capture hold only if
# scan_en alone selects those pins, so every scan flop's SCE and every lane's
# scan_en must come from the scan_en pin through buffers, and the lockup
# latches may feed scan data pins only.
SCAN_ENABLE_LANE_NETLIST ?= $(LANE_BUILD)/scan.v
SCAN_ENABLE_CHIP_NETLIST ?= $(CHIP_BUILD)/scan.v

own-scan-enable: $(SCAN_ENABLE_LANE_NETLIST) $(SCAN_ENABLE_CHIP_NETLIST)
	$(PYTHON) $(OWN)/scan_enable.py $(SCAN_ENABLE_LANE_NETLIST) --top demod_lane --source "port scan_en"
	$(PYTHON) $(OWN)/scan_enable.py $(SCAN_ENABLE_CHIP_NETLIST) --top singida_chip --source "pad pad_scan_en"

# A lane flop's D pin tied to the lane's scan_in[0], one chip scan flop's SCE
# moved to the test_mode net, then a lockup latch made to drive a flop's D
# pin, must each fail.
own-scan-enable-selftest: $(SCAN_ENABLE_LANE_NETLIST) $(SCAN_ENABLE_CHIP_NETLIST)
	@mkdir -p $(SELFTEST)
	awk '/sdfrbpq_1/ && !done { found = 1 } found && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(scan_in[0])"); found = 0; done = 1 } { print }' \
	    $(SCAN_ENABLE_LANE_NETLIST) > $(SELFTEST)/scan_input_loaded.v
	@! cmp -s $(SCAN_ENABLE_LANE_NETLIST) $(SELFTEST)/scan_input_loaded.v || (echo "SELFTEST FAIL: scan input fault not planted"; exit 1)
	$(call expect_fail,$(PYTHON) $(OWN)/scan_enable.py $(SELFTEST)/scan_input_loaded.v --top demod_lane --source "port scan_en",scan_input_loaded,scan input ports reach other pins)
	awk '/sdfrbpq_1 \\u_core.u_chip_regs/ && !done { found = 1 } found && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(core_test_mode)"); found = 0; done = 1 } { print }' \
	    $(SCAN_ENABLE_CHIP_NETLIST) > $(SELFTEST)/scan_enable_moved.v
	@! cmp -s $(SCAN_ENABLE_CHIP_NETLIST) $(SELFTEST)/scan_enable_moved.v || (echo "SELFTEST FAIL: enable fault not planted"; exit 1)
	$(call expect_fail,$(PYTHON) $(OWN)/scan_enable.py $(SELFTEST)/scan_enable_moved.v --top singida_chip --source "pad pad_scan_en",scan_enable_moved,scan enables not driven by)
	awk '/sdfrbpq_1 \\u_core.u_chip_regs/ && !done { found = 1 } found && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(scan_lane_in_0)"); found = 0; done = 1 } { print }' \
	    $(SCAN_ENABLE_CHIP_NETLIST) > $(SELFTEST)/scan_lockup_loaded.v
	$(call expect_fail,$(PYTHON) $(OWN)/scan_enable.py $(SELFTEST)/scan_lockup_loaded.v --top singida_chip --source "pad pad_scan_en",scan_lockup_loaded,lockup latches reach other pins)

# -----------------------------------------------------------------------------
# Power and clock gating
# -----------------------------------------------------------------------------
# Parasitics are optional, so the synthesized netlists serve until the
# routed ones exist. The workload runs on the RTL of the chip's design.
POWER_CHIP_NETLIST ?= $(CHIP_BUILD)/synth.v
POWER_LANE_NETLIST ?= $(LANE_BUILD)/synth.v
POWER_CHIP_SPEF    ?=
POWER_LANE_SPEF    ?=
POWER_DESIGN       := $(call option,--design,$(CHIP_DESIGN),designs/chip.json)
POWER_ARGS = --chip-netlist $(POWER_CHIP_NETLIST) --lane-netlist $(POWER_LANE_NETLIST) \
    $(if $(POWER_CHIP_SPEF),--chip-spef $(POWER_CHIP_SPEF)) $(if $(POWER_LANE_SPEF),--lane-spef $(POWER_LANE_SPEF))$(POWER_DESIGN)

own-power: $(POWER_CHIP_NETLIST) $(POWER_LANE_NETLIST)
	$(PYTHON) $(OWN)/power.py $(POWER_ARGS)

own-gating: $(POWER_CHIP_NETLIST) $(POWER_LANE_NETLIST)
	$(PYTHON) $(OWN)/clock_gating.py $(POWER_CHIP_NETLIST) $(POWER_LANE_NETLIST)

# The self-test reads the trace of the last power run, or makes one.
$(OWN_WORK)/power/workload.vcd:
	$(PYTHON) $(OWN)/power.py --trace-only

# -----------------------------------------------------------------------------
# Gate-level power and static drop
# -----------------------------------------------------------------------------
# The comparison table reads the sign-off reports and the last own-power
# result, so own-power runs first. With GATE_POWER_BENCH_LOG empty the RTL
# workload run gives the windows.
GATE_POWER_CHIP_NETLIST ?= $(CHIP_BUILD)/final.v
GATE_POWER_LANE_NETLIST ?= $(LANE_BUILD)/final.v
GATE_POWER_CHIP_SPEF    ?= $(CHIP_BUILD)/final.spef
GATE_POWER_LANE_SPEF    ?= $(LANE_SPEF)
GATE_POWER_BENCH_LOG    ?=
GATE_POWER_SIGNOFF      ?= build/signoff
GATE_POWER_RUNS = $(call option,--chip-signoff,$(GATE_POWER_SIGNOFF)/$(CHIP_NAME),$(GATE_POWER_SIGNOFF)/chip)$(call option,--lane-signoff,$(GATE_POWER_SIGNOFF)/$(LANE_NAME),$(GATE_POWER_SIGNOFF)/lane)
GATE_POWER_ARGS = --chip-netlist $(GATE_POWER_CHIP_NETLIST) --lane-netlist $(GATE_POWER_LANE_NETLIST) \
    --chip-spef $(GATE_POWER_CHIP_SPEF) --lane-spef $(GATE_POWER_LANE_SPEF) --signoff $(GATE_POWER_SIGNOFF)$(GATE_POWER_RUNS)$(POWER_DESIGN)
IR_LANE_VIEW   = $(call option,--lane-lib,$(LANE_BUILD)/demod_lane_typical.lib,build/lane/demod_lane_typical.lib)
IR_FEED_POINTS = $(call option,--feed-points,$(CHIP_BUILD)/reports/pdn_feed_points.txt,build/chip/reports/pdn_feed_points.txt)
IR_ARGS = --lane-db $(LANE_BUILD)/final.odb --chip-db $(CHIP_BUILD)/final.odb \
    --lane-spef $(GATE_POWER_LANE_SPEF) --chip-spef $(GATE_POWER_CHIP_SPEF)$(IR_LANE_VIEW)$(IR_FEED_POINTS)

own-gate-power:
	$(PYTHON) $(OWN)/gate_power.py $(GATE_POWER_ARGS) $(if $(GATE_POWER_BENCH_LOG),--bench-log $(GATE_POWER_BENCH_LOG))

# The drop takes each cell's power from the gate-level run, so within make
# own, and under -j, it waits for that run.
own-ir: $(if $(filter own own-gate-power,$(MAKECMDGOALS)),own-gate-power)
	$(PYTHON) $(OWN)/ir_drop.py $(IR_ARGS)

# The faults reuse the trace of the last own-gate-power run: a window's SAIF
# removed, the idle window traced 1 us late, every lane cell renamed, and
# every lane drawing ten times its power.
GATE_TRACE := $(OWN_WORK)/gate_power

own-gate-power-selftest: $(GATE_TRACE)/power.json
	@mkdir -p $(SELFTEST)/gate_missing $(SELFTEST)/gate_late
	cp $(GATE_TRACE)/bench.log $(GATE_TRACE)/trace.log $(GATE_TRACE)/full_load*.saif $(GATE_TRACE)/one_lane*.saif $(SELFTEST)/gate_missing
	$(call expect_fail,$(PYTHON) $(OWN)/gate_power.py $(GATE_POWER_ARGS) --saif-dir $(SELFTEST)/gate_missing --work $(SELFTEST)/gate_missing/out,gate_missing,no SAIF for window idle)
	cp $(GATE_TRACE)/bench.log $(GATE_TRACE)/*.saif $(SELFTEST)/gate_late
	awk '/^GATE TRACE: idle from / { $$5 = sprintf("%.1f", $$5 + 1000) } { print }' $(GATE_TRACE)/trace.log > $(SELFTEST)/gate_late/trace.log
	@! cmp -s $(GATE_TRACE)/trace.log $(SELFTEST)/gate_late/trace.log || (echo "SELFTEST FAIL: window not moved"; exit 1)
	$(call expect_fail,$(PYTHON) $(OWN)/gate_power.py $(GATE_POWER_ARGS) --saif-dir $(SELFTEST)/gate_late --work $(SELFTEST)/gate_late/out,gate_late,window idle was traced from)
	sed -E 's/^( *sg13g2_[a-z0-9_]+ )(\\?)/\1\2renamed_/' $(GATE_POWER_LANE_NETLIST) > $(SELFTEST)/lane_renamed.v
	@! cmp -s $(GATE_POWER_LANE_NETLIST) $(SELFTEST)/lane_renamed.v || (echo "SELFTEST FAIL: cells not renamed"; exit 1)
	$(call expect_fail,$(PYTHON) $(OWN)/gate_power.py $(GATE_POWER_ARGS) --lane-netlist $(SELFTEST)/lane_renamed.v \
	    --saif-dir $(GATE_TRACE) --work $(SELFTEST)/gate_unannotated,gate_unannotated,of pins annotated in window)
	$(PYTHON) -c "import json, sys; power = json.load(open(sys.argv[1])); full = power['power']['full_load']; \
	    full.update({key: {name: 10 * watts for name, watts in full[key].items()} for key in ('lanes', 'lane_memories')}); \
	    json.dump(power, open(sys.argv[2], 'w'))" $(GATE_TRACE)/power.json $(SELFTEST)/power_tenfold.json
	$(call expect_fail,$(PYTHON) $(OWN)/ir_drop.py $(IR_ARGS) --power $(SELFTEST)/power_tenfold.json --work $(SELFTEST)/ir_tenfold,ir_tenfold,over the limit: chip VDD)

# -----------------------------------------------------------------------------
# Utilization and lane density
# -----------------------------------------------------------------------------
# The floorplan check reports both, so this runs it on the latest databases.
FLOORPLAN_LANE_DB ?= $(LANE_BUILD)/5_place.odb
FLOORPLAN_CHIP_DB ?= $(CHIP_BUILD)/5_place.odb

# Every flop of either lane is a scan flop, so no list of flops left out of
# the chains is given.
own-floorplan: $(FLOORPLAN_LANE_DB) $(FLOORPLAN_CHIP_DB)
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_LANE_DB) $(FLOORPLAN_CHIP_DB)

# The final lane with one plain flop added must fail.
own-floorplan-selftest: $(LANE_BUILD)/final.odb
	@mkdir -p $(SELFTEST)
	openroad -python -exit -no_splash $(OWN)/plant_unscanned_flop.py $(LANE_BUILD)/final.odb $(SELFTEST)/lane_unscanned.odb
	$(call expect_fail,$(PYTHON) scripts/check_floorplan.py $(SELFTEST)/lane_unscanned.odb,floorplan_unscanned,not scan flops and not listed: \['planted_flop)

# -----------------------------------------------------------------------------
# Lane power by unit
# -----------------------------------------------------------------------------
# The full-load window of the last own-gate-power run, split by unit and by
# clock tree, registers, logic and SRAMs. A trace with lane 0's scope renamed,
# and a unit map without the Viterbi detector, must each fail.
BREAKDOWN_WORK := $(OWN_WORK)/power_breakdown
BREAKDOWN_ARGS = --chip-netlist $(GATE_POWER_CHIP_NETLIST) --lane-netlist $(GATE_POWER_LANE_NETLIST) \
    --chip-spef $(GATE_POWER_CHIP_SPEF) --lane-spef $(GATE_POWER_LANE_SPEF) \
    --gate-power $(GATE_TRACE)/power.json --lane-signoff $(GATE_POWER_SIGNOFF)/$(LANE_NAME)

own-power-breakdown: $(if $(filter own own-gate-power,$(MAKECMDGOALS)),own-gate-power)
	$(PYTHON) $(OWN)/power_breakdown.py $(BREAKDOWN_ARGS) --saif $(GATE_TRACE)/full_load.saif --work $(BREAKDOWN_WORK)

own-power-breakdown-selftest: | $(filter own-power-breakdown,$(MAKECMDGOALS))
	@test -f $(BREAKDOWN_WORK)/breakdown.json || { echo "SELFTEST FAIL: no breakdown $(BREAKDOWN_WORK)/breakdown.json"; exit 1; }
	@mkdir -p $(SELFTEST)
	sed -E 's/^( *\(INSTANCE u_core\.u_lane0)$$/\1_renamed/' $(GATE_TRACE)/full_load.saif > $(SELFTEST)/lane_renamed.saif
	@! cmp -s $(GATE_TRACE)/full_load.saif $(SELFTEST)/lane_renamed.saif || (echo "SELFTEST FAIL: lane scope not renamed"; exit 1)
	$(call expect_fail,$(PYTHON) $(OWN)/power_breakdown.py $(BREAKDOWN_ARGS) --saif $(SELFTEST)/lane_renamed.saif \
	    --work $(SELFTEST)/breakdown_renamed,breakdown_renamed,u_core.u_lane0: [0-9]* of [0-9]* pins not annotated)
	$(PYTHON) -c "import json, sys; units = json.load(open(sys.argv[1]))['unit_map']; \
	    json.dump({kind: {name: unit for name, unit in names.items() if unit != 'Viterbi'} for kind, names in units.items()}, \
	    open(sys.argv[2], 'w'))" $(BREAKDOWN_WORK)/breakdown.json $(SELFTEST)/unit_map_no_viterbi.json
	@! grep -q Viterbi $(SELFTEST)/unit_map_no_viterbi.json || (echo "SELFTEST FAIL: Viterbi still in the map"; exit 1)
	$(call expect_fail,$(PYTHON) $(OWN)/power_breakdown.py $(BREAKDOWN_ARGS) --saif $(GATE_TRACE)/full_load.saif \
	    --unit-map $(SELFTEST)/unit_map_no_viterbi.json --work $(SELFTEST)/breakdown_no_viterbi,breakdown_no_viterbi,u_core.u_lane0: unassigned power)

# -----------------------------------------------------------------------------
# Stricter antenna deck
# -----------------------------------------------------------------------------
# The kit's deck takes a partial net as protected when a driver joins it only
# through a higher metal. Its copy, made here at run time, counts a diode
# only where it joins the net at or below each metal. About an hour on the
# chip's GDS.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_WORK  := $(OWN_WORK)/antenna
ANTENNA_GDS   ?= $(CHIP_BUILD)/final.gds

own-antenna: $(ANTENNA_GDS)
	@mkdir -p $(ANTENNA_WORK)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_WORK)/strict.drc
	@grep -q '"d" => diode' $(ANTENNA_WORK)/strict.drc && grep -q 'area(d) > 0.16 ? 0 : area' $(ANTENNA_WORK)/strict.drc \
	    || (echo "ANTENNA FAIL: the kit's deck no longer takes the edits"; exit 1)
	rm -f $(ANTENNA_WORK)/chip.lyrdb
	klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=singida_chip \
	    -rd report=$(abspath $(ANTENNA_WORK))/chip.lyrdb > $(ANTENNA_WORK)/chip.log 2>&1 || (tail -5 $(ANTENNA_WORK)/chip.log; exit 1)
	$(PYTHON) $(OWN)/antenna_ratio.py $(ANTENNA_WORK)/chip.lyrdb --log $(ANTENNA_WORK)/chip.log

# The last report with one Metal2 marker of ratio 230 added must fail. Named
# with own-antenna in one parallel make, the self-test waits for the deck.
own-antenna-selftest: | $(filter own-antenna,$(MAKECMDGOALS))
	@test -f $(ANTENNA_WORK)/chip.lyrdb || { echo "SELFTEST FAIL: no report $(ANTENNA_WORK)/chip.lyrdb"; exit 1; }
	@mkdir -p $(SELFTEST)
	sed "0,/<items>/s//<items><item><category>'Ant.b_Metal2'<\/category><cell>planted<\/cell><values><value>[#m2_ratio] float: 230<\/value><\/values><\/item>/" \
	    $(ANTENNA_WORK)/chip.lyrdb > $(SELFTEST)/antenna_planted.lyrdb
	$(call expect_fail,$(PYTHON) $(OWN)/antenna_ratio.py $(SELFTEST)/antenna_planted.lyrdb,antenna,over    Ant.b_Metal2     planted)

# -----------------------------------------------------------------------------
# Port-register skew
# -----------------------------------------------------------------------------
SKEW_DB   ?= $(LANE_BUILD)/7_cts.odb
SKEW_SPEF ?=

own-skew:
	SKEW_DB=$(SKEW_DB) SKEW_SPEF=$(SKEW_SPEF) CORNER=slow $(OPENROAD) $(OWN)/port_skew.tcl
	SKEW_DB=$(SKEW_DB) SKEW_SPEF=$(SKEW_SPEF) CORNER=fast $(OPENROAD) $(OWN)/port_skew.tcl

# A database of its own, so the check can be tried before the lane flow
# builds a clock tree.
$(OWN_WORK)/trial/7_cts.odb: build/lane/5_place.odb $(OWN)/skew_trial_tree.tcl
	@mkdir -p $(@D)
	TRIAL_DB=$@ $(OPENROAD) $(OWN)/skew_trial_tree.tcl > $(@D)/skew_trial_tree.log 2>&1 || (tail -20 $(@D)/skew_trial_tree.log; exit 1)

# -----------------------------------------------------------------------------
# Checks on bad inputs
# -----------------------------------------------------------------------------
# Each check must fail on a copy of its input with one planted fault, and
# fail for that fault, not for a missing file.
SELFTEST := $(OWN_WORK)/selftest
comma    := ,

# Every clock gate becomes a buffer from its clock to its output.
UNGATE := s/sg13g2_slgcp_1 (\S+)\s*\(\s*\.CLK\(([^)]*)\),\s*\.GATE\([^)]*\),\s*\.GCLK\(([^)]*)\),\s*\.SCE\([^)]*\)\s*\);/sg13g2_buf_1 $$1 (.A($$2), .X($$3));/g

define expect_fail
	@mkdir -p $(SELFTEST)
	@if $(1) > $(SELFTEST)/$(2).log 2>&1; then \
	    tail -5 $(SELFTEST)/$(2).log; echo "SELFTEST FAIL: $(2) passed on a bad input"; exit 1; fi
	@grep -q "$(3)" $(SELFTEST)/$(2).log || \
	    (tail -5 $(SELFTEST)/$(2).log; echo "SELFTEST FAIL: $(2) failed for another reason"; exit 1)
	@grep -h "FAIL" $(SELFTEST)/$(2).log | tail -1
	@echo "selftest $(2): failed as expected"
endef

own-selftest: build/lane/synth.v build/chip/synth.v build/lane/5_place.odb build/chip/5_place.odb \
              $(OWN_WORK)/power/workload.vcd $(OWN_WORK)/trial/7_cts.odb
	@mkdir -p $(SELFTEST)

	@# Reset: the bit_data flop of the lane with its reset pin tied off
	sed '/\\bit_data\$$_DFF_PN0_ *(/,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' build/lane/synth.v > $(SELFTEST)/lane_no_reset.v
	@! cmp -s build/lane/synth.v $(SELFTEST)/lane_no_reset.v || (echo "SELFTEST FAIL: reset fault not planted"; exit 1)
	$(call expect_fail,$(PYTHON) $(OWN)/reset_sim.py lane --netlist $(SELFTEST)/lane_no_reset.v --work $(SELFTEST)/reset,reset,bit_data first unknown)

	@# Scan: the sample lane as it is, then with a cut chain and with two cells swapped
	$(PYTHON) $(OWN)/scan_shift.py tests/cases/scan_sample.json tests/cases/scan_sample.v --work $(SELFTEST)/scan_good
	sed 's/\.SCD(\\count\[1\] )/.SCD(1'"'"'b0)/' tests/cases/scan_sample.v > $(SELFTEST)/scan_cut.v
	$(call expect_fail,$(PYTHON) $(OWN)/scan_shift.py tests/cases/scan_sample.json $(SELFTEST)/scan_cut.v --work $(SELFTEST)/scan_cut,scan_cut,1 of 2 chains do not shift)
	sed 's/"delay\[0\]\$$_DFF_PN0_", "delay\[1\]\$$_DFF_PN0_"/"delay[1]$$_DFF_PN0_", "delay[0]$$_DFF_PN0_"/' tests/cases/scan_sample.json > $(SELFTEST)/scan_swapped.json
	$(call expect_fail,$(PYTHON) $(OWN)/scan_shift.py $(SELFTEST)/scan_swapped.json tests/cases/scan_sample.v --work $(SELFTEST)/scan_swapped,scan_swapped,off the described order)

	@# Scan through a lane: the chip sample as it is, then with its lane segments swapped
	$(PYTHON) $(OWN)/scan_shift.py tests/cases/scan_sample_chip.json tests/cases/scan_sample_chip.v tests/cases/scan_sample.v \
	    --lane-chains tests/cases/scan_sample.json --work $(SELFTEST)/scan_chip_good
	sed 's/scan_in\[0\]->scan_out\[0\]/SEGMENT/; s/scan_in\[1\]->scan_out\[1\]/scan_in[0]->scan_out[0]/; s/SEGMENT/scan_in[1]->scan_out[1]/' \
	    tests/cases/scan_sample_chip.json > $(SELFTEST)/scan_chip_swapped.json
	$(call expect_fail,$(PYTHON) $(OWN)/scan_shift.py $(SELFTEST)/scan_chip_swapped.json tests/cases/scan_sample_chip.v tests/cases/scan_sample.v \
	    --lane-chains tests/cases/scan_sample.json --work $(SELFTEST)/scan_chip_swapped,scan_chip_swapped,off the described order)

	@# Scan enables: an enable moved, then a lockup latch loaded
	$(MAKE) --no-print-directory own-scan-enable-selftest

	@# Power and gating: every clock gate of both netlists made a buffer
	perl -0pe '$(UNGATE)' build/chip/synth.v > $(SELFTEST)/chip_ungated.v
	perl -0pe '$(UNGATE)' build/lane/synth.v > $(SELFTEST)/lane_ungated.v
	@! grep -q sg13g2_slgcp $(SELFTEST)/chip_ungated.v $(SELFTEST)/lane_ungated.v || (echo "SELFTEST FAIL: gates left"; exit 1)
	$(call expect_fail,$(PYTHON) $(OWN)/clock_gating.py $(SELFTEST)/chip_ungated.v $(SELFTEST)/lane_ungated.v,gating,of flops behind a clock gate)
	$(call expect_fail,$(PYTHON) $(OWN)/power.py --vcd $(OWN_WORK)/power/workload.vcd --chip-netlist $(SELFTEST)/chip_ungated.v \
	    --lane-netlist $(SELFTEST)/lane_ungated.v --work $(SELFTEST)/power,power,missed: idle over full load)

	@# Gate-level power and drop: a window missing or moved, lane cells renamed, lanes at ten times their power
	$(MAKE) --no-print-directory own-gate-power-selftest

	@# Floorplan: a lane with a fifth of its core blocked, and a chip without its lane
	GOOD_DB=build/lane/5_place.odb BAD_DB=$(SELFTEST)/lane_blocked.odb $(OPENROAD) $(OWN)/density_fault.tcl
	$(call expect_fail,$(PYTHON) scripts/check_floorplan.py $(SELFTEST)/lane_blocked.odb,density,FAIL  floorplan_lane/density)
	$(call expect_fail,$(PYTHON) scripts/check_floorplan.py build/chip/5_place.odb,utilization,FAIL  floorplan_chip/utilization)

	@# Skew: the trial tree as it is, then with the lock register on the clock root
	$(MAKE) --no-print-directory own-skew SKEW_DB=$(OWN_WORK)/trial/7_cts.odb
	GOOD_DB=$(OWN_WORK)/trial/7_cts.odb BAD_DB=$(SELFTEST)/lane_skewed.odb $(OPENROAD) $(OWN)/skew_fault.tcl
	$(call expect_fail,SKEW_DB=$(SELFTEST)/lane_skewed.odb CORNER=slow $(OPENROAD) $(OWN)/port_skew.tcl,skew,from the mean$(comma) over)

