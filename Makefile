# qarb build

THREADS ?= 8
GATE_BITS ?= 16
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Level
# qarb is the released block and qarb16 its 16-queue derivative. Both build from the same RTL and scripts. The
# level's design description sets the queue count by its one define, and each level has its own build folder.
LEVEL ?= qarb
LEVEL_DESIGN := $(if $(filter qarb,$(LEVEL)),design.json,designs/$(LEVEL).json)
ifeq ($(origin NUM_QUEUES),undefined)
NUM_QUEUES := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["defines"]["QARB_NUM_QUEUES"])' $(LEVEL_DESIGN))
endif
ifeq ($(NUM_QUEUES),)
$(error no QARB_NUM_QUEUES define in $(LEVEL_DESIGN) for level $(LEVEL))
endif
BUILD := $(if $(filter qarb,$(LEVEL)),build/flow,build/$(LEVEL))

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC := constraints/func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/layout_views.tcl flow/timing_views.tcl flow/checks.tcl

include tools/tools.mk

export PLATFORM_DIR NUM_QUEUES LEVEL
export OUT_DIR := $(BUILD)
export SDC_FILE := constraints/func.sdc
export LAYOUT_SDC := constraints/layout.sdc
export NETLIST := $(BUILD)/synth/qarb.v
LATE_COMMON := flow/corner_views.tcl flow/clock_rules.tcl flow/padding.tcl tools/layout_hooks.tcl $(FLOW_COMMON) $(SDC_FILES)
FINAL := $(BUILD)/final

.PHONY: all synth floorplan macros pins scan pdn global-place stitch place cts restitch repair global-route route eco final views \
	reports picture routed-picture doc-picture utilization slvt-share check-floorplan check-floorplan-bad clock-tree-report \
	clock-tree-report-bad rule7-report rule7-report-bad early ci-flow signoff signoff-run clean FORCE
all: final views reports check-floorplan clock-tree-report rule7-report routed-picture

# Input hashes
# A stage runs again when the content of its inputs changes. Each stamp holds a hash of the inputs and is
# rewritten only when that hash changes, so file dates alone never start a stage.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $(@F) changed"; fi
endef

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES),NUM_QUEUES=$(NUM_QUEUES) GATE_BITS=$(GATE_BITS))
$(BUILD)/stamps/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl flow/outline.tcl $(FLOW_COMMON) $(SDC_FILES),LEVEL=$(LEVEL))
$(BUILD)/stamps/macros: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/macros.tcl $(FLOW_COMMON))
$(BUILD)/stamps/pins: $(BUILD)/macros.odb FORCE
	$(call stamp,$(BUILD)/macros.odb flow/pins.tcl $(FLOW_COMMON))
$(BUILD)/stamps/scan: $(BUILD)/pins.odb FORCE
	$(call stamp,$(BUILD)/pins.odb flow/scan.tcl $(FLOW_COMMON))
$(BUILD)/stamps/pdn: $(BUILD)/scan.odb FORCE
	$(call stamp,$(BUILD)/scan.odb flow/pdn.tcl $(FLOW_COMMON))
$(BUILD)/stamps/global_place: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb flow/global_place.tcl flow/padding.tcl $(FLOW_COMMON) $(SDC_FILES))
$(BUILD)/stamps/stitch: $(BUILD)/global_place.odb FORCE
	$(call stamp,$(BUILD)/global_place.odb flow/stitch.tcl $(FLOW_COMMON))
$(BUILD)/stamps/place: $(BUILD)/stitched.odb FORCE
	$(call stamp,$(BUILD)/stitched.odb flow/place.tcl flow/padding.tcl tools/layout_hooks.tcl $(FLOW_COMMON) $(SDC_FILES))
$(BUILD)/stamps/cts: $(BUILD)/placed.odb FORCE
	$(call stamp,$(BUILD)/placed.odb flow/cts.tcl $(LATE_COMMON))
$(BUILD)/stamps/restitch: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb flow/restitch.tcl $(LATE_COMMON))
$(BUILD)/stamps/repair: $(BUILD)/restitched.odb FORCE
	$(call stamp,$(BUILD)/restitched.odb flow/repair.tcl $(LATE_COMMON))
$(BUILD)/stamps/global_route: $(BUILD)/repaired.odb FORCE
	$(call stamp,$(BUILD)/repaired.odb flow/global_route.tcl $(LATE_COMMON))
$(BUILD)/stamps/route: $(BUILD)/global_route.odb FORCE
	$(call stamp,$(BUILD)/global_route.odb flow/detailed_route.tcl $(LATE_COMMON))
$(BUILD)/stamps/eco: $(BUILD)/routed.odb FORCE
	$(call stamp,$(BUILD)/routed.odb flow/eco.tcl $(LATE_COMMON))
$(BUILD)/stamps/final: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.odb flow/final.tcl $(LATE_COMMON))
$(BUILD)/stamps/gds: $(FINAL)/qarb.def FORCE
	$(call stamp,$(FINAL)/qarb.def flow/gds_merge.py)
$(BUILD)/stamps/views: $(FINAL)/qarb.odb FORCE
	$(call stamp,$(FINAL)/qarb.odb flow/views.tcl flow/mode_views.tcl flow/timing_model.tcl flow/name_views.py $(LATE_COMMON),LEVEL=$(LEVEL))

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
global-place: $(BUILD)/global_place.odb
stitch: $(BUILD)/stitched.odb
place: $(BUILD)/placed.def
cts: $(BUILD)/cts.odb
restitch: $(BUILD)/restitched.odb
repair: $(BUILD)/repaired.odb
global-route: $(BUILD)/global_route.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
final: $(FINAL)/qarb.gds $(FINAL)/qarb.def
views: $(BUILD)/views/done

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
$(BUILD)/global_place.odb: $(BUILD)/stamps/global_place
	$(call run_layout,flow/global_place.tcl,$(BUILD)/global_place.log)
$(BUILD)/stitched.odb: $(BUILD)/stamps/stitch
	$(call run_layout,flow/stitch.tcl,$(BUILD)/stitch.log)
	@grep "^stitch: scan_en" $(BUILD)/stitch.log
$(BUILD)/placed.odb $(BUILD)/placed.def &: $(BUILD)/stamps/place
	$(call run_layout,flow/place.tcl,$(BUILD)/place.log)
$(BUILD)/cts.odb: $(BUILD)/stamps/cts
	$(call run_layout,flow/cts.tcl,$(BUILD)/cts.log)

# Chains in leaf order
# Stitching writes its own chain list, and this stage writes the final one that the scan checks read.
$(BUILD)/restitched.odb: $(BUILD)/stamps/restitch
	$(call run_layout,flow/restitch.tcl,$(BUILD)/restitch.log)
	@grep -h "^restitch: [0-9]* links" $(BUILD)/restitch.log
$(BUILD)/repaired.odb: $(BUILD)/stamps/repair
	$(call run_layout,flow/repair.tcl,$(BUILD)/repair.log)
$(BUILD)/global_route.odb: $(BUILD)/stamps/global_route
	$(call run_layout,flow/global_route.tcl,$(BUILD)/global_route.log)
	@grep -h "^global_route:" $(BUILD)/global_route.log

# Detailed routing
# The stage fails on any violation that the router leaves.
$(BUILD)/routed.odb: $(BUILD)/stamps/route
	$(call run_layout,flow/detailed_route.tcl,$(BUILD)/route.log)
	@grep -h "^detailed_route:" $(BUILD)/route.log
$(BUILD)/eco.odb: $(BUILD)/stamps/eco
	$(call run_layout,flow/eco.tcl,$(BUILD)/eco.log)
	@grep -h "^eco:" $(BUILD)/eco.log

# Fill and final views for sign-off
$(FINAL)/qarb.odb $(FINAL)/qarb.def $(FINAL)/qarb.v &: $(BUILD)/stamps/final
	@mkdir -p $(FINAL)
	FINAL_DIR=$(FINAL) $(call run_layout,flow/final.tcl,$(BUILD)/final.log)
	@grep -h "^timing:" $(BUILD)/final.log

# Merge the GDS
# The SRAMs of the kit have no layout, so their cells may stay empty.
$(FINAL)/qarb.gds: $(BUILD)/stamps/gds
	klayout -zz -rd def_file=$(FINAL)/qarb.def -rd platform=$(PLATFORM_DIR) -rd allow_empty='fake.*' \
		-rd gds_file=$@ -r flow/gds_merge.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep -h "^gds_merge:" $(BUILD)/gds.log

# Hand-off views
# Each corner's Liberty model is written in a session that has only that corner loaded.
$(BUILD)/views/done: $(BUILD)/stamps/views $(FINAL)/qarb.gds
	@mkdir -p $(BUILD)/views
	VIEWS_DIR=$(BUILD)/views FINAL_DIR=$(FINAL) VIEW_NAME=$(LEVEL) $(call run_layout,flow/views.tcl,$(BUILD)/views/views.log)
	for mode in func shift; do \
		MODE=$$mode VIEWS_DIR=$(BUILD)/views FINAL_DIR=$(FINAL) VIEW_NAME=$(LEVEL) \
			$(call run_layout,flow/mode_views.tcl,$(BUILD)/views/mode_views_$$mode.log) || exit 1; \
	done
	for corner in slow fast; do \
		CORNER=$$corner VIEWS_DIR=$(BUILD)/views FINAL_DIR=$(FINAL) VIEW_NAME=$(LEVEL) \
			$(call run_layout,flow/timing_model.tcl,$(BUILD)/views/timing_model_$$corner.log) || exit 1; \
	done
	$${PYTHON_EXE:-python3} flow/name_views.py $(FINAL) $(BUILD)/views $(LEVEL)
	@ls $(BUILD)/views
	@touch $@

# Committed views
# The abstract and both timing models are kept in views/, and the sign-off holds them equal to the built ones.
.PHONY: committed-views
COMMITTED_VIEWS := $(LEVEL).lef $(LEVEL)_slow.lib $(LEVEL)_fast.lib

committed-views: $(BUILD)/views/done
	@mkdir -p views
	cp $(addprefix $(BUILD)/views/,$(COMMITTED_VIEWS)) views/
	@head -qn 1 $(addprefix views/,$(COMMITTED_VIEWS))

# Reports
reports: $(BUILD)/placed.def
	@mkdir -p $(BUILD)/reports
	DEF_FILE=$(BUILD)/pdn.def $(call run_layout,scripts/utilization.tcl,$(BUILD)/reports/utilization.log)
	DEF_FILE=$(BUILD)/placed.def $(call run_layout,scripts/band_density.tcl,$(BUILD)/reports/band_density.log)
	DEF_FILE=$(BUILD)/placed.def $(call run_layout,scripts/instance_count.tcl,$(BUILD)/reports/instance_count.log)
	DEF_FILE=$(BUILD)/placed.def $(call run_layout,scripts/slvt_share.tcl,$(BUILD)/reports/slvt_share.log)
	@grep -h "^utilization:\|^band_density:\|^instance_count:\|^slvt_share:" $(BUILD)/reports/*.log
	@grep -h "^worst slack\|^tns" $(BUILD)/place.log

# Starting utilization
utilization: $(BUILD)/pdn.odb
	@mkdir -p $(BUILD)/reports
	DEF_FILE=$(BUILD)/pdn.def $(call run_layout,scripts/utilization.tcl,$(BUILD)/reports/utilization.log)
	@grep -h "^utilization:" $(BUILD)/reports/utilization.log

# SLVT share of the final cells
slvt-share: $(FINAL)/qarb.def
	@mkdir -p $(BUILD)/reports
	DEF_FILE=$(FINAL)/qarb.def $(call run_layout,scripts/slvt_share.tcl,$(BUILD)/reports/slvt_share_final.log)
	@grep -h "^slvt_share:" $(BUILD)/reports/slvt_share_final.log

# Show that the utilization check fails without one context bank
.PHONY: utilization-bad slvt-share-bad
utilization-bad: $(BUILD)/pdn.odb
	@mkdir -p $(BUILD)/bad
	DEF_FILE=$(BUILD)/pdn.def BAD_DEF=$(BUILD)/bad/utilization.def \
		$(call run_layout,tests/cases/bad_utilization.tcl,$(BUILD)/bad/utilization_case.log)
	@grep -h "^bad_utilization:" $(BUILD)/bad/utilization_case.log
	@if DEF_FILE=$(BUILD)/bad/utilization.def $(call layout_command,scripts/utilization.tcl,$(BUILD)/bad/utilization.log); then \
		echo "utilization-bad: the check passed a core without one bank"; exit 1; \
	else \
		grep "^utilization: FAIL" $(BUILD)/bad/utilization.log || { echo "utilization-bad: the check stopped without a verdict"; exit 1; }; \
		echo "utilization-bad: the check failed as it must"; \
	fi

# Show that the SLVT share check fails when half the cells are SLVT
slvt-share-bad: $(FINAL)/qarb.def
	@mkdir -p $(BUILD)/bad
	DEF_FILE=$(FINAL)/qarb.def BAD_DEF=$(BUILD)/bad/slvt_share.def \
		$(call run_layout,tests/cases/bad_slvt_share.tcl,$(BUILD)/bad/slvt_share_case.log)
	@grep -h "^bad_slvt_share:" $(BUILD)/bad/slvt_share_case.log
	@if DEF_FILE=$(BUILD)/bad/slvt_share.def $(call layout_command,scripts/slvt_share.tcl,$(BUILD)/bad/slvt_share.log); then \
		echo "slvt-share-bad: the check passed a layout with half its cells SLVT"; exit 1; \
	else \
		grep "^slvt_share:" $(BUILD)/bad/slvt_share.log; echo "slvt-share-bad: the check failed as it must"; \
	fi

picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1

# Floorplan and scan check
check-floorplan: $(BUILD)/placed.def
	DEF_FILE=$(BUILD)/placed.def $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)
	@grep "^check_floorplan:" $(BUILD)/check_floorplan.log

# Show that the flow's constraint check fails on bad inputs
# An input with no delay and no bound, and an input bounded to one of the endpoints that it reaches, must each stop
# the check that every layout stage runs. The functional constraints must pass it.
.PHONY: constraints-check-bad
constraints-check-bad: $(NETLIST)
	@mkdir -p $(BUILD)/bad
	SDC_UNDER_TEST=constraints/func.sdc $(call run_layout,scripts/read_constraints.tcl,$(BUILD)/bad/constraints_good.log)
	@grep -h "^checks: asynchronous\|^read_constraints:" $(BUILD)/bad/constraints_good.log
	@for case in unbounded stray; do \
		if SDC_UNDER_TEST=tests/cases/bad_constraints_$$case.sdc \
			$(call layout_command,scripts/read_constraints.tcl,$(BUILD)/bad/constraints_$$case.log); then \
			echo "constraints-check-bad: the check passed $$case constraints"; exit 1; \
		fi; \
		grep -h "constraints: .*\(gaps\|also reaches\)" $(BUILD)/bad/constraints_$$case.log || \
			{ tail -5 $(BUILD)/bad/constraints_$$case.log; echo "constraints-check-bad: the check stopped without a verdict"; exit 1; }; \
		echo "constraints-check-bad: the check failed on $$case constraints as it must"; \
	done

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
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(BUILD)/placed.def --out build/signoff-early-$(LEVEL)

# Clock tree report
# Insertion delay and skew of core_clk and fabric_clk in each mode, at the slow and fast corners, on the extracted
# final layout. Each corner of each mode is timed in a session of its own, and a last step tabulates them.
clock-tree-report: $(FINAL)/qarb.odb
	@mkdir -p $(BUILD)/reports
	@for mode in func shift; do \
		for corner in slow fast; do \
			echo "clock-tree-report: timing $$mode at the $$corner corner"; \
			MODE=$$mode CORNER=$$corner ODB_FILE=$(FINAL)/qarb.odb SPEF_FILE=$(FINAL)/qarb.spef \
				$(call run_layout,scripts/clock_tree_report.tcl,$(BUILD)/reports/clock_tree_$${mode}_$$corner.log); \
		done; \
	done
	@CLOCK_TREE_LOGS="$(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/reports/clock_tree_$(mode)_$(corner).log))" \
		$(call layout_command,scripts/clock_tree_report.tcl,$(BUILD)/reports/clock_tree.log); \
	status=$$?; \
	if grep -q "^clock_tree_report: insertion" $(BUILD)/reports/clock_tree.log; then \
		sed -n '/^clock_tree_report: insertion/,$$p' $(BUILD)/reports/clock_tree.log; \
	else \
		tail -3 $(BUILD)/reports/clock_tree.log; \
	fi; \
	exit $$status

# Show that the clock tree report fails on a late branch of either clock
clock-tree-report-bad: $(FINAL)/qarb.odb
	@mkdir -p $(BUILD)/bad
	@for clock in core_clk fabric_clk; do \
		CLOCK=$$clock ODB_FILE=$(FINAL)/qarb.odb BAD_ODB=$(BUILD)/bad/clock_tree_$$clock.odb \
			$(call run_layout,tests/cases/bad_clock_tree.tcl,$(BUILD)/bad/clock_tree_case_$$clock.log); \
		grep -h "^bad_clock_tree:" $(BUILD)/bad/clock_tree_case_$$clock.log; \
		for corner in slow fast; do \
			MODE=func CORNER=$$corner ODB_FILE=$(BUILD)/bad/clock_tree_$$clock.odb SPEF_FILE=$(FINAL)/qarb.spef \
				$(call run_layout,scripts/clock_tree_report.tcl,$(BUILD)/bad/clock_tree_$${clock}_$$corner.log); \
		done; \
		if CLOCK_TREE_LOGS="$(BUILD)/bad/clock_tree_$${clock}_slow.log $(BUILD)/bad/clock_tree_$${clock}_fast.log" \
			$(call layout_command,scripts/clock_tree_report.tcl,$(BUILD)/bad/clock_tree_$$clock.log); then \
			echo "clock-tree-report-bad: the report passed a late $$clock branch"; exit 1; \
		fi; \
		grep "^clock_tree_report: FAIL mode func, .*$$clock" $(BUILD)/bad/clock_tree_$$clock.log || \
			{ tail -3 $(BUILD)/bad/clock_tree_$$clock.log; echo "clock-tree-report-bad: the report did not fail on $$clock"; exit 1; }; \
		echo "clock-tree-report-bad: the report failed on the late $$clock branch as it must"; \
	done

# Scan enable timing
# Latest and earliest arrival of scan_en at the SE pin of every scan flop and clock gate, against the 10 ns shift
# period, at the slow and fast corners on the extracted final layout. Each corner is timed in a session of its own,
# and a last step tabulates them.
.PHONY: scan-enable-timing scan-enable-timing-bad
scan-enable-timing: $(FINAL)/qarb.odb
	@mkdir -p $(BUILD)/reports
	@for corner in slow fast; do \
		echo "scan-enable-timing: timing scan_en at the $$corner corner"; \
		CORNER=$$corner ODB_FILE=$(FINAL)/qarb.odb SPEF_FILE=$(FINAL)/qarb.spef \
			$(call layout_command,scripts/scan_enable_timing.tcl,$(BUILD)/reports/scan_enable_$$corner.log); \
		grep -h "^scan_enable_timing: \(fault\|PASS\|FAIL\)" $(BUILD)/reports/scan_enable_$$corner.log || \
			tail -3 $(BUILD)/reports/scan_enable_$$corner.log; \
	done
	@STEP=table LOGS="$(BUILD)/reports/scan_enable_slow.log $(BUILD)/reports/scan_enable_fast.log" \
		$(call layout_command,scripts/scan_enable_timing.tcl,$(BUILD)/reports/scan_enable.log); \
	status=$$?; \
	if grep -q "^scan_enable_timing: scan_en arrival" $(BUILD)/reports/scan_enable.log; then \
		sed -n '/^scan_enable_timing: scan_en arrival/,$$p' $(BUILD)/reports/scan_enable.log; \
	else \
		tail -3 $(BUILD)/reports/scan_enable.log; \
	fi; \
	exit $$status

# Show that the scan enable timing fails on SE pins off the tree
# One scan flop and one clock gate have their SE moved to an undriven net. The table must also fail on a log
# without result lines, here the case's own log in place of the slow corner.
scan-enable-timing-bad: $(FINAL)/qarb.odb
	@mkdir -p $(BUILD)/bad
	ODB_FILE=$(FINAL)/qarb.odb BAD_ODB=$(BUILD)/bad/scan_enable.odb \
		$(call run_layout,tests/cases/bad_scan_enable.tcl,$(BUILD)/bad/scan_enable_case.log)
	@grep -h "^bad_scan_enable:" $(BUILD)/bad/scan_enable_case.log
	@for corner in slow fast; do \
		if CORNER=$$corner ODB_FILE=$(BUILD)/bad/scan_enable.odb SPEF_FILE=$(FINAL)/qarb.spef \
			$(call layout_command,scripts/scan_enable_timing.tcl,$(BUILD)/bad/scan_enable_$$corner.log); then \
			echo "scan-enable-timing-bad: the $$corner corner passed SE pins off the tree"; exit 1; \
		fi; \
		grep "^scan_enable_timing: FAIL" $(BUILD)/bad/scan_enable_$$corner.log || \
			{ tail -3 $(BUILD)/bad/scan_enable_$$corner.log; echo "scan-enable-timing-bad: the $$corner corner stopped without a verdict"; exit 1; }; \
		for group in "scan flops" "clock gates"; do \
			grep -q "^scan_enable_timing: fault SE of 1 of [0-9]* $$group not reached" $(BUILD)/bad/scan_enable_$$corner.log || \
				{ echo "scan-enable-timing-bad: the $$corner corner did not fail on the loose $$group pin"; exit 1; }; \
		done; \
	done
	@if STEP=table LOGS="$(BUILD)/bad/scan_enable_slow.log $(BUILD)/bad/scan_enable_fast.log" \
		$(call layout_command,scripts/scan_enable_timing.tcl,$(BUILD)/bad/scan_enable.log); then \
		echo "scan-enable-timing-bad: the table passed SE pins off the tree"; exit 1; \
	fi; \
	grep "^scan_enable_timing: FAIL at the slow and fast corners" $(BUILD)/bad/scan_enable.log || \
		{ tail -3 $(BUILD)/bad/scan_enable.log; echo "scan-enable-timing-bad: the table did not fail on both corners"; exit 1; }
	@if STEP=table LOGS="$(BUILD)/bad/scan_enable_case.log $(BUILD)/bad/scan_enable_fast.log" \
		$(call layout_command,scripts/scan_enable_timing.tcl,$(BUILD)/bad/scan_enable_lines.log); then \
		echo "scan-enable-timing-bad: the table passed a log without result lines"; exit 1; \
	fi; \
	grep "^scan_enable_timing: FAIL" $(BUILD)/bad/scan_enable_lines.log || \
		{ tail -3 $(BUILD)/bad/scan_enable_lines.log; echo "scan-enable-timing-bad: the table stopped without a verdict"; exit 1; }
	@echo "scan-enable-timing-bad: the report failed as it must"

# Rule 7 report on the final database
rule7-report: $(FINAL)/qarb.odb
	@mkdir -p $(BUILD)/reports
	ODB_FILE=$(FINAL)/qarb.odb $(call run_layout,scripts/rule7_report.tcl,$(BUILD)/reports/rule7.log)
	@grep -h "^rule7_report: \(PASS\|FAIL\)" $(BUILD)/reports/rule7.log

# Show that the rule 7 report fails on a bad database
rule7-report-bad: $(FINAL)/qarb.odb
	@mkdir -p $(BUILD)/bad
	ODB_FILE=$(FINAL)/qarb.odb BAD_ODB=$(BUILD)/bad/rule7.odb \
		$(call run_layout,tests/cases/bad_rule7.tcl,$(BUILD)/bad/rule7_case.log)
	@if ODB_FILE=$(BUILD)/bad/rule7.odb $(call layout_command,scripts/rule7_report.tcl,$(BUILD)/bad/rule7_report.log); then \
		echo "rule7-report-bad: the report passed a bad database"; exit 1; \
	else \
		grep "^rule7_report: FAIL" $(BUILD)/bad/rule7_report.log || { echo "rule7-report-bad: the report stopped without a verdict"; exit 1; }; \
		echo "rule7-report-bad: the report failed as it must"; \
	fi

# Hold buffer report
# Counts the hold buffers of the final layout and classifies each by the endpoint that it serves, at the fast corner.
.PHONY: hold-buffers hold-buffers-bad
hold-buffers: $(FINAL)/qarb.odb
	@mkdir -p $(BUILD)/reports
	ODB_FILE=$(FINAL)/qarb.odb SPEF_FILE=$(FINAL)/qarb.spef \
		$(call run_layout,scripts/hold_buffers.tcl,$(BUILD)/reports/hold_buffers.log)
	@sed -n '/^hold_buffers: hold buffers by/,$$p' $(BUILD)/reports/hold_buffers.log

# Show that the hold buffer report fails on buffers that it cannot find or classify
hold-buffers-bad: $(FINAL)/qarb.odb
	@mkdir -p $(BUILD)/bad
	@for case in renamed unclassified; do \
		CASE=$$case ODB_FILE=$(FINAL)/qarb.odb BAD_ODB=$(BUILD)/bad/hold_buffers_$$case.odb \
			$(call run_layout,tests/cases/bad_hold_buffers.tcl,$(BUILD)/bad/hold_buffers_case_$$case.log); \
		grep -h "^bad_hold_buffers:" $(BUILD)/bad/hold_buffers_case_$$case.log; \
		if ODB_FILE=$(BUILD)/bad/hold_buffers_$$case.odb SPEF_FILE=$(FINAL)/qarb.spef \
			$(call layout_command,scripts/hold_buffers.tcl,$(BUILD)/bad/hold_buffers_$$case.log); then \
			echo "hold-buffers-bad: the report passed the $$case case"; exit 1; \
		fi; \
		grep "^hold_buffers: FAIL" $(BUILD)/bad/hold_buffers_$$case.log || \
			{ tail -3 $(BUILD)/bad/hold_buffers_$$case.log; echo "hold-buffers-bad: the report stopped without a verdict"; exit 1; }; \
		echo "hold-buffers-bad: the report failed on the $$case case as it must"; \
	done


# Hold slack step
# Hold slack of every endpoint at the fast corner, on the global-route estimate and on the extracted final layout
# in layout and shift modes. The compare step tabulates how slack moves by endpoint class.
.PHONY: hold-step hold-step-bad
HOLD_STEP_DIR := $(BUILD)/reports/hold_step

define measure_hold_step
	@mkdir -p $(1)
	STEP=estimate ODB_FILE=$(BUILD)/global_route.odb RESULT_DIR=$(1) \
		$(call run_layout,scripts/hold_step.tcl,$(1)/estimate.log)
	STEP=extracted ODB_FILE=$(FINAL)/qarb.odb SPEF_FILE=$(FINAL)/qarb.spef RESULT_DIR=$(1) \
		$(call run_layout,scripts/hold_step.tcl,$(1)/extracted.log)
	STEP=extracted MODE=shift ODB_FILE=$(FINAL)/qarb.odb SPEF_FILE=$(FINAL)/qarb.spef RESULT_DIR=$(1) \
		$(call run_layout,scripts/hold_step.tcl,$(1)/extracted_shift.log)
	@grep -h "^hold_step: wrote" $(1)/estimate.log $(1)/extracted.log $(1)/extracted_shift.log
endef

hold-step: $(BUILD)/global_route.odb $(FINAL)/qarb.odb
	$(call measure_hold_step,$(HOLD_STEP_DIR))
	@STEP=compare RESULT_DIR=$(HOLD_STEP_DIR) $(call layout_command,scripts/hold_step.tcl,$(HOLD_STEP_DIR)/compare.log); \
	status=$$?; \
	grep -h "^hold_step:" $(HOLD_STEP_DIR)/compare.log | grep -v "^hold_step: read " || tail -3 $(HOLD_STEP_DIR)/compare.log; \
	exit $$status

# Show that the comparison fails on a dropped class, renamed endpoints, a short line and an empty table
hold-step-bad: $(BUILD)/global_route.odb $(FINAL)/qarb.odb
	$(call measure_hold_step,$(BUILD)/bad/hold_step)
	@STEP=compare RESULT_DIR=$(BUILD)/bad/hold_step \
		$(call layout_command,scripts/hold_step.tcl,$(BUILD)/bad/hold_step/compare.log) || \
		{ tail -3 $(BUILD)/bad/hold_step/compare.log; echo "hold-step-bad: compare failed on the good tables"; exit 1; }
	@for case in dropped renamed unparsed empty; do \
		$${PYTHON_EXE:-python3} tests/cases/bad_hold_step.py $$case $(BUILD)/bad/hold_step $(BUILD)/bad/hold_step_$$case || exit 1; \
		if STEP=compare RESULT_DIR=$(BUILD)/bad/hold_step_$$case \
			$(call layout_command,scripts/hold_step.tcl,$(BUILD)/bad/hold_step_$$case/compare.log); then \
			echo "hold-step-bad: compare passed the $$case case"; exit 1; \
		fi; \
		grep "^hold_step: FAIL" $(BUILD)/bad/hold_step_$$case/compare.log || \
			{ tail -3 $(BUILD)/bad/hold_step_$$case/compare.log; echo "hold-step-bad: compare stopped without a verdict"; exit 1; }; \
		echo "hold-step-bad: compare failed on the $$case case as it must"; \
	done

# Reserved tracks and pins of the LEF abstract
# The committed abstract is checked against the final database unless ABSTRACT names another.
.PHONY: lef-tracks lef-tracks-bad
ABSTRACT ?= views/$(LEVEL).lef

lef-tracks: $(FINAL)/qarb.odb
	@mkdir -p $(BUILD)/reports
	LEF_FILE=$(ABSTRACT) ODB_FILE=$(FINAL)/qarb.odb $(call run_layout,scripts/lef_tracks.tcl,$(BUILD)/reports/lef_tracks.log)
	@grep -h "^lef_tracks:" $(BUILD)/reports/lef_tracks.log | grep -v "^lef_tracks: read "

# Show that the abstract check fails on an obstruction over a reserved track
lef-tracks-bad: $(FINAL)/qarb.odb
	@mkdir -p $(BUILD)/bad
	LEF_FILE=$(ABSTRACT) ODB_FILE=$(FINAL)/qarb.odb BAD_LEF=$(BUILD)/bad/$(LEVEL).lef \
		$(call run_layout,tests/cases/bad_lef_tracks.tcl,$(BUILD)/bad/lef_tracks_case.log)
	@grep -h "^bad_lef_tracks:" $(BUILD)/bad/lef_tracks_case.log
	@if LEF_FILE=$(BUILD)/bad/$(LEVEL).lef ODB_FILE=$(FINAL)/qarb.odb \
		$(call layout_command,scripts/lef_tracks.tcl,$(BUILD)/bad/lef_tracks.log); then \
		echo "lef-tracks-bad: the check passed a bad abstract"; exit 1; \
	else \
		grep "^lef_tracks: FAIL" $(BUILD)/bad/lef_tracks.log || { echo "lef-tracks-bad: the check stopped without a verdict"; exit 1; }; \
		echo "lef-tracks-bad: the check failed as it must"; \
	fi

# Both levels' views in one session
# The committed abstracts and slow timing models of every level are read together, and each level's name must
# give one macro and one Liberty cell.
.PHONY: view-names view-names-bad
LEVELS := qarb qarb16

view-names:
	@mkdir -p build/reports
	LEVELS="$(LEVELS)" VIEW_DIR=views openroad -no_splash -exit scripts/view_names.tcl > build/reports/view_names.log 2>&1 || \
		{ grep "^view_names:" build/reports/view_names.log || tail -3 build/reports/view_names.log; exit 1; }
	@grep "^view_names:" build/reports/view_names.log

# Show that the check fails when the derivative's abstract keeps the name qarb
view-names-bad:
	@mkdir -p build/bad
	tests/cases/same_name_views.sh views build/bad/view_names
	@if LEVELS="$(LEVELS)" VIEW_DIR=build/bad/view_names openroad -no_splash -exit scripts/view_names.tcl \
		> build/bad/view_names.log 2>&1; then \
		echo "view-names-bad: the check passed two macros of one name"; exit 1; \
	fi; \
	grep "^view_names: FAIL" build/bad/view_names.log || { tail -3 build/bad/view_names.log; echo "view-names-bad: the check stopped without a verdict"; exit 1; }; \
	echo "view-names-bad: the check failed as it must"

# Liberty model check
# Each corner's model is held against the routed block's own timing, with one corner loaded in each session.
# It reads the views that make views left and never rebuilds them, so that the check cannot replace what it judges.
.PHONY: model-check model-check-bad
MODEL_VIEWS ?= $(BUILD)/views
MODEL_CHECK_DIR ?= $(BUILD)/model_check

model-check:
	@mkdir -p $(MODEL_CHECK_DIR)
	@failed=""; \
	for corner in slow fast; do \
		for mode in func shift; do \
			echo "model-check: timing the block in $$mode mode at the $$corner corner"; \
			STEP=block CORNER=$$corner MODE=$$mode RESULT_DIR=$(MODEL_CHECK_DIR) FINAL_DIR=$(FINAL) \
				$(call run_layout,scripts/model_check.tcl,$(MODEL_CHECK_DIR)/block_$${corner}_$$mode.log); \
		done; \
		echo "model-check: timing $(MODEL_VIEWS)/$(LEVEL)_$$corner.lib"; \
		STEP=model CORNER=$$corner MODEL_LIB=$(MODEL_VIEWS)/$(LEVEL)_$$corner.lib RESULT_DIR=$(MODEL_CHECK_DIR) \
			$(call layout_command,scripts/model_check.tcl,$(MODEL_CHECK_DIR)/model_$$corner.log) || \
			{ failed="$$failed $$corner"; tail -3 $(MODEL_CHECK_DIR)/model_$$corner.log; }; \
		grep -h "^model_check: " $(MODEL_CHECK_DIR)/model_$$corner.log | grep -v "^model_check: timed"; \
	done; \
	if [ -n "$$failed" ]; then echo "model-check: FAIL at$$failed"; exit 1; fi; \
	echo "model-check: PASS at both corners"

# Show that the model check fails on one shifted arc
model-check-bad:
	@mkdir -p $(MODEL_CHECK_DIR)/bad
	MODEL_LIB=$(MODEL_VIEWS)/$(LEVEL)_slow.lib BAD_LIB=$(MODEL_CHECK_DIR)/bad/$(LEVEL)_slow.lib \
		$(call run_layout,tests/cases/bad_model.tcl,$(MODEL_CHECK_DIR)/bad/case.log)
	@grep -h "^bad_model:" $(MODEL_CHECK_DIR)/bad/case.log
	@for mode in func shift; do \
		STEP=block CORNER=slow MODE=$$mode RESULT_DIR=$(MODEL_CHECK_DIR)/bad FINAL_DIR=$(FINAL) \
			$(call run_layout,scripts/model_check.tcl,$(MODEL_CHECK_DIR)/bad/block_slow_$$mode.log); \
	done
	@if STEP=model CORNER=slow MODEL_LIB=$(MODEL_CHECK_DIR)/bad/$(LEVEL)_slow.lib RESULT_DIR=$(MODEL_CHECK_DIR)/bad \
		$(call layout_command,scripts/model_check.tcl,$(MODEL_CHECK_DIR)/bad/model_slow.log); then \
		echo "model-check-bad: the check passed a shifted arc"; exit 1; \
	fi; \
	grep "^model_check: FAIL slow" $(MODEL_CHECK_DIR)/bad/model_slow.log; \
	grep -q "^model_check: FAIL slow cmd_valid fabric_clk setup rise" $(MODEL_CHECK_DIR)/bad/model_slow.log || \
		{ tail -3 $(MODEL_CHECK_DIR)/bad/model_slow.log; echo "model-check-bad: the check did not fail on the shifted arc"; exit 1; }; \
	echo "model-check-bad: the check failed on the shifted arc as it must"

# Proof that the header capture mutant of decode changes no output
# Both copies of decode are made at run time, the mutant by a patch, and the proof takes three to five minutes.
# Only a proof that ends in PASS counts, so a time-out or an error fails the target. The captured registers of the
# two copies differ in states that are never read, so the proof compares outputs only, by PDR.
MUTANT_DIR = $(CHECK_DIR)/mutants
prove_decode = rm -rf $(2) && mkdir -p $(2) && cp rtl/qarb_decode.sv $(2)/qarb_decode.sv && \
	cp rtl/qarb_decode.sv $(2)/qarb_decode_mutant.sv && patch -s -d $(2) qarb_decode_mutant.sv < $(1) && \
	cp tests/mutants/decode_miter.sv tests/mutants/decode_mutant.sby $(2)/ && \
	( cd $(2) && timeout 1500 sby -f decode_mutant.sby > sby.log 2>&1 )

.PHONY: decode-mutant-proof decode-mutant-proof-bad
decode-mutant-proof:
	@echo "decode-mutant-proof: proving the header capture mutant of decode equal to the RTL"
	@if $(call prove_decode,tests/mutants/header_capture.patch,$(MUTANT_DIR)/header_capture) && \
		grep -q "DONE (PASS" $(MUTANT_DIR)/header_capture/sby.log; then \
		grep "summary: Elapsed clock time" $(MUTANT_DIR)/header_capture/sby.log; \
		echo "decode-mutant-proof: PASS, no output of decode differs"; \
	else \
		tail -8 $(MUTANT_DIR)/header_capture/sby.log; echo "decode-mutant-proof: FAIL no proof"; exit 1; \
	fi

# Show that the proof fails on a decode that captures in every cycle
decode-mutant-proof-bad:
	@echo "decode-mutant-proof-bad: proving a decode that captures in every cycle"
	@if $(call prove_decode,tests/cases/decode_capture_every_cycle.patch,$(MUTANT_DIR)/every_cycle); then \
		echo "decode-mutant-proof-bad: the proof passed a bad decode"; exit 1; \
	else \
		grep "failed assertion" $(MUTANT_DIR)/every_cycle/sby.log; \
		grep -q "DONE (FAIL" $(MUTANT_DIR)/every_cycle/sby.log || \
			{ tail -8 $(MUTANT_DIR)/every_cycle/sby.log; echo "decode-mutant-proof-bad: the proof stopped for another reason"; exit 1; }; \
		echo "decode-mutant-proof-bad: the proof failed as it must"; \
	fi

# Testbench on a patched copy of the RTL: patch, folder, run
# The copy, its file list and the build stay in the case's folder. The run's log is folder/run.log.
bench_on_patch = rm -rf $(2) && mkdir -p $(2)/rtl && cp $(RTL_FILES) $(2)/rtl/ && patch -s -d $(2)/rtl -p1 < $(1) && \
	sed 's\#^rtl/\#$(2)/rtl/\#' tb/qarb_tb.f > $(2)/qarb_tb.f && \
	verilator --binary --timing -Wno-fatal -j $(CHECK_THREADS) -f $(2)/qarb_tb.f --top qarb_tb \
		+define+QARB_NUM_QUEUES=$(NUM_QUEUES) -Mdir $(2)/obj -o qarb_sim > $(2)/build.log 2>&1 && \
	{ timeout 300 $(2)/obj/qarb_sim +test=$(3) +period_ns=0.909 > $(2)/$(3).log 2>&1; true; }

# Bad case verdict: folder, run, check name, expected message
# The case passes only when the run ends by itself with BENCH FAIL, the named check fails and the message is printed.
bench_must_fail = if grep -q "^BENCH PASS" $(1)/$(2).log; then \
		echo "$@: the bench passed a bad design"; exit 1; \
	fi; \
	grep -F "CHECK $(3): FAIL" $(1)/$(2).log; grep -F -m 1 "$(4)" $(1)/$(2).log; \
	if ! grep -q "^BENCH FAIL" $(1)/$(2).log || grep -q "^ERROR watchdog" $(1)/$(2).log || \
		! grep -q -F "CHECK $(3): FAIL" $(1)/$(2).log || ! grep -q -F "$(4)" $(1)/$(2).log; then \
		tail -5 $(1)/$(2).log; echo "$@: the bench stopped for another reason"; exit 1; \
	fi

# Show that the full-ring case fails on a queue that sends a packet that no doorbell covers, and on one that sends it
# late after the doorbell that covers it
BENCH_CASE_DIR = $(CHECK_DIR)/bench_cases
FULL_RING_CHECK = DR-3 a full ring holds the stream until the owner's boundary packet leaves
.PHONY: bench-wait-bad
bench-wait-bad:
	@echo "bench-wait-bad: errors run on a queue 3 that takes a packet as eligible without its doorbell"
	@$(call bench_on_patch,tests/cases/send_uncovered_packet.patch,$(BENCH_CASE_DIR)/uncovered,errors) || \
		{ tail -5 $(BENCH_CASE_DIR)/uncovered/build.log; echo "bench-wait-bad: the bench did not build"; exit 1; }
	@$(call bench_must_fail,$(BENCH_CASE_DIR)/uncovered,errors,$(FULL_RING_CHECK),queue 3 sent its boundary packet while no doorbell covered it)
	@echo "bench-wait-bad: errors run on a queue 3 that takes every doorbell 64 core cycles late"
	@$(call bench_on_patch,tests/cases/delay_covering_doorbell.patch,$(BENCH_CASE_DIR)/late_doorbell,errors) || \
		{ tail -5 $(BENCH_CASE_DIR)/late_doorbell/build.log; echo "bench-wait-bad: the bench did not build"; exit 1; }
	@$(call bench_must_fail,$(BENCH_CASE_DIR)/late_doorbell,errors,$(FULL_RING_CHECK),queue 3 did not send its boundary packet within 35 core cycles of the doorbell that covers it)
	@echo "bench-wait-bad: the check failed on both bad designs as it must"

# Show that the clock gate check fails on a queue without a gate and on a gate that stays open, and that it names a
# gate elsewhere without counting it as a queue gate
GATE_CHECK = every clock gate passes no edge while its enable is low and is closed for 1000 core cycles
QUEUE_GATE_CHECK = exactly one clock gate under each of g_queue[0] to g_queue[$$(($(NUM_QUEUES) - 1))]
.PHONY: clock-gate-check-bad
clock-gate-check-bad:
	@echo "clock-gate-check-bad: core_reset run with queue 3 clocked straight from the core clock"
	@$(call bench_on_patch,tests/cases/ungated_queue.patch,$(BENCH_CASE_DIR)/ungated,core_reset) || \
		{ tail -5 $(BENCH_CASE_DIR)/ungated/build.log; echo "clock-gate-check-bad: the bench did not build"; exit 1; }
	@$(call bench_must_fail,$(BENCH_CASE_DIR)/ungated,core_reset,$(QUEUE_GATE_CHECK),no clock gate under g_queue[3])
	@echo "clock-gate-check-bad: core_reset run with the test enable of queue 4's gate stuck at 1"
	@$(call bench_on_patch,tests/cases/open_queue_gate.patch,$(BENCH_CASE_DIR)/open_gate,core_reset) || \
		{ tail -5 $(BENCH_CASE_DIR)/open_gate/build.log; echo "clock-gate-check-bad: the bench did not build"; exit 1; }
	@$(call bench_must_fail,$(BENCH_CASE_DIR)/open_gate,core_reset,$(GATE_CHECK),g_queue[4].u_queue.u_clock_gate.u_cell passed)
	@echo "clock-gate-check-bad: core_reset run with a spare gate beside the status unit, which must pass"
	@$(call bench_on_patch,tests/cases/spare_clock_gate.patch,$(BENCH_CASE_DIR)/spare_gate,core_reset) || \
		{ tail -5 $(BENCH_CASE_DIR)/spare_gate/build.log; echo "clock-gate-check-bad: the bench did not build"; exit 1; }
	@grep -F "u_spare_gate.u_cell is not a queue gate" $(BENCH_CASE_DIR)/spare_gate/core_reset.log && \
		grep -F "$(NUM_QUEUES) clock gates under the queues and 1 elsewhere" $(BENCH_CASE_DIR)/spare_gate/core_reset.log && \
		grep -q "^BENCH PASS" $(BENCH_CASE_DIR)/spare_gate/core_reset.log || \
		{ tail -5 $(BENCH_CASE_DIR)/spare_gate/core_reset.log; echo "clock-gate-check-bad: the spare gate was not named apart"; exit 1; }
	@echo "clock-gate-check-bad: the check failed on both bad designs and named the spare gate as it must"

# Proof that the head kind mutant of queue 11 changes no output at 16 queues
# The head kind leaves a queue only for the scheduler, so the proof compares one queue and the scheduler against a
# copy with the mutated queue, with the other queues' head fields free. The clock gate takes a latch model there,
# and both state banks return one free word in each step. Only a proof that ends in PASS counts.
prove_head_kind = rm -rf $(2) && mkdir -p $(2) && \
	cp rtl/qarb_queue.sv rtl/qarb_scheduler.sv rtl/qarb_port_arbiter.sv rtl/qarb_state_bank.sv rtl/qarb_clock_gate.sv $(2)/ && \
	cp rtl/qarb_queue.sv $(2)/qarb_queue_mutant.sv && patch -s -d $(2) qarb_queue_mutant.sv < $(1) && \
	cp tests/mutants/head_kind_miter.sv tests/mutants/clock_gate_proof_model.sv tests/mutants/state_bank_proof_model.sv \
		tests/mutants/head_kind.sby $(2)/ && \
	( cd $(2) && timeout 1500 sby -f head_kind.sby > sby.log 2>&1 )

.PHONY: head-kind-mutant-proof head-kind-mutant-proof-bad
head-kind-mutant-proof:
	@echo "head-kind-mutant-proof: proving the head kind mutant of queue 11 equal to the RTL"
	@if $(call prove_head_kind,tests/mutants/head_kind.patch,$(MUTANT_DIR)/head_kind) && \
		grep -q "DONE (PASS" $(MUTANT_DIR)/head_kind/sby.log; then \
		grep "summary: Elapsed clock time" $(MUTANT_DIR)/head_kind/sby.log; \
		echo "head-kind-mutant-proof: PASS, no output of the queue but its head kind, and none of the scheduler, differs"; \
	else \
		tail -8 $(MUTANT_DIR)/head_kind/sby.log; echo "head-kind-mutant-proof: FAIL no proof"; exit 1; \
	fi

# Show that the proof fails on a queue that takes the abort word's head kind as a context load
head-kind-mutant-proof-bad:
	@echo "head-kind-mutant-proof-bad: proving a queue that gives the abort word the head kind of a load"
	@if $(call prove_head_kind,tests/cases/head_kind_as_load.patch,$(MUTANT_DIR)/head_kind_as_load); then \
		echo "head-kind-mutant-proof-bad: the proof passed a bad queue"; exit 1; \
	else \
		grep "failed assertion" $(MUTANT_DIR)/head_kind_as_load/sby.log; \
		grep -q "DONE (FAIL" $(MUTANT_DIR)/head_kind_as_load/sby.log || \
			{ tail -8 $(MUTANT_DIR)/head_kind_as_load/sby.log; echo "head-kind-mutant-proof-bad: the proof stopped for another reason"; exit 1; }; \
		echo "head-kind-mutant-proof-bad: the proof failed as it must"; \
	fi

# Workload power by part
# The run folder is the one that make signoff-run writes unless POWER_RUN names another.
.PHONY: power-breakdown power-breakdown-bad
POWER_RUN ?= build/signoff/$(LEVEL)

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN) --limits signoff/$(LEVEL).limits.toml

# Show that the breakdown fails on a broken row, an unknown instance and a missing table
power-breakdown-bad:
	@mkdir -p $(BUILD)/bad
	@for case in unparsable unknown missing; do \
		python3 tests/cases/bad_power_breakdown.py $(POWER_RUN)/power/instances.tsv $(BUILD)/bad/power_$$case.tsv \
			--case $$case || exit 1; \
		if python3 scripts/power_breakdown.py $(POWER_RUN) --table $(BUILD)/bad/power_$$case.tsv \
			> $(BUILD)/bad/power_breakdown_$$case.log 2>&1; then \
			echo "power-breakdown-bad: the breakdown passed the $$case case"; exit 1; \
		fi; \
		grep "^power_breakdown: FAIL" $(BUILD)/bad/power_breakdown_$$case.log || \
			{ tail -3 $(BUILD)/bad/power_breakdown_$$case.log; echo "power-breakdown-bad: the breakdown stopped without a verdict"; exit 1; }; \
		echo "power-breakdown-bad: the breakdown failed on the $$case case as it must"; \
	done

# Routed picture
routed-picture: $(BUILD)/routed.png
$(BUILD)/routed.png: $(FINAL)/qarb.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/routed_picture.log 2>&1

# Small picture for the README, cells coloured by unit
# It is committed, so it is remade only on request.
DOC_PICTURE := $(if $(filter qarb16,$(LEVEL)),doc/layout_qarb16.png,doc/layout.png)
doc-picture: $(FINAL)/qarb.def scripts/unit_picture.py
	DEF_FILE=$< IMAGE_FILE=$(DOC_PICTURE) $${PYTHON_EXE:-python3} scripts/unit_picture.py > $(BUILD)/doc_picture.log 2>&1 \
	    || { tail -5 $(BUILD)/doc_picture.log; exit 1; }
	@grep "^unit_picture: \(group\|grey\|wrote\)" $(BUILD)/doc_picture.log

# Flow in CI
# The flow runs at full size through detailed routing, which fails on any router violation, and through the routed
# repair, and then the final layout's slack is held against signoff/pending. The routed database before the repair
# may still miss hold by a few picoseconds, which the repair mends.
ci-flow: $(FINAL)/qarb.odb
	@mkdir -p $(BUILD)/reports
	ODB_FILE=$(FINAL)/qarb.odb $(call run_layout,scripts/routed_slack.tcl,$(BUILD)/reports/routed_slack.log)
	@grep -h "^routed_slack:" $(BUILD)/reports/routed_slack.log

# Sign-off
# Builds the layout and its views, then runs the project's own checks and the whole sign-off. Every check runs
# even when an earlier one fails, so that one run shows every failure, and the target fails if any did.
SIGNOFF_CHECKS := utilization slvt-share check-floorplan clock-tree-report rule7-report lef-tracks model-check equivalence \
	scan-shift four-state decode-mutant-proof head-kind-mutant-proof scan-enable-timing hold-buffers hold-step \
	constraints-check-bad bench-wait-bad clock-gate-check-bad signoff-run

# Sign off every level
# Both levels are built and checked side by side, each with its own log in build/, and the views of both levels are
# then read side by side. The queue count that this make exports is taken out of each level's environment, so that
# every level reads its own from its design description.
.PHONY: signoff-level
signoff:
	@mkdir -p build
	@for level in $(LEVELS); do \
		( env -u NUM_QUEUES $(MAKE) --no-print-directory LEVEL=$$level signoff-level > build/signoff-$$level.log 2>&1; \
		  echo $$? > build/signoff-$$level.status ) & \
	done; \
	wait; \
	failed=""; \
	for name in $(LEVELS); do \
		echo "signoff: $$name:"; grep -h "^signoff: \|SIGNOFF " build/signoff-$$name.log | tail -4; \
		[ "$$(cat build/signoff-$$name.status 2>/dev/null)" = 0 ] || failed="$$failed $$name"; \
	done; \
	$(MAKE) --no-print-directory view-names || failed="$$failed view-names"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS, every level and check passed"

signoff-level: final views
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
		echo "signoff: $(LEVEL): running $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: $(LEVEL): FAIL in$$failed"; exit 1; fi; \
	echo "signoff: $(LEVEL): PASS, every check passed"

# Whole sign-off run of one level
# A release run adds SIGNOFF_FLAGS=--release, which fails on any open item. The 16-queue level runs with four
# jobs, which kept its whole run within the machine's memory.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(if $(filter qarb16,$(LEVEL)),4,$(THREADS))
# Whole runs of the two levels take turns through a lock, because two at once crowd the machine's memory.
signoff-run: final views
	@mkdir -p build
	flock build/signoff.lock signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(LEVEL)

clean:
	rm -rf $(BUILD)

FORCE:
include tools/checks.mk
