# =============================================================================
# handoff.mk
# Hand-off views of both levels, read back and listed
# =============================================================================
.PHONY: handoff handoff-selftest pinout pinout-selftest

# Another chip build (CHIP_BUILD=build/chip_trial, say) hands off into folders
# of its own, so that neither hand-off takes views of the other.
HANDOFF_SUFFIX := $(patsubst chip%,%,$(CHIP_NAME))
HANDOFF        := build/handoff$(HANDOFF_SUFFIX)
HANDOFF_LOGS   := build/handoff_logs$(HANDOFF_SUFFIX)
HANDOFF_STA    := sta -no_init -no_splash -exit
HANDOFF_OR     := $(OPENROAD) -threads 1
HANDOFF_KLAYOUT_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))

CORNERS := slow typical fast
KIT_CORNER.slow    := slow_1p08V_125C
KIT_CORNER.typical := typ_1p20V_25C
KIT_CORNER.fast    := fast_1p32V_m40C

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The flow's outputs are named by absolute path, so that make takes them as
# built instead of running the flow again. A stage that is older than the
# tree is listed in the manifest.
CHIP_DB  := $(abspath $(CHIP_BUILD)/final.odb)
LANE_DB  := $(abspath $(LANE_BUILD)/final.odb)
CHIP_GDS := $(abspath $(CHIP_BUILD)/final.gds)
LANE_GDS := $(abspath $(LANE_BUILD)/demod_lane.gds)
LANE_LEF := $(abspath $(LANE_BUILD)/demod_lane.lef)
LANE_LIB_DIR := $(abspath $(LANE_BUILD))

# The parasitics are those of the sign-off runs, one file a corner.
HANDOFF_CHIP_SIGNOFF ?= build/signoff/$(CHIP_NAME)
HANDOFF_LANE_SIGNOFF ?= build/signoff/$(LANE_NAME)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
HANDOFF_MODES      := func shift bist capture
HANDOFF_CHIP_VIEWS := gds/singida_chip.gds lef/singida_chip.lef verilog/singida_chip.v verilog/singida_chip_pg.v \
    $(CORNERS:%=spef/singida_chip_%.spef) $(HANDOFF_MODES:%=sdc/singida_chip_%.sdc)
HANDOFF_LANE_VIEWS := gds/demod_lane.gds lef/demod_lane.lef verilog/demod_lane.v verilog/demod_lane_pg.v \
    $(CORNERS:%=lib/demod_lane_%.lib) $(CORNERS:%=spef/demod_lane_%.spef) $(HANDOFF_MODES:%=sdc/demod_lane_%.sdc)

handoff: $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/MANIFEST

$(HANDOFF)/gds/singida_chip.gds: $(CHIP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gds/demod_lane.gds: $(LANE_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lef/demod_lane.lef: $(LANE_LEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lib/demod_lane_%.lib: $(LANE_LIB_DIR)/demod_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/verilog/singida_chip.v $(HANDOFF)/verilog/singida_chip_pg.v $(HANDOFF)/lef/singida_chip.lef \
$(HANDOFF_LOGS)/singida_chip_outline.txt &: $(CHIP_DB) flow/handoff/views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	TOP=singida_chip DATABASE=$(CHIP_DB) HANDOFF=$(HANDOFF) HANDOFF_LOGS=$(HANDOFF_LOGS) ABSTRACT=1 \
	    $(HANDOFF_OR) flow/handoff/views.tcl > $(HANDOFF_LOGS)/views_chip.log 2>&1 \
	    || (tail -5 $(HANDOFF_LOGS)/views_chip.log; exit 1)

$(HANDOFF)/verilog/demod_lane.v $(HANDOFF)/verilog/demod_lane_pg.v $(HANDOFF_LOGS)/demod_lane_outline.txt &: \
$(LANE_DB) flow/handoff/views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	TOP=demod_lane DATABASE=$(LANE_DB) HANDOFF=$(HANDOFF) HANDOFF_LOGS=$(HANDOFF_LOGS) \
	    $(HANDOFF_OR) flow/handoff/views.tcl > $(HANDOFF_LOGS)/views_lane.log 2>&1 \
	    || (tail -5 $(HANDOFF_LOGS)/views_lane.log; exit 1)

define spef_view
$(HANDOFF)/spef/$(1)_$(2).spef: $(abspath $(3))/parasitics/$(KIT_CORNER.$(2)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call spef_view,singida_chip,$(corner),$(HANDOFF_CHIP_SIGNOFF))))
$(foreach corner,$(CORNERS),$(eval $(call spef_view,demod_lane,$(corner),$(HANDOFF_LANE_SIGNOFF))))

# -----------------------------------------------------------------------------
# Constraints, one file a level and mode
# -----------------------------------------------------------------------------
# The lane's port budgets name a register at the mean clock arrival, which
# the resolver finds on the final database with all three corners' parasitics.
LANE_SPEFS := $(CORNERS:%=$(HANDOFF)/spef/demod_lane_%.spef)

$(HANDOFF)/sdc/singida_chip_%.sdc: flow/chip/%.sdc flow/chip/func.sdc flow/chip/test_ports.sdc flow/handoff/resolve_sdc.tcl $(CHIP_DB)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	TOP=singida_chip SDC=$< DATABASE=$(CHIP_DB) SPEFS= OUTPUT=$@ \
	    $(HANDOFF_OR) flow/handoff/resolve_sdc.tcl > $(HANDOFF_LOGS)/resolve_chip_$*.log 2>&1 \
	    || (tail -5 $(HANDOFF_LOGS)/resolve_chip_$*.log; exit 1)

$(HANDOFF)/sdc/demod_lane_%.sdc: flow/lane/%.sdc flow/lane/ports.sdc flow/handoff/resolve_sdc.tcl $(LANE_DB) $(LANE_SPEFS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	TOP=demod_lane SDC=$< DATABASE=$(LANE_DB) SPEFS="$(LANE_SPEFS)" OUTPUT=$@ \
	    $(HANDOFF_OR) flow/handoff/resolve_sdc.tcl > $(HANDOFF_LOGS)/resolve_lane_$*.log 2>&1 \
	    || (tail -5 $(HANDOFF_LOGS)/resolve_lane_$*.log; exit 1)

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------
# Each view is read once by the tool that uses it, and the summary line of
# every read goes into the manifest. Parasitics and constraints are read on
# the netlist without supply pins, and every timing read takes the slow
# corner's Liberty.
CHIP_READ_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(HANDOFF)/lib/demod_lane_slow.lib

READ := $(HANDOFF_LOGS)/read

# Arguments: log name, command.
define read_back
	@mkdir -p $(READ)
	$(2) > $(READ)/$(1).log 2>&1 || (tail -5 $(READ)/$(1).log; exit 1)
	@grep "^read back:\|^keep-out" $(READ)/$(1).log > $@
endef

# The chip's read also lists what lies in the monitor keep-out, which is the
# first box that the flow excludes from fill.
KEEP_OUT := $(abspath $(CHIP_BUILD)/gds/fill_exclude.txt)

$(READ)/gds_chip.txt: $(HANDOFF)/gds/singida_chip.gds $(HANDOFF_LOGS)/singida_chip_outline.txt $(KEEP_OUT) flow/handoff/read_gds.py
	$(call read_back,gds_chip,$(HANDOFF_KLAYOUT_PYTHON) flow/handoff/read_gds.py $< singida_chip $(HANDOFF_LOGS)/singida_chip_outline.txt \
	    --seal-and-fill --keep-out $(KEEP_OUT))

$(READ)/gds_lane.txt: $(HANDOFF)/gds/demod_lane.gds $(HANDOFF_LOGS)/demod_lane_outline.txt flow/handoff/read_gds.py
	$(call read_back,gds_lane,$(HANDOFF_KLAYOUT_PYTHON) flow/handoff/read_gds.py $< demod_lane $(HANDOFF_LOGS)/demod_lane_outline.txt)

$(READ)/lef_%.txt: $(HANDOFF)/lef/%.lef $(HANDOFF_LOGS)/%_outline.txt flow/handoff/read_lef.tcl
	$(call read_back,lef_$*,TOP=$* VIEW=$< OUTLINE=$(HANDOFF_LOGS)/$*_outline.txt $(HANDOFF_OR) flow/handoff/read_lef.tcl)

$(READ)/lib_%.txt: $(HANDOFF)/lib/demod_lane_%.lib flow/handoff/read_back.tcl
	$(call read_back,lib_$*,KIND=liberty TOP=demod_lane VIEW=$< $(HANDOFF_STA) flow/handoff/read_back.tcl)

# The chip's netlists also need the pads' and the lane's Liberty.
read_top  = $(if $(findstring singida_chip,$(1)),singida_chip,demod_lane)
read_libs = $(if $(findstring singida_chip,$(1)),EXTRA_LIBS="$(CHIP_READ_LIBS)")

$(READ)/verilog_%.txt: $(HANDOFF)/verilog/%.v $(HANDOFF)/lib/demod_lane_slow.lib flow/handoff/read_back.tcl
	$(call read_back,verilog_$*,KIND=netlist TOP=$(call read_top,$*) VIEW=$< $(call read_libs,$*) \
	    $(HANDOFF_STA) flow/handoff/read_back.tcl)

$(READ)/spef_%.txt: $(HANDOFF)/spef/%.spef $(HANDOFF)/verilog/singida_chip.v $(HANDOFF)/verilog/demod_lane.v \
$(HANDOFF)/lib/demod_lane_slow.lib flow/handoff/read_back.tcl
	$(call read_back,spef_$*,KIND=spef TOP=$(call read_top,$*) VIEW=$< NETLIST=$(HANDOFF)/verilog/$(call read_top,$*).v \
	    $(call read_libs,$*) $(HANDOFF_STA) flow/handoff/read_back.tcl)

$(READ)/sdc_%.txt: $(HANDOFF)/sdc/%.sdc $(HANDOFF)/verilog/singida_chip.v $(HANDOFF)/verilog/demod_lane.v \
$(HANDOFF)/lib/demod_lane_slow.lib flow/handoff/read_back.tcl
	$(call read_back,sdc_$*,KIND=sdc TOP=$(call read_top,$*) VIEW=$< NETLIST=$(HANDOFF)/verilog/$(call read_top,$*).v \
	    $(call read_libs,$*) $(HANDOFF_STA) flow/handoff/read_back.tcl)

READ_BACKS := gds_chip gds_lane lef_singida_chip lef_demod_lane $(CORNERS:%=lib_%) \
    verilog_singida_chip verilog_singida_chip_pg verilog_demod_lane verilog_demod_lane_pg \
    $(CORNERS:%=spef_singida_chip_%) $(CORNERS:%=spef_demod_lane_%) \
    $(HANDOFF_MODES:%=sdc_singida_chip_%) $(HANDOFF_MODES:%=sdc_demod_lane_%)

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
# Rewritten on every run, since the commit and the state of the tree are part
# of it.
$(HANDOFF)/MANIFEST: $(HANDOFF_CHIP_VIEWS:%=$(HANDOFF)/%) $(HANDOFF_LANE_VIEWS:%=$(HANDOFF)/%) $(READ_BACKS:%=$(READ)/%.txt) flow/handoff/manifest.py FORCE
	$(PYTHON) flow/handoff/manifest.py $(HANDOFF) $@ \
	    --level chip $(CHIP_BUILD)/final.odb $(HANDOFF_CHIP_SIGNOFF) --level lane $(LANE_BUILD)/final.odb $(HANDOFF_LANE_SIGNOFF) \
	    --read-backs $(READ_BACKS:%=$(READ)/%.txt)

# -----------------------------------------------------------------------------
# Read-back on bad inputs
# -----------------------------------------------------------------------------
# Each read-back must fail on a view cut to half its length, the constraints
# also on a port name that matches nothing, and the manifest on parasitics
# from a sign-off run of another database.
HANDOFF_BAD := $(SELFTEST)/handoff
half = mkdir -p $(HANDOFF_BAD) && head -c $$(( $$(stat -c %s $(1)) / 2 )) $(1) > $(2)

handoff-selftest: $(HANDOFF)/MANIFEST
	$(call half,$(HANDOFF)/gds/singida_chip.gds,$(HANDOFF_BAD)/singida_chip.gds)
	$(call expect_fail,$(HANDOFF_KLAYOUT_PYTHON) flow/handoff/read_gds.py $(HANDOFF_BAD)/singida_chip.gds singida_chip \
	    $(HANDOFF_LOGS)/singida_chip_outline.txt --seal-and-fill,handoff_gds,does not read)
	$(call half,$(HANDOFF)/lef/demod_lane.lef,$(HANDOFF_BAD)/demod_lane.lef)
	$(call expect_fail,TOP=demod_lane VIEW=$(HANDOFF_BAD)/demod_lane.lef OUTLINE=$(HANDOFF_LOGS)/demod_lane_outline.txt \
	    $(HANDOFF_OR) flow/handoff/read_lef.tcl,handoff_lef,does not read cleanly)
	$(call half,$(HANDOFF)/lib/demod_lane_slow.lib,$(HANDOFF_BAD)/demod_lane_slow.lib)
	$(call expect_fail,KIND=liberty TOP=demod_lane VIEW=$(HANDOFF_BAD)/demod_lane_slow.lib \
	    $(HANDOFF_STA) flow/handoff/read_back.tcl,handoff_liberty,Liberty .* failed)
	$(call half,$(HANDOFF)/verilog/demod_lane.v,$(HANDOFF_BAD)/demod_lane.v)
	$(call expect_fail,KIND=netlist TOP=demod_lane VIEW=$(HANDOFF_BAD)/demod_lane.v \
	    $(HANDOFF_STA) flow/handoff/read_back.tcl,handoff_netlist,netlist .* failed)
	$(call half,$(HANDOFF)/spef/demod_lane_slow.spef,$(HANDOFF_BAD)/demod_lane_slow.spef)
	$(call expect_fail,KIND=spef TOP=demod_lane VIEW=$(HANDOFF_BAD)/demod_lane_slow.spef NETLIST=$(HANDOFF)/verilog/demod_lane.v \
	    $(HANDOFF_STA) flow/handoff/read_back.tcl,handoff_spef,SPEF .* failed\|carry no parasitics)
	$(call half,$(HANDOFF)/sdc/singida_chip_func.sdc,$(HANDOFF_BAD)/singida_chip_func.sdc)
	$(call expect_fail,KIND=sdc TOP=singida_chip VIEW=$(HANDOFF_BAD)/singida_chip_func.sdc NETLIST=$(HANDOFF)/verilog/singida_chip.v \
	    EXTRA_LIBS="$(CHIP_READ_LIBS)" $(HANDOFF_STA) flow/handoff/read_back.tcl,handoff_sdc,SDC .* failed\|may be cut short)
	@mkdir -p $(HANDOFF_BAD)/unmatched
	sed 's/get_ports spi_miso/get_ports spi_misx/' $(HANDOFF)/sdc/singida_chip_func.sdc > $(HANDOFF_BAD)/unmatched/singida_chip_func.sdc
	@! cmp -s $(HANDOFF)/sdc/singida_chip_func.sdc $(HANDOFF_BAD)/unmatched/singida_chip_func.sdc || (echo "SELFTEST FAIL: port not renamed"; exit 1)
	$(call expect_fail,KIND=sdc TOP=singida_chip VIEW=$(HANDOFF_BAD)/unmatched/singida_chip_func.sdc NETLIST=$(HANDOFF)/verilog/singida_chip.v \
	    EXTRA_LIBS="$(CHIP_READ_LIBS)" $(HANDOFF_STA) flow/handoff/read_back.tcl,handoff_sdc_unmatched,spi_misx)
	$(call expect_fail,$(PYTHON) flow/handoff/manifest.py $(HANDOFF) $(HANDOFF_BAD)/MANIFEST \
	    --level chip $(CHIP_BUILD)/final.odb $(HANDOFF_LANE_SIGNOFF),handoff_manifest,did not read $(CHIP_BUILD)/final.odb)

# -----------------------------------------------------------------------------
# Pinout document
# -----------------------------------------------------------------------------
# The run that built the database is named in the document, so it must be
# given on the command line (make pinout PINOUT_RUN="run N").
PINOUT_RUN ?=
PINOUT     := openroad -python -exit -no_splash scripts/pinout.py
PAD_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

pinout:
	@test -n "$(PINOUT_RUN)" || { echo "make pinout: name the run that built the chip database, PINOUT_RUN=\"run N\""; exit 1; }
	$(PINOUT) $(CHIP_DB) $(PAD_LIB) "$(PINOUT_RUN)" doc/pinout.rst

# The generator must fail on pad Liberty cut to half its length.
pinout-selftest:
	$(call half,$(PAD_LIB),$(HANDOFF_BAD)/pads_cut.lib)
	$(call expect_fail,$(PINOUT) $(CHIP_DB) $(HANDOFF_BAD)/pads_cut.lib test $(HANDOFF_BAD)/pinout.rst,pinout,has no cell)
