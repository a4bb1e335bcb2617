# Functional ECO 1, the status merge

# Names and folders
# Each level's ECO has its own build folder and sign-off configuration, named after the level with _eco1. The
# patched RTL copy is shared by both levels, since they differ only in the queue count.
ECO_NAME := $(LEVEL)_eco1
ECO_BUILD := build/$(ECO_NAME)
ECO_FINAL := $(ECO_BUILD)/final
ECO_RTL_DIR := build/eco1_rtl
ECO_PATCHES := eco/status_merge.patch
FROZEN_RTL_FILES := $(RTL_FILES)
ECO_RTL_FILES := $(addprefix $(ECO_RTL_DIR)/,$(FROZEN_RTL_FILES))
ECO_NETLIST := $(ECO_BUILD)/synth/qarb.v
ECO_DESIGN := designs/$(ECO_NAME).json

.PHONY: eco1-rtl eco1-synth

# Patched RTL copy
eco1-rtl: $(ECO_RTL_FILES)
$(ECO_RTL_FILES) &: $(FROZEN_RTL_FILES) $(ECO_PATCHES)
	@rm -rf $(ECO_RTL_DIR)
	@mkdir -p $(ECO_RTL_DIR)/rtl
	cp $(FROZEN_RTL_FILES) $(ECO_RTL_DIR)/rtl/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_RTL_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $(ECO_RTL_FILES)

# Synthesis of the patched copy
# The frozen synthesis script runs with the frozen settings, and only the RTL differs.
eco1-synth: $(ECO_NETLIST)
$(ECO_BUILD)/stamps/synth: $(ECO_RTL_FILES) FORCE
	$(call stamp,$(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES),NUM_QUEUES=$(NUM_QUEUES) GATE_BITS=$(GATE_BITS))
$(ECO_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(run_synthesis) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep "FLOW-040" $(@D)/synth.log
