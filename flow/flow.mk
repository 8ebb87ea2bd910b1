# =============================================================================
# flow.mk
# Tools, source lists and content stamps for the flow
# =============================================================================

# -----------------------------------------------------------------------------
# Tools and kit
# -----------------------------------------------------------------------------
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad -exit -no_init -no_splash
SIGNOFF  ?= signoff

# The layout pictures need KLayout's Python modules.
export PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# designs/*.json is the one list of RTL files, shared with sign-off.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE_RTL := $(call design_files,designs/lane.json)
CHIP_RTL := $(call design_files,designs/chip.json)

FLOW_COMMON := flow/kit.tcl flow/load.tcl flow/tracks.tcl flow/flow.mk

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# one of them changes, so a touched but unchanged file rebuilds nothing.
STAMPS := build/flow/stamps

# The new sum has a name of the shell's own, since make signoff runs makes
# side by side that may check the same stamp.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "inputs changed: $(@F)"; fi
endef

.PHONY: FORCE
FORCE:

# Each OpenROAD stage keeps its log and fails the target when the tool fails.
# Logs and reports go under the target's level, build/LEVEL, wherever in it
# the target lies. Arguments: script, log name, optional environment settings.
level_dir = $(word 1,$(subst /, ,$(1)))/$(word 2,$(subst /, ,$(1)))/

define openroad_stage
	@mkdir -p $(call level_dir,$@)logs $(call level_dir,$@)reports
	$(3) $(OPENROAD) $(1) > $(call level_dir,$@)logs/$(2).log 2>&1 || (tail -20 $(call level_dir,$@)logs/$(2).log; exit 1)
	@grep -h -E "^\[(ERROR|WARNING) (GPL|DPL|PDN|PPL|RSZ|GRT)" $(call level_dir,$@)logs/$(2).log | sort | uniq -c | head -5 || true
endef
