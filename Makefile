# qarb build

THREADS ?= 8
NUM_QUEUES ?= 16
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build/flow

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC := constraints/func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/layout_views.tcl flow/timing_views.tcl flow/checks.tcl

include tools/tools.mk

export PLATFORM_DIR
export OUT_DIR := $(BUILD)
export SDC_FILE := constraints/func.sdc
export NETLIST := $(BUILD)/synth/qarb.v

.PHONY: all synth floorplan macros pins scan pdn place reports picture check-floorplan check-floorplan-bad early clean FORCE
all: place reports check-floorplan picture

# Input hashes
# A stage runs again when the content of its inputs changes. Each stamp holds a hash of the inputs and is
# rewritten only when that hash changes, so file dates alone never start a stage.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $(@F) changed"; fi
endef

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES),NUM_QUEUES=$(NUM_QUEUES))
$(BUILD)/stamps/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) scripts/core_size.tcl $(SDC_FILES))
$(BUILD)/stamps/macros: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/macros.tcl $(FLOW_COMMON))
$(BUILD)/stamps/pins: $(BUILD)/macros.odb FORCE
	$(call stamp,$(BUILD)/macros.odb flow/pins.tcl $(FLOW_COMMON))
$(BUILD)/stamps/scan: $(BUILD)/pins.odb FORCE
	$(call stamp,$(BUILD)/pins.odb flow/scan.tcl $(FLOW_COMMON))
$(BUILD)/stamps/pdn: $(BUILD)/scan.odb FORCE
	$(call stamp,$(BUILD)/scan.odb flow/pdn.tcl $(FLOW_COMMON))
$(BUILD)/stamps/place: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb flow/place.tcl $(FLOW_COMMON) $(SDC_FILES))

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(BUILD)/stamps/synth
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	@mkdir -p $(@D)
	$(run_synthesis) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep "FLOW-040" $(BUILD)/synth/synth.log
	$(call run_layout,scripts/slvt_share.tcl,$(BUILD)/synth/slvt_share.log)
	@grep "^slvt_share:" $(BUILD)/synth/slvt_share.log

# Layout stages
floorplan: $(BUILD)/floorplan.odb
macros: $(BUILD)/macros.odb
pins: $(BUILD)/pins.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.def

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/floorplan.log)
$(BUILD)/macros.odb: $(BUILD)/stamps/macros
	$(call run_layout,flow/macros.tcl,$(BUILD)/macros.log)
$(BUILD)/pins.odb: $(BUILD)/stamps/pins
	$(call run_layout,flow/pins.tcl,$(BUILD)/pins.log)
$(BUILD)/scan.odb: $(BUILD)/stamps/scan
	$(call run_layout,flow/scan.tcl,$(BUILD)/scan.log)
$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn
	$(call run_layout,flow/pdn.tcl,$(BUILD)/pdn.log)
$(BUILD)/placed.def: $(BUILD)/stamps/place
	$(call run_layout,flow/place.tcl,$(BUILD)/place.log)

# Reports
reports: $(BUILD)/placed.def
	@mkdir -p $(BUILD)/reports
	DEF_FILE=$(BUILD)/pdn.def $(call run_layout,scripts/utilization.tcl,$(BUILD)/reports/utilization.log)
	DEF_FILE=$(BUILD)/placed.def $(call run_layout,scripts/band_density.tcl,$(BUILD)/reports/band_density.log)
	DEF_FILE=$(BUILD)/placed.def $(call run_layout,scripts/instance_count.tcl,$(BUILD)/reports/instance_count.log)
	DEF_FILE=$(BUILD)/placed.def $(call run_layout,scripts/slvt_share.tcl,$(BUILD)/reports/slvt_share.log)
	@grep -h "^utilization:\|^band_density:\|^instance_count:\|^slvt_share:" $(BUILD)/reports/*.log
	@grep -h "^worst slack\|^tns" $(BUILD)/place.log

picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1

# Floorplan and scan check
check-floorplan: $(BUILD)/placed.def
	DEF_FILE=$(BUILD)/placed.def $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)
	@grep "^check_floorplan:" $(BUILD)/check_floorplan.log

# Show that the check fails on a bad floorplan
check-floorplan-bad: $(BUILD)/placed.def
	@mkdir -p $(BUILD)/bad
	DEF_FILE=$(BUILD)/placed.def BAD_DEF=$(BUILD)/bad/placed.def \
		$(call run_layout,tests/cases/bad_floorplan.tcl,$(BUILD)/bad/case.log)
	@if DEF_FILE=$(BUILD)/bad/placed.def $(call layout_command,scripts/check_floorplan.tcl,$(BUILD)/bad/check_floorplan.log); then \
		echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
		grep "^check_floorplan: FAIL" $(BUILD)/bad/check_floorplan.log; echo "check-floorplan-bad: the check failed as it must"; \
	fi

# Early sign-off on the placed layout
early: $(BUILD)/placed.def
	signoff run signoff/qarb.toml -j $(THREADS) --early $(BUILD)/placed.def --out build/signoff-early

clean:
	rm -rf $(BUILD)

FORCE:
