# =============================================================================
# eco.mk
# Patched sources of the functional ECO
# =============================================================================

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The frozen RTL and bench stay in rtl/ and tb/. Every patch in eco/ is
# applied, in name order, to a copy of both under build/eco/src, which the
# ECO design files name.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC     := build/eco/src
ECO_INPUTS  := $(sort $(shell find rtl tb -type f))

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied.txt

$(STAMPS)/eco_sources.sum: $(ECO_PATCHES) $(ECO_INPUTS) flow/eco.mk FORCE
	$(stamp)

$(ECO_SRC)/applied.txt: $(STAMPS)/eco_sources.sum
	@test -n "$(ECO_PATCHES)" || (echo "eco: no patch in eco/"; exit 1)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	        || { cat $(ECO_SRC)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	    ! grep -q -i "fuzz\|offset" $(ECO_SRC)/patch.log || { cat $(ECO_SRC)/patch.log; echo "eco: $$patch applies only with offset or fuzz"; exit 1; }; \
	done
	sha256sum $(ECO_PATCHES) > $@

# -----------------------------------------------------------------------------
# Lane ECO
# -----------------------------------------------------------------------------
# The patched RTL is synthesised again by the lane's own script, its changed
# logic is copied into the frozen routed lane, and the lane's final and view
# scripts write the results. The frozen scripts name build/lane, so they run
# in build/lane_eco/root, where build/lane leads to build/lane_eco.
LANE_ECO      := build/lane_eco
LANE_ECO_ROOT := $(LANE_ECO)/root
LANE_ECO_RTL   = $(call design_files,designs/lane_eco.json)
ECO_LIBERTY   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: lane-eco

lane-eco: $(LANE_ECO)/final.odb $(LANE_ECO)/demod_lane.lef $(LANE_ECO)/demod_lane.gds \
    $(LANE_ECO)/scan_chains.json $(LANE_ECO)/scan.v

# Each step follows the content of its inputs, so a change of the bench patch
# alone, which also rewrites the patched copy, rebuilds nothing here.
$(LANE_ECO_RTL): $(ECO_SRC)/applied.txt ;

$(STAMPS)/lane_eco_synth.sum: $(LANE_ECO_RTL) designs/lane_eco.json flow/lane/synth.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_eco_patch.sum: build/lane/synth.v build/lane/final.v $(LANE_ECO)/synth.v flow/lane_eco/cones.py FORCE
	$(stamp)
$(STAMPS)/lane_eco_start.sum: build/lane/final.odb flow/lane_eco/start.tcl flow/lane_eco/common.tcl flow/lane/corners.tcl \
    $(LANE_FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_eco_stage.sum: $(LANE_ECO)/frozen.spef $(LANE_ECO)/patch.tcl flow/lane_eco/eco.tcl flow/lane_eco/reroute.tcl \
    flow/lane_eco/common.tcl \
    flow/lane/corners.tcl $(LANE_FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_eco_repair.sum: flow/lane_eco/repair.tcl flow/lane_eco/common.tcl flow/lane/corners.tcl \
    $(LANE_FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_eco_final.sum: flow/lane/final.tcl flow/stream_gds.py $(FLOW_COMMON) FORCE
	$(stamp)
$(STAMPS)/lane_eco_abstract.sum: flow/lane/abstract.tcl $(LANE_FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)

$(LANE_ECO_ROOT)/build/lane:
	@mkdir -p $(LANE_ECO_ROOT)/build $(LANE_ECO)/logs $(LANE_ECO)/reports
	ln -sfn $(abspath flow) $(LANE_ECO_ROOT)/flow
	ln -sfn $(abspath $(LANE_ECO)) $@

# The synthesis reads the patched copy, which must be in place first.
$(LANE_ECO)/synth.v: $(STAMPS)/lane_eco_synth.sum | $(LANE_ECO_ROOT)/build/lane
	cd $(LANE_ECO_ROOT) && RTL_FILES="$(LANE_ECO_RTL:%=$(abspath .)/%)" $(YOSYS) -c flow/lane/synth.tcl > ../logs/0_synth.log 2>&1 \
	    || (tail -20 $(LANE_ECO)/logs/0_synth.log; exit 1)
	@grep -E "Chip area| cells$$" $(LANE_ECO)/reports/synth_stat.txt

$(LANE_ECO)/patch.tcl: $(STAMPS)/lane_eco_patch.sum
	$(PYTHON) flow/lane_eco/cones.py build/lane/synth.v $(LANE_ECO)/synth.v --liberty $(ECO_LIBERTY) --routed build/lane/final.v \
	    --tcl $@ --report $(LANE_ECO)/reports/cones.json

# The frozen lane is extracted as the stage extracts the patched lane.
$(LANE_ECO)/frozen.spef: $(STAMPS)/lane_eco_start.sum | $(LANE_ECO_ROOT)/build/lane
	$(call openroad_stage,flow/lane_eco/start.tcl,9_start)

# The patch and its repair run in sessions of their own, because extraction
# drops the router's patches from the database in memory. Nets that a
# routing session leaves in a violation, or with a new antenna diode, are
# routed in the next session, up to three more; a patch that still leaves
# some is removed, so that the next make starts it again.
$(LANE_ECO)/9_patch.odb: $(STAMPS)/lane_eco_stage.sum
	$(call openroad_stage,flow/lane_eco/eco.tcl,9_patch)
	@for pass in 2 3 4; do \
	    test -s $(LANE_ECO)/reroute_nets.txt || break; \
	    echo "lane eco: routing session $$pass for $$(wc -l < $(LANE_ECO)/reroute_nets.txt) nets"; \
	    PASS=$$pass $(OPENROAD) flow/lane_eco/reroute.tcl > $(LANE_ECO)/logs/9_patch_$$pass.log 2>&1 \
	        || { tail -20 $(LANE_ECO)/logs/9_patch_$$pass.log; rm -f $@; exit 1; }; \
	done; \
	if test -s $(LANE_ECO)/reroute_nets.txt; then \
	    echo "lane eco: $$(wc -l < $(LANE_ECO)/reroute_nets.txt) nets still in a violation or with a new diode"; rm -f $@; exit 1; \
	fi

$(LANE_ECO)/9_eco.odb: $(LANE_ECO)/9_patch.odb $(STAMPS)/lane_eco_repair.sum
	$(call openroad_stage,flow/lane_eco/repair.tcl,9_repair)

$(LANE_ECO)/final.odb: $(LANE_ECO)/9_eco.odb $(STAMPS)/lane_eco_final.sum
	cd $(LANE_ECO_ROOT) && ROUTED=build/lane/9_eco.odb $(OPENROAD) flow/lane/final.tcl > ../logs/10_final.log 2>&1 \
	    || (tail -20 $(LANE_ECO)/logs/10_final.log; exit 1)

# Each corner's view in a session of its own, as for the frozen lane.
$(LANE_ECO)/demod_lane.lef: $(LANE_ECO)/final.odb $(STAMPS)/lane_eco_abstract.sum
	@for corner in fast typical slow; do \
	    (cd $(LANE_ECO_ROOT) && CORNER=$$corner $(OPENROAD) flow/lane/abstract.tcl > ../logs/11_abstract_$$corner.log 2>&1) \
	        || { tail -20 $(LANE_ECO)/logs/11_abstract_$$corner.log; exit 1; }; \
	done

$(LANE_ECO)/demod_lane.gds: $(LANE_ECO)/final.odb
	cp $(LANE_ECO)/final.gds $@

# The new register stays out of the chains, which keep the frozen lane's
# order. The chain check and shift simulation read the patched netlist.
$(LANE_ECO)/scan_chains.json: build/lane/5_scan_chains.odb
	cp build/lane/scan_chains.json $@

$(LANE_ECO)/scan.v: $(LANE_ECO)/final.odb
	cp $(LANE_ECO)/final.v $@

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# The ECO lane with every instance that the stage added drawn in red.
.PHONY: pictures-eco

pictures-eco: $(LANE_ECO)/lane_eco_final.png

$(LANE_ECO)/lane_eco_final.png: $(LANE_ECO)/final.odb $(LANE_ECO)/reports/eco_changes.txt $(STAMPS)/picture.sum
	$(call openroad_stage,flow/picture.tcl,12_picture,LEVEL=lane_eco STAGE=final HIGHLIGHT=$(LANE_ECO)/reports/eco_changes.txt)
	@grep -h "marked" $(LANE_ECO)/logs/12_picture.log
