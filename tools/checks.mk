# Project checks

SIMULATOR := poppy
CHECK_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 900
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Last netlist of the flow
# The list runs in flow order, so the latest stage that has written its netlist is the one checked.
FLOW_NETLISTS = $(NETLIST) $(BUILD)/final/qarb.v
CHECK_NETLIST ?= $(lastword $(wildcard $(FLOW_NETLISTS)))
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt

.PHONY: checks equivalence equivalence-bad four-state four-state-bad scan-shift scan-shift-bad
checks: equivalence four-state scan-shift

# Cell models
# The kit models only its RVT cells, so the copies take the LVT and SLVT names, and empty.v gives the physical
# cells. Every flop output gets 20 ps, so that a flop behind a clock gate never samples its neighbour's new value
# in a zero-delay run.
KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
	$(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
CELL_MODELS := $(CHECK_DIR)/cells/cells_L.v $(CHECK_DIR)/cells/cells_SL.v
MACRO_MODELS := tb/macros/fakeregfile_128x64.sv tb/macros/fakeram_256x128.sv

$(CELL_MODELS) &: tools/checks.mk
	@test -n "$(KIT_MODELS)" || { echo "checks: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(CHECK_DIR)/cells
	cat $(KIT_MODELS) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
		-e 's/^\tbuf (\(QN\?\), int_fwire_\(IQN\?\));/\tbuf #0.02 (\1, int_fwire_\2);/' > $(CHECK_DIR)/cells/cells_L.v
	cat $(KIT_MODELS) | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' | \
		sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
		-e 's/^\tbuf (\(QN\?\), int_fwire_\(IQN\?\));/\tbuf #0.02 (\1, int_fwire_\2);/' > $(CHECK_DIR)/cells/cells_SL.v
	@test "$$(grep -c 'buf #0.02' $(CHECK_DIR)/cells/cells_L.v)" -gt 0 || { echo "checks: no flop output found in the cell models"; exit 1; }

# Simulate: top, sources
simulate = timeout 600 $(SIMULATOR) sim -nospecify --seed 1 --top $(1) $(2)
need_netlist = @test -s "$(CHECK_NETLIST)" || { echo "$@: FAIL no netlist among $(FLOW_NETLISTS)"; exit 1; }

# Equivalence: netlist, folder
prove = tools/eqcheck/equivalence.sh $(1) $(2) $(NUM_QUEUES) $(CHECK_THREADS) $(EQUIVALENCE_BUDGET)

# Equivalence with the RTL
equivalence: $(NETLIST)
	$(need_netlist)
	$(call prove,$(CHECK_NETLIST),$(CHECK_DIR)/equivalence)

# Show that equivalence fails on a netlist with one output inverted
equivalence-bad: $(NETLIST)
	$(need_netlist)
	@mkdir -p $(CHECK_DIR)/cases
	python3 tests/cases/invert_output.py $(CHECK_NETLIST) $(CHECK_DIR)/cases/inverted.v --port cmd_ready
	@if $(call prove,$(CHECK_DIR)/cases/inverted.v,$(CHECK_DIR)/cases/equivalence) > $(CHECK_DIR)/cases/equivalence.log 2>&1; then \
		cat $(CHECK_DIR)/cases/equivalence.log; echo "equivalence-bad: the check passed a bad netlist"; exit 1; \
	else \
		grep "^equivalence:" $(CHECK_DIR)/cases/equivalence.log; \
		grep -q "^equivalence: FAIL not equivalent" $(CHECK_DIR)/cases/equivalence.log || \
			{ echo "equivalence-bad: the check stopped for another reason"; exit 1; }; \
		echo "equivalence-bad: the check failed as it must"; \
	fi

# Four-state runs of the RTL and the netlist
four-state: $(NETLIST) $(CELL_MODELS)
	$(need_netlist)
	@mkdir -p $(CHECK_DIR)/four_state
	@echo "four-state: RTL at NUM_QUEUES=$(NUM_QUEUES)"
	@scripts/expect_pass.sh four_state $(CHECK_DIR)/four_state/rtl.log $(call simulate,four_state_tb, \
		+define+QARB_NUM_QUEUES=$(NUM_QUEUES) tests/four_state_tb.sv $(DESIGN_FILES) $(MACRO_MODELS) $(CELL_MODELS))
	@echo "four-state: netlist $(CHECK_NETLIST)"
	@scripts/expect_pass.sh four_state $(CHECK_DIR)/four_state/netlist.log $(call simulate,four_state_tb, \
		tests/four_state_tb.sv $(CHECK_NETLIST) $(MACRO_MODELS) $(CELL_MODELS))

# Show that the four-state run fails on RTL whose output valid has no reset
four-state-bad: $(CELL_MODELS)
	@rm -rf $(CHECK_DIR)/cases/rtl
	@mkdir -p $(CHECK_DIR)/cases/rtl
	cp $(DESIGN_FILES) $(CHECK_DIR)/cases/rtl/
	patch -d $(CHECK_DIR)/cases/rtl -p1 < tests/cases/unreset_output_valid.patch
	@if scripts/expect_pass.sh four_state $(CHECK_DIR)/cases/four_state.log $(call simulate,four_state_tb, \
		+define+QARB_NUM_QUEUES=$(NUM_QUEUES) tests/four_state_tb.sv \
		$(addprefix $(CHECK_DIR)/cases/rtl/,$(notdir $(DESIGN_FILES))) $(MACRO_MODELS) $(CELL_MODELS)); then \
		echo "four-state-bad: the check passed a bad design"; exit 1; \
	else \
		grep -q "four_state: FAIL" $(CHECK_DIR)/cases/four_state.log || \
			{ echo "four-state-bad: the check stopped for another reason"; exit 1; }; \
		echo "four-state-bad: the check failed as it must"; \
	fi

# Scan shift through every chain
scan-shift: $(CELL_MODELS)
	$(need_netlist)
	@mkdir -p $(CHECK_DIR)/scan_shift
	python3 scripts/scan_chains.py $(CHECK_NETLIST) $(SCAN_CHAINS) $(CHECK_DIR)/scan_shift/scan_chains.svh
	@scripts/expect_pass.sh scan_shift $(CHECK_DIR)/scan_shift/shift.log $(call simulate,scan_shift_tb, \
		+incdir+$(CHECK_DIR)/scan_shift tests/scan_shift_tb.sv $(CHECK_NETLIST) $(MACRO_MODELS) $(CELL_MODELS))

# Show that the scan shift fails on a chain whose output is inverted
scan-shift-bad: $(CELL_MODELS)
	$(need_netlist)
	@mkdir -p $(CHECK_DIR)/cases/scan_shift
	python3 tests/cases/invert_output.py $(CHECK_NETLIST) $(CHECK_DIR)/cases/scan_shift/inverted.v --port 'scan_out[7]'
	python3 scripts/scan_chains.py $(CHECK_DIR)/cases/scan_shift/inverted.v $(SCAN_CHAINS) $(CHECK_DIR)/cases/scan_shift/scan_chains.svh
	@if scripts/expect_pass.sh scan_shift $(CHECK_DIR)/cases/scan_shift/shift.log $(call simulate,scan_shift_tb, \
		+incdir+$(CHECK_DIR)/cases/scan_shift tests/scan_shift_tb.sv $(CHECK_DIR)/cases/scan_shift/inverted.v $(MACRO_MODELS) $(CELL_MODELS)); then \
		echo "scan-shift-bad: the check passed a bad chain"; exit 1; \
	else \
		grep -q "scan_shift: FAIL" $(CHECK_DIR)/cases/scan_shift/shift.log || \
			{ echo "scan-shift-bad: the check stopped for another reason"; exit 1; }; \
		echo "scan-shift-bad: the check failed as it must"; \
	fi
