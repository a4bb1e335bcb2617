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

# Start of the ECO
# The ECO starts from the frozen level's final database, netlist and parasitics, which make builds with the frozen
# flow unchanged.
ECO_START := $(FINAL)/qarb.odb
ECO_START_NETLIST := $(FINAL)/qarb.v
ECO_START_SPEF := $(FINAL)/qarb.spef
ECO_LIBERTY = $(wildcard $(foreach kind,AO INVBUF OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_*LVT_SS_nldm_2*.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ECO_COMMON := flow/corner_views.tcl flow/checks.tcl flow/padding.tcl $(SDC_FILES)

.PHONY: eco1-match eco1-edit eco1-edit-equivalence

# Reused nets
# Random simulation of the start netlist finds the nets that the edit reuses: the take of each port and the keep term
# of each request bit.
eco1-match: $(ECO_BUILD)/match.tcl
$(ECO_BUILD)/stamps/match: $(ECO_START_NETLIST) FORCE
	$(call stamp,$(ECO_START_NETLIST) flow/eco1_match.py,NUM_QUEUES=$(NUM_QUEUES))
$(ECO_BUILD)/match.tcl: $(ECO_BUILD)/stamps/match
	@test -n "$(filter %SLVT_SS_nldm_211120.lib.gz,$(ECO_LIBERTY))" || { echo "eco1-match: no Liberty views in $(PLATFORM_DIR)"; exit 1; }
	python3 flow/eco1_match.py $(ECO_START_NETLIST) $@ --queues $(NUM_QUEUES) --liberty $(ECO_LIBERTY) \
		> $(ECO_BUILD)/match.log 2>&1 || { tail -5 $(ECO_BUILD)/match.log; exit 1; }
	@grep "^eco1_match:" $(ECO_BUILD)/match.log

# Netlist edit
eco1-edit: $(ECO_BUILD)/edited.odb
$(ECO_BUILD)/stamps/edit: $(ECO_START) $(ECO_BUILD)/match.tcl FORCE
	$(call stamp,$(ECO_START) $(ECO_START_SPEF) $(ECO_BUILD)/match.tcl flow/eco1_edit.tcl $(ECO_COMMON),NUM_QUEUES=$(NUM_QUEUES))
$(ECO_BUILD)/edited.odb $(ECO_BUILD)/edited.v &: $(ECO_BUILD)/stamps/edit
	@echo "eco1-edit: $(ECO_NAME) starts from $(ECO_START)"
	START_ODB=$(ECO_START) START_SPEF=$(ECO_START_SPEF) MATCH_PLAN=$(ECO_BUILD)/match.tcl OUT_DIR=$(ECO_BUILD) \
		$(call run_layout,flow/eco1_edit.tcl,$(ECO_BUILD)/edit.log)
	@grep -h "^eco1_edit:" $(ECO_BUILD)/edit.log

# Prove the edit before placement
eco1-edit-equivalence: $(ECO_BUILD)/edited.v $(ECO_RTL_FILES)
	DESIGN=$(ECO_DESIGN) $(call prove,$(ECO_BUILD)/edited.v,$(ECO_BUILD)/checks/edit_equivalence)

.PHONY: eco1-place eco1-route eco1-final

# Placement beside the loads
# Every start cell is locked, so only the new cells move.
eco1-place: $(ECO_BUILD)/placed.odb
$(ECO_BUILD)/stamps/place: $(ECO_BUILD)/edited.odb FORCE
	$(call stamp,$(ECO_BUILD)/edited.odb flow/eco1_place.tcl $(ECO_COMMON))
$(ECO_BUILD)/placed.odb $(ECO_BUILD)/placed.def $(ECO_BUILD)/fill.txt &: $(ECO_BUILD)/stamps/place
	OUT_DIR=$(ECO_BUILD) $(call run_layout,flow/eco1_place.tcl,$(ECO_BUILD)/place.log)
	@grep -h "^eco1_place: \([0-9]\|farthest\|no start\)" $(ECO_BUILD)/place.log

# Route with every other net held
# The new and changed nets are routed in a scratch session in which every other net is special wiring, and their
# wiring is then put into the placed DEF, whose other lines stay as they were.
eco1-route: $(ECO_BUILD)/routed.def
$(ECO_BUILD)/stamps/route: $(ECO_BUILD)/placed.def FORCE
	$(call stamp,$(ECO_BUILD)/placed.def $(ECO_BUILD)/eco1_nets.txt flow/eco1_route.tcl flow/eco1_splice.py flow/layout_views.tcl tools/layout_hooks.tcl)
$(ECO_BUILD)/routed.def: $(ECO_BUILD)/stamps/route
	OUT_DIR=$(ECO_BUILD) $(call run_layout,flow/eco1_route.tcl,$(ECO_BUILD)/route.log)
	@grep -h "^eco1_route:" $(ECO_BUILD)/route.log
	python3 flow/eco1_splice.py $(ECO_BUILD)/placed.def $(ECO_BUILD)/held_route.def $(ECO_BUILD)/eco1_nets.txt \
		$(ECO_BUILD)/eco1_parts.txt $@

# Fill, extraction and timing
eco1-final: $(ECO_FINAL)/qarb.gds $(ECO_FINAL)/qarb.def
$(ECO_BUILD)/stamps/final: $(ECO_BUILD)/routed.def FORCE
	$(call stamp,$(ECO_BUILD)/routed.def $(ECO_BUILD)/fill.txt flow/eco1_final.tcl flow/layout_views.tcl $(ECO_COMMON))
$(ECO_FINAL)/qarb.odb $(ECO_FINAL)/qarb.def $(ECO_FINAL)/qarb.v $(ECO_FINAL)/qarb.spef &: $(ECO_BUILD)/stamps/final
	@mkdir -p $(ECO_FINAL)
	OUT_DIR=$(ECO_BUILD) FINAL_DIR=$(ECO_FINAL) $(call run_layout,flow/eco1_final.tcl,$(ECO_BUILD)/final.log)
	@grep -h "^timing:\|^eco1_final:" $(ECO_BUILD)/final.log

# Merge the GDS
$(ECO_BUILD)/stamps/gds: $(ECO_FINAL)/qarb.def FORCE
	$(call stamp,$(ECO_FINAL)/qarb.def flow/gds_merge.py)
$(ECO_FINAL)/qarb.gds: $(ECO_BUILD)/stamps/gds
	klayout -zz -rd def_file=$(ECO_FINAL)/qarb.def -rd platform=$(PLATFORM_DIR) -rd allow_empty='fake.*' \
		-rd gds_file=$@ -r flow/gds_merge.py > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@grep -h "^gds_merge:" $(ECO_BUILD)/gds.log

.PHONY: eco1-views eco1-checks eco1-register-count eco1-register-count-bad

# Hand-off views of the ECO layout
# They are written as the frozen level's are, from the ECO's final database.
eco1-views: $(ECO_BUILD)/views/done
$(ECO_BUILD)/stamps/views: $(ECO_FINAL)/qarb.odb FORCE
	$(call stamp,$(ECO_FINAL)/qarb.odb flow/views.tcl flow/mode_views.tcl flow/timing_model.tcl flow/name_views.py $(LATE_COMMON),LEVEL=$(LEVEL))
$(ECO_BUILD)/views/done: $(ECO_BUILD)/stamps/views $(ECO_FINAL)/qarb.gds
	@mkdir -p $(ECO_BUILD)/views
	VIEWS_DIR=$(ECO_BUILD)/views FINAL_DIR=$(ECO_FINAL) VIEW_NAME=$(LEVEL) \
		$(call run_layout,flow/views.tcl,$(ECO_BUILD)/views/views.log)
	for mode in func shift; do \
		MODE=$$mode VIEWS_DIR=$(ECO_BUILD)/views FINAL_DIR=$(ECO_FINAL) VIEW_NAME=$(LEVEL) \
			$(call run_layout,flow/mode_views.tcl,$(ECO_BUILD)/views/mode_views_$$mode.log) || exit 1; \
	done
	for corner in slow fast; do \
		CORNER=$$corner VIEWS_DIR=$(ECO_BUILD)/views FINAL_DIR=$(ECO_FINAL) VIEW_NAME=$(LEVEL) \
			$(call run_layout,flow/timing_model.tcl,$(ECO_BUILD)/views/timing_model_$$corner.log) || exit 1; \
	done
	$${PYTHON_EXE:-python3} flow/name_views.py $(ECO_FINAL) $(ECO_BUILD)/views $(LEVEL)
	@ls $(ECO_BUILD)/views
	@touch $@

# Own checks on the ECO layout
# The frozen level's checks run on the ECO's build folder, with its final database, its synthesized netlist and the
# patched RTL. The scan chains are the frozen level's, since the ECO adds no register. Each check runs even when an
# earlier one fails.
ECO_CHECK_FLAGS = BUILD=$(ECO_BUILD) DESIGN_FILES="$(ECO_RTL_FILES)" \
	-o $(ECO_FINAL)/qarb.odb -o $(ECO_FINAL)/qarb.def -o $(ECO_FINAL)/qarb.v -o $(ECO_BUILD)/placed.def -o $(ECO_NETLIST)
ECO_CHECKS := clock-tree-report rule7-report lef-tracks check-floorplan slvt-share scan-shift four-state equivalence
# The floorplan check compares the chains of the layout that it reads with the stitch list of its build folder. The
# ECO's layout carries the chains of the frozen level's final layout, restitched after the clock tree, so that list
# stands as the ECO's stitch list.
ECO_CHAIN_LISTS := $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/stitched_chains.txt
$(ECO_CHAIN_LISTS): $(BUILD)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@
eco1-checks: $(ECO_FINAL)/qarb.odb $(ECO_FINAL)/qarb.def $(ECO_BUILD)/placed.def $(ECO_NETLIST) $(ECO_RTL_FILES) $(ECO_CHAIN_LISTS)
	@failed=""; \
	for check in $(ECO_CHECKS); do \
		echo "eco1-checks: $(ECO_NAME): running $$check"; \
		DESIGN=$(ECO_DESIGN) $(MAKE) --no-print-directory $(ECO_CHECK_FLAGS) $$check || failed="$$failed $$check"; \
	done; \
	echo "eco1-checks: $(ECO_NAME): running instance count"; \
	DEF_FILE=$(ECO_FINAL)/qarb.def $(call layout_command,scripts/instance_count.tcl,$(ECO_BUILD)/reports/instance_count.log) || failed="$$failed instance-count"; \
	grep -h "^instance_count:" $(ECO_BUILD)/reports/instance_count.log; \
	$(MAKE) --no-print-directory eco1-register-count || failed="$$failed register-count"; \
	if [ -n "$$failed" ]; then echo "eco1-checks: $(ECO_NAME): FAIL in$$failed"; exit 1; fi; \
	echo "eco1-checks: $(ECO_NAME): PASS, every check passed"

# Registers of the frozen and ECO netlists
# The ECO adds no register, so both final netlists must hold the same registers under the same names.
eco1-register-count: $(FINAL)/qarb.v $(ECO_FINAL)/qarb.v
	python3 scripts/register_count.py $(FINAL)/qarb.v $(ECO_FINAL)/qarb.v

# Show that the register count fails on a netlist with one register taken out
eco1-register-count-bad: $(FINAL)/qarb.v $(ECO_FINAL)/qarb.v
	@mkdir -p $(ECO_BUILD)/bad
	python3 tests/cases/drop_register.py $(ECO_FINAL)/qarb.v $(ECO_BUILD)/bad/one_register_less.v
	@if python3 scripts/register_count.py $(FINAL)/qarb.v $(ECO_BUILD)/bad/one_register_less.v > $(ECO_BUILD)/bad/register_count.log 2>&1; then \
		cat $(ECO_BUILD)/bad/register_count.log; echo "eco1-register-count-bad: the count passed a netlist with a register less"; exit 1; \
	else \
		grep "^register_count: FAIL" $(ECO_BUILD)/bad/register_count.log || \
			{ cat $(ECO_BUILD)/bad/register_count.log; echo "eco1-register-count-bad: the count stopped without a verdict"; exit 1; }; \
		echo "eco1-register-count-bad: the count failed as it must"; \
	fi

# Committed views of the ECO
# The ECO's abstract is held equal to the frozen level's committed one, since ports, pins, outline and the upper
# layers are kept. Its timing models are committed under the ECO's name.
.PHONY: eco1-committed-views
eco1-committed-views: $(ECO_BUILD)/views/done
	cmp views/$(LEVEL).lef $(ECO_BUILD)/views/$(LEVEL).lef
	cp $(ECO_BUILD)/views/$(LEVEL)_slow.lib views/$(ECO_NAME)_slow.lib
	cp $(ECO_BUILD)/views/$(LEVEL)_fast.lib views/$(ECO_NAME)_fast.lib
	@head -qn 1 views/$(ECO_NAME)_slow.lib views/$(ECO_NAME)_fast.lib

# Sign off the ECO of one level
# The ECO is built from the frozen level's final layout, its own checks and the directed status test run, and then
# the whole sign-off of its configuration. Every check runs even when an earlier one fails.
.PHONY: eco1-signoff-level eco1-signoff-run
ECO_SIGNOFF_CHECKS := eco1-edit-equivalence eco1-checks eco1-synth-equivalence eco1-synth-equivalence-bad \
	eco1-register-count-bad status-merge-test eco1-signoff-run
eco1-signoff-level: $(ECO_FINAL)/qarb.gds $(ECO_BUILD)/views/done
	@failed=""; \
	for check in $(ECO_SIGNOFF_CHECKS); do \
		echo "signoff: $(ECO_NAME): running $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: $(ECO_NAME): FAIL in$$failed"; exit 1; fi; \
	echo "signoff: $(ECO_NAME): PASS, every check passed"

eco1-signoff-run: $(ECO_FINAL)/qarb.gds $(ECO_BUILD)/views/done
	signoff run signoff/$(ECO_NAME).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(ECO_NAME)

# Small picture of the ECO layout for the README
# It is committed, so it is remade only on request.
.PHONY: eco1-doc-picture
eco1-doc-picture: $(ECO_FINAL)/qarb.def scripts/unit_picture.py
	DEF_FILE=$< IMAGE_FILE=doc/layout.png $${PYTHON_EXE:-python3} scripts/unit_picture.py > $(ECO_BUILD)/doc_picture.log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/doc_picture.log; exit 1; }
	@grep "^unit_picture: \(group\|grey\|wrote\)" $(ECO_BUILD)/doc_picture.log

# Prove the ECO netlist against the patched copy's synthesized netlist
# This is the sign-off's own pairing of the final netlist with the synthesized one, proved by the equivalence tool.
# The bad case pairs the frozen level's final netlist, which lacks the fix, with the same synthesized netlist.
.PHONY: eco1-synth-equivalence eco1-synth-equivalence-bad
eco1-synth-equivalence: $(ECO_FINAL)/qarb.v $(ECO_NETLIST) $(ECO_RTL_FILES)
	GOLDEN_NETLIST=$(ECO_NETLIST) DESIGN=$(ECO_DESIGN) $(call prove,$(ECO_FINAL)/qarb.v,$(ECO_BUILD)/checks/synth_equivalence)

eco1-synth-equivalence-bad: $(FINAL)/qarb.v $(ECO_NETLIST) $(ECO_RTL_FILES)
	@mkdir -p $(ECO_BUILD)/bad
	@if GOLDEN_NETLIST=$(ECO_NETLIST) DESIGN=$(ECO_DESIGN) $(call prove,$(FINAL)/qarb.v,$(ECO_BUILD)/bad/synth_equivalence) \
		> $(ECO_BUILD)/bad/synth_equivalence.log 2>&1; then \
		cat $(ECO_BUILD)/bad/synth_equivalence.log; echo "eco1-synth-equivalence-bad: the proof passed the frozen netlist"; exit 1; \
	else \
		grep "^equivalence:" $(ECO_BUILD)/bad/synth_equivalence.log | tail -3; \
		grep -q "^equivalence: FAIL not equivalent" $(ECO_BUILD)/bad/synth_equivalence.log || \
			{ echo "eco1-synth-equivalence-bad: the proof stopped for another reason"; exit 1; }; \
		echo "eco1-synth-equivalence-bad: the proof failed on the frozen netlist as it must"; \
	fi
