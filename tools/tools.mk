# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Synthesis
define run_synthesis
$(SYNTH_TOOL) tools/synth.tcl top qarb rtl "$(RTL_FILES)" sdc $(SYNTH_SDC) num_queues $(NUM_QUEUES) \
	lib_dir $(PLATFORM_DIR)/lib/NLDM lef_dir $(PLATFORM_DIR)/lef out $(dir $@) threads $(THREADS) gate_bits $(GATE_BITS)
endef

# Layout stage or report: script, log
layout_command = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1
run_layout = $(call layout_command,$(1),$(2)) || { tail -20 $(2); exit 1; }
