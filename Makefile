BUILD_DIR ?= build/tenc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD  := openroad -exit -no_init
PYTHON_EXE ?= python3
export BUILD_DIR RTL_FILES

SETTINGS := flow/config.tcl flow/scripts/open.tcl flow/scripts/spare_check.tcl flow/rc/rc.tcl constraints/tenc.sdc

.PHONY: signoff_pr release
.PHONY: all synth floorplan scan pdn global_place place global_route report picture final_picture flow_checks \
        check_floorplan check_floorplan_bad check_final check_final_bad early bench ci clean cts grt route eco finish signoff

all: report picture

# STAGE INPUTS
# A stage is redone when the content of its inputs changes, not their dates. Each stamp holds the
# checksums of the stage's inputs and is rewritten only when they differ, so a checkout or a touched
# file alone redoes nothing. The upstream database counts as an input like any script.
STAMPS := $(BUILD_DIR)/stamps
.PHONY: FORCE
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(STAMPS)/synth.sum:        flow/scripts/synth.tcl flow/config.tcl $(RTL_FILES)
$(STAMPS)/floorplan.sum:    flow/scripts/floorplan.tcl $(SETTINGS) $(BUILD_DIR)/synth.v
$(STAMPS)/scan.sum:         flow/scripts/scan.tcl $(SETTINGS) $(BUILD_DIR)/floorplan.odb
$(STAMPS)/pdn.sum:          flow/scripts/pdn.tcl $(SETTINGS) $(BUILD_DIR)/scan.odb
$(STAMPS)/global_place.sum: flow/scripts/global_place.tcl flow/scripts/spares.tcl flow/scripts/scan_chains.tcl $(SETTINGS) $(BUILD_DIR)/pdn.odb
$(STAMPS)/place.sum:        flow/scripts/place.tcl $(SETTINGS) $(BUILD_DIR)/global_place.odb
$(STAMPS)/global_route.sum: flow/scripts/global_route.tcl $(SETTINGS) $(BUILD_DIR)/placed.odb
$(STAMPS)/cts.sum:          flow/scripts/cts.tcl flow/scripts/held_nets.tcl $(SETTINGS) $(BUILD_DIR)/placed.odb
$(STAMPS)/grt.sum:          flow/scripts/grt.tcl flow/scripts/macro_diodes.tcl flow/scripts/held_nets.tcl $(SETTINGS) $(BUILD_DIR)/cts.odb
$(STAMPS)/route.sum:        flow/scripts/drt.tcl $(SETTINGS) $(BUILD_DIR)/grt.odb
$(STAMPS)/eco.sum:          flow/scripts/eco.tcl flow/scripts/held_nets.tcl flow/scripts/extract.tcl $(SETTINGS) $(BUILD_DIR)/routed.odb
$(STAMPS)/finish.sum:       flow/scripts/finish.tcl flow/scripts/gds.tcl $(SETTINGS) $(BUILD_DIR)/eco.odb

# FLOW STAGES
$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sum
	mkdir -p $(BUILD_DIR)
	yosys -c flow/scripts/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth.log; exit 1)
	grep -A4 "Chip area" $(BUILD_DIR)/synth_stat.txt

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.sum
	$(OPENROAD) flow/scripts/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/floorplan.log; exit 1)

$(BUILD_DIR)/scan.odb: $(STAMPS)/scan.sum
	$(OPENROAD) flow/scripts/scan.tcl > $(BUILD_DIR)/scan.log 2>&1 || (tail -20 $(BUILD_DIR)/scan.log; exit 1)

$(BUILD_DIR)/pdn.odb: $(STAMPS)/pdn.sum
	$(OPENROAD) flow/scripts/pdn.tcl > $(BUILD_DIR)/pdn.log 2>&1 || (tail -20 $(BUILD_DIR)/pdn.log; exit 1)

$(BUILD_DIR)/global_place.odb: $(STAMPS)/global_place.sum
	$(OPENROAD) flow/scripts/global_place.tcl > $(BUILD_DIR)/global_place.log 2>&1 || (tail -20 $(BUILD_DIR)/global_place.log; exit 1)

$(BUILD_DIR)/placed.odb: $(STAMPS)/place.sum
	$(OPENROAD) flow/scripts/place.tcl > $(BUILD_DIR)/place.log 2>&1 || (tail -20 $(BUILD_DIR)/place.log; exit 1)

$(BUILD_DIR)/global_route.odb: $(STAMPS)/global_route.sum
	$(OPENROAD) flow/scripts/global_route.tcl > $(BUILD_DIR)/global_route.log 2>&1 || (tail -20 $(BUILD_DIR)/global_route.log; exit 1)
	grep -E "GRT-0096|overflow|Total" $(BUILD_DIR)/global_route.log | tail -8

$(BUILD_DIR)/cts.odb: $(STAMPS)/cts.sum
	$(OPENROAD) flow/scripts/cts.tcl > $(BUILD_DIR)/cts.log 2>&1 || (tail -20 $(BUILD_DIR)/cts.log; exit 1)
	grep -A3 "^after repair" $(BUILD_DIR)/cts.log

$(BUILD_DIR)/grt.odb: $(STAMPS)/grt.sum
	$(OPENROAD) flow/scripts/grt.tcl > $(BUILD_DIR)/grt.log 2>&1 || (tail -20 $(BUILD_DIR)/grt.log; exit 1)
	grep -A4 "^after repair" $(BUILD_DIR)/grt.log

$(BUILD_DIR)/routed.odb: $(STAMPS)/route.sum
	$(OPENROAD) flow/scripts/drt.tcl > $(BUILD_DIR)/drt.log 2>&1 || (tail -20 $(BUILD_DIR)/drt.log; exit 1)
	grep -E "DRT-0199|Number of violations" $(BUILD_DIR)/drt.log | tail -2

$(BUILD_DIR)/eco.odb: $(STAMPS)/eco.sum
	EXTRACT_DB=routed.odb EXTRACT_NAME=eco_before $(OPENROAD) flow/scripts/extract.tcl > $(BUILD_DIR)/eco_before.log 2>&1 || (tail -20 $(BUILD_DIR)/eco_before.log; exit 1)
	grep -A4 "extracted$$" $(BUILD_DIR)/eco_before.log
	$(OPENROAD) flow/scripts/eco.tcl > $(BUILD_DIR)/eco.log 2>&1 || (tail -20 $(BUILD_DIR)/eco.log; exit 1)
	EXTRACT_DB=eco.odb EXTRACT_NAME=eco_after $(OPENROAD) flow/scripts/extract.tcl > $(BUILD_DIR)/eco_after.log 2>&1 || (tail -20 $(BUILD_DIR)/eco_after.log; exit 1)
	grep -A4 "extracted$$" $(BUILD_DIR)/eco_after.log

$(BUILD_DIR)/final.gds: $(STAMPS)/finish.sum
	$(OPENROAD) flow/scripts/finish.tcl > $(BUILD_DIR)/finish.log 2>&1 || (tail -20 $(BUILD_DIR)/finish.log; exit 1)

$(BUILD_DIR)/place_report.txt: flow/scripts/report.tcl $(SETTINGS) $(BUILD_DIR)/placed.odb
	$(OPENROAD) flow/scripts/report.tcl > $(BUILD_DIR)/report.log 2>&1 || (tail -20 $(BUILD_DIR)/report.log; exit 1)
	head -12 $@

# PICTURES
# The placed picture colours the cells by unit, and the routed one shows the signal wires of the
# GDS. Both are drawn by KLayout, because the GUI's highlights can't be saved headless.
$(BUILD_DIR)/placed_units.png: flow/scripts/unit_boxes.tcl flow/scripts/unit_picture.py $(BUILD_DIR)/placed.odb
	$(OPENROAD) flow/scripts/unit_boxes.tcl > $(BUILD_DIR)/unit_boxes.log 2>&1 || (tail -20 $(BUILD_DIR)/unit_boxes.log; exit 1)
	$(PYTHON_EXE) flow/scripts/unit_picture.py $(BUILD_DIR)/placed_units.txt $@

$(BUILD_DIR)/final_routed.png: flow/scripts/routed_picture.py $(BUILD_DIR)/final.gds
	$(PYTHON_EXE) flow/scripts/routed_picture.py $(BUILD_DIR)/final.gds $@

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/placed.odb
global_route: $(BUILD_DIR)/global_route.odb
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/routed.odb
eco: $(BUILD_DIR)/eco.odb
finish: $(BUILD_DIR)/final.gds
report: $(BUILD_DIR)/place_report.txt
picture: $(BUILD_DIR)/placed_units.png
final_picture: $(BUILD_DIR)/final_routed.png

# CHECKS
flow_checks: $(BUILD_DIR)/placed.odb
	CHECK_DB=placed.odb $(OPENROAD) flow/scripts/checks.tcl > $(BUILD_DIR)/checks.log 2>&1 || (grep -E "FAIL|Error" $(BUILD_DIR)/checks.log; exit 1)
	tail -1 $(BUILD_DIR)/checks.log

check_floorplan: $(BUILD_DIR)/placed.odb
	$(OPENROAD) tests/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan.log 2>&1 || (grep -E "^FAIL|Error" $(BUILD_DIR)/check_floorplan.log; exit 1)
	tail -1 $(BUILD_DIR)/check_floorplan.log

# The damaged copy must fail the check, so success here means the check caught it.
check_floorplan_bad: $(BUILD_DIR)/placed.odb
	! FLOORPLAN_CASE=tests/cases/floorplan_damaged.tcl $(OPENROAD) tests/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan_bad.log 2>&1
	grep -E "^FAIL" $(BUILD_DIR)/check_floorplan_bad.log

check_final: $(BUILD_DIR)/final.gds
	$(OPENROAD) tests/check_final.tcl > $(BUILD_DIR)/check_final.log 2>&1 || (grep -E "^FAIL|Error" $(BUILD_DIR)/check_final.log; exit 1)
	grep -E "utilization|arrival min|skew|insertion|checks," $(BUILD_DIR)/check_final.log

# The damaged copy must fail on utilization and on the core_clk tree, so success here means the check caught both.
check_final_bad: $(BUILD_DIR)/final.gds
	! FINAL_CASE=tests/cases/final_damaged.tcl $(OPENROAD) tests/check_final.tcl > $(BUILD_DIR)/check_final_bad.log 2>&1
	grep "^FAIL final utilization" $(BUILD_DIR)/check_final_bad.log
	grep -E "^FAIL core_clk (skew|insertion)" $(BUILD_DIR)/check_final_bad.log

early: $(BUILD_DIR)/placed.odb
	signoff run signoff/tenc.toml --early $(BUILD_DIR)/placed.odb --out build/signoff/tenc.early

# The configuration reads build/tenc, so this runs on the default BUILD_DIR. The project's own
# checks run after the command even when it fails, and the target fails if any of them did.
OWN_FINAL_CHECKS := check_floorplan check_floorplan_bad check_final check_final_bad \
                    scan_shift_final scan_shift_bad four_state four_state_bad \
                    check_liberty_tenc check_liberty_bad views_bad check_slot check_slot_bad \
                    power_states power_states_bad gate_paths spare_report spare_report_bad units units_bad \
                    antenna_strict antenna_strict_bad
# Both revisions: the drop starts from the base's placed database, so the two flows run side by
# side, and so do the two sign-off runs, each with its log in build/. The drop's run starts ten
# minutes after the base's, so that their records are not written at the same moment. The
# hand-off views are built first, because sign-off compares them with the committed ones. Each
# database is checked to be the one that sign-off read, since the own checks read the parasitics
# that sign-off extracted.
PR_OWN_CHECKS := check_frozen check_frozen_bad pr_check_final check_liberty_tenc_pr pr_scan_shift_final pr_four_state \
                 pr_gate_paths pr_power_states pr_antenna_strict
SIGNOFF_DIRS   = $(BUILD_DIR) $(PR_DIR)
signoff:
	$(MAKE) --no-print-directory -j 2 $(BUILD_DIR)/final.gds pr
	$(MAKE) --no-print-directory views_tenc
	$(MAKE) --no-print-directory views_tenc_pr
	status=0; \
	for dir in $(SIGNOFF_DIRS); do sha256sum $$dir/final.odb $$dir/final.gds > $$dir/signoff_inputs.sum; done; \
	signoff run signoff/tenc.toml -j 5 --record > build/signoff_tenc.log 2>&1 & base=$$!; \
	sleep 600; \
	signoff run signoff/tenc_pr.toml -j 5 --record > build/signoff_tenc_pr.log 2>&1 & drop=$$!; \
	wait $$base || status=1; \
	wait $$drop || status=1; \
	cat build/signoff_tenc.log build/signoff_tenc_pr.log; \
	$(MAKE) --no-print-directory -k $(OWN_FINAL_CHECKS) size_report port_figures_tenc || status=1; \
	$(MAKE) --no-print-directory -k $(PR_OWN_CHECKS) port_figures_tenc_pr || status=1; \
	for dir in $(SIGNOFF_DIRS); do \
	  sha256sum --quiet -c $$dir/signoff_inputs.sum || { echo "final database in $$dir changed after sign-off"; status=1; }; \
	done; \
	exit $$status

# A release run compares its figures with runs/signoff.csv, so it follows a recorded run whose
# record has been committed.
release:
	status=0; \
	signoff run signoff/tenc.toml -j 5 --release --out build/signoff/tenc.release > build/release_tenc.log 2>&1 & base=$$!; \
	sleep 600; \
	signoff run signoff/tenc_pr.toml -j 5 --release --out build/signoff/tenc_pr.release > build/release_tenc_pr.log 2>&1 & drop=$$!; \
	wait $$base || status=1; \
	wait $$drop || status=1; \
	tail -n 3 build/release_tenc.log build/release_tenc_pr.log; \
	exit $$status

# The drop alone, once the base is built in the same build folder.
signoff_pr:
	$(MAKE) --no-print-directory pr views_tenc_pr
	status=0; \
	sha256sum $(PR_DIR)/final.odb $(PR_DIR)/final.gds > $(PR_DIR)/signoff_inputs.sum; \
	signoff run signoff/tenc_pr.toml -j 8 --record || status=1; \
	$(MAKE) --no-print-directory -k $(PR_OWN_CHECKS) || status=1; \
	sha256sum --quiet -c $(PR_DIR)/signoff_inputs.sum || { echo "final database of tenc_pr changed after sign-off"; status=1; }; \
	exit $$status

bench:
	signoff run signoff/tenc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/tenc.bench

# The search unit bench takes about 13 minutes to build, so CI runs the other unit benches and
# make signoff runs them all.
ci: bench report flow_checks early check_floorplan check_floorplan_bad four_state four_state_bad scan_shift scan_shift_bad \
    unit_count_unit_tb unit_packer_tb unit_queue_tb unit_front_tb unit_coder units_bad antenna_strict_bad

# FOUR-STATE CHECK
# Icarus runs the RTL as Yosys elaborates it (see tests/four_state/convert.tcl).
OWN_CHECKS := build/own_checks
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                 RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/, sg13g2_stdcell.v sg13g2_udp.v)
FOUR_STATE_BENCH := tests/four_state/tenc_four_state_tb.sv
.PHONY: four_state four_state_bad four_state_case

define four_state_run
	mkdir -p $(1)
	RTL_FILES="$(2)" FOUR_STATE_OUT=$(1)/tenc_rtl.v yosys -q -c tests/four_state/convert.tcl > $(1)/convert.log 2>&1 || (tail -20 $(1)/convert.log; exit 1)
	iverilog -g2012 -DFUNCTIONAL -s tenc_four_state_tb -o $(1)/tenc_four_state.vvp \
	  $(FOUR_STATE_BENCH) $(1)/tenc_rtl.v $(SRAM_MODELS) $(CELL_MODELS) > $(1)/compile.log 2>&1 || (grep -v "sorry" $(1)/compile.log; exit 1)
	timeout 300 vvp -n $(1)/tenc_four_state.vvp > $(1)/run.log 2>&1; status=$$?; grep -E "unknown|cycles|PASS|FAIL" $(1)/run.log; exit $$status
endef

four_state: $(RTL_FILES) $(FOUR_STATE_BENCH) tests/four_state/convert.tcl
	$(call four_state_run,$(OWN_CHECKS)/four_state,$(RTL_FILES))

# The copy without the count_ready reset must fail, so success here means the check caught it.
four_state_bad: $(RTL_FILES) $(FOUR_STATE_BENCH) tests/four_state/convert.tcl tests/cases/count_ready_no_reset.sed
	mkdir -p $(OWN_CHECKS)/four_state_bad
	sed -f tests/cases/count_ready_no_reset.sed rtl/tenc_count_unit.sv > $(OWN_CHECKS)/four_state_bad/tenc_count_unit.sv
	! $(MAKE) --no-print-directory four_state_case
	grep -q "^FAIL" $(OWN_CHECKS)/four_state_bad/run.log

four_state_case:
	$(call four_state_run,$(OWN_CHECKS)/four_state_bad,$(subst rtl/tenc_count_unit.sv,$(OWN_CHECKS)/four_state_bad/tenc_count_unit.sv,$(RTL_FILES)))

# SCAN SHIFT CHECK
# The flops' Q gets 0.1 ns in a build copy of the kit's model, because with zero delay Icarus lets
# a flop behind a clock gate take its neighbour's new value in the same time step.
SCAN_SHIFT_BENCH := tests/scan_shift/tenc_scan_shift_tb.sv
.PHONY: scan_shift scan_shift_final scan_shift_bad scan_shift_case

define scan_shift_run
	mkdir -p $(1)
	sed 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(1)/sg13g2_stdcell_q_delay.v
	iverilog -g2012 -DFUNCTIONAL -s tenc_scan_shift_tb -o $(1)/tenc_scan_shift.vvp $(SCAN_SHIFT_BENCH) $(2) $(SRAM_MODELS) \
	  $(1)/sg13g2_stdcell_q_delay.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v > $(1)/compile.log 2>&1 || (grep -v "sorry" $(1)/compile.log; exit 1)
	timeout 1200 vvp -n $(1)/tenc_scan_shift.vvp $$(python3 tests/scan_shift/chain_lengths.py $(BUILD_DIR)/scan_chains.txt) > $(1)/run.log 2>&1; \
	  status=$$?; grep -E "^chain|is .* after|PASS|FAIL" $(1)/run.log | head -40; exit $$status
endef

scan_shift: $(BUILD_DIR)/placed.odb $(SCAN_SHIFT_BENCH) tests/scan_shift/chain_lengths.py
	$(call scan_shift_run,$(OWN_CHECKS)/scan_shift,$(BUILD_DIR)/placed.v)

scan_shift_final: $(BUILD_DIR)/final.gds $(SCAN_SHIFT_BENCH) tests/scan_shift/chain_lengths.py
	$(call scan_shift_run,$(OWN_CHECKS)/scan_shift_final,$(BUILD_DIR)/final.v)

# The copy with a link of chain 3 cut must fail on that chain, so success here means the check caught it.
scan_shift_bad: $(BUILD_DIR)/placed.odb $(SCAN_SHIFT_BENCH) tests/scan_shift/chain_lengths.py tests/cases/scan_link_cut.py
	mkdir -p $(OWN_CHECKS)/scan_shift_bad
	python3 tests/cases/scan_link_cut.py $(BUILD_DIR)/placed.v $(OWN_CHECKS)/scan_shift_bad/placed_cut.v
	! $(MAKE) --no-print-directory scan_shift_case
	grep "^chain 3: .*FAIL" $(OWN_CHECKS)/scan_shift_bad/run.log

scan_shift_case:
	$(call scan_shift_run,$(OWN_CHECKS)/scan_shift_bad,$(OWN_CHECKS)/scan_shift_bad/placed_cut.v)

clean:
	rm -rf $(BUILD_DIR)

# CLOCK GATE ENABLE PATHS
# Each gate's enable path at the slow corner, on the sign-off extraction of the final database.
$(BUILD_DIR)/gate_paths.txt: flow/scripts/gate_paths.tcl $(BUILD_DIR)/final.gds
	GATE_SPEF=build/signoff/$(notdir $(BUILD_DIR))/parasitics/slow_1p08V_125C.spef $(OPENROAD) flow/scripts/gate_paths.tcl > $(BUILD_DIR)/gate_paths.log 2>&1 || (tail -20 $(BUILD_DIR)/gate_paths.log; exit 1)
	sed -n '/^gate /,$$p' $(BUILD_DIR)/gate_paths.log > $@
	tail -1 $@

gate_paths: $(BUILD_DIR)/gate_paths.txt
.PHONY: gate_paths

# SLOT OF RELEASE 1.0
# Release 1.1 keeps the outline, pins, macro places and power grid of release 1.0. Its base is
# built again from the release commit in a folder of its own (which shows that 1.0 still builds),
# and the frozen-layout comparison of the drop is run between that database and ours.
RELEASE_1_0    := 47c640e
SLOT_SRC       := build/release-1.0
SLOT_BASE      ?= $(SLOT_SRC)/build/tenc
.PHONY: release_1_0_base check_slot check_slot_bad

release_1_0_base: $(SLOT_BASE)/final.gds

$(SLOT_SRC)/build/tenc/final.gds:
	rm -rf $(SLOT_SRC)
	mkdir -p $(SLOT_SRC)
	git archive $(RELEASE_1_0) | tar -x -C $(SLOT_SRC)
	$(MAKE) --no-print-directory -C $(SLOT_SRC) build/tenc/final.gds > $(SLOT_SRC).log 2>&1 || (tail -20 $(SLOT_SRC).log; exit 1)

check_slot: $(BUILD_DIR)/final.gds $(SLOT_BASE)/final.gds
	BUILD_DIR=$(BUILD_DIR) ECO_BASE_DIR=$(SLOT_BASE) FROZEN_LABEL="release 1.1" $(OPENROAD) tests/check_frozen.tcl > $(BUILD_DIR)/check_slot.log 2>&1 || (grep -E "^FAIL|^  |Error" $(BUILD_DIR)/check_slot.log; exit 1)
	grep -E "^PASS|groups equal" $(BUILD_DIR)/check_slot.log

# The damaged copy of our base must fail on its macros, pins and grid.
check_slot_bad: $(BUILD_DIR)/final.gds $(SLOT_BASE)/final.gds
	BUILD_DIR=$(BUILD_DIR) $(OPENROAD) tests/cases/frozen_damaged.tcl > $(BUILD_DIR)/frozen_damaged.log 2>&1 || (tail -20 $(BUILD_DIR)/frozen_damaged.log; exit 1)
	! BUILD_DIR=$(BUILD_DIR) ECO_BASE_DIR=$(SLOT_BASE) FROZEN_DB=frozen_damaged.odb FROZEN_LABEL="release 1.1" $(OPENROAD) tests/check_frozen.tcl > $(BUILD_DIR)/check_slot_bad.log 2>&1
	grep "^FAIL macros" $(BUILD_DIR)/check_slot_bad.log
	grep "^FAIL pins" $(BUILD_DIR)/check_slot_bad.log
	grep "^FAIL grid TopMetal1" $(BUILD_DIR)/check_slot_bad.log

# REVISION tenc_pr AND HAND-OFF VIEWS
# The drop's sources take the no-update bit's patches from eco/tenc_m1. That level's metal-only
# flow (eco/tenc_m1/flow.mk) is not part of the build.
-include eco/tenc_m1/source.mk
-include eco/tenc_pr/source.mk
-include eco/tenc_pr/flow.mk
-include flow/views.mk
include tests/units/units.mk

# SIZE
$(BUILD_DIR)/size.txt: flow/scripts/size.tcl $(BUILD_DIR)/final.gds
	$(OPENROAD) flow/scripts/size.tcl > $(BUILD_DIR)/size.log 2>&1 || (tail -20 $(BUILD_DIR)/size.log; exit 1)
	sed -n '/^kind/,$$p' $(BUILD_DIR)/size.log > $@
	cat $@

size_report: $(BUILD_DIR)/size.txt
.PHONY: size_report

# SPARE CELLS
# Count, area share, utilization with and without them, and the distance from every cell to the
# nearest group whose cells are all free.
spare_report: $(BUILD_DIR)/final.gds
	$(OPENROAD) flow/scripts/spare_report.tcl > $(BUILD_DIR)/spare_report.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)|^spare|^utilization|^reach" $(BUILD_DIR)/spare_report.log; exit $$status

# The copy without the gates and ties of spare group 30 must fail on the count, 15 cells short.
spare_report_bad: $(BUILD_DIR)/final.gds tests/cases/spare_removed.tcl
	! SPARE_CASE=tests/cases/spare_removed.tcl $(OPENROAD) flow/scripts/spare_report.tcl > $(BUILD_DIR)/spare_report_bad.log 2>&1
	line=$$(grep -E "^FAIL spare cells: [0-9]+ found, [0-9]+ placed" $(BUILD_DIR)/spare_report_bad.log) && echo "$$line" && \
	  echo "$$line" | awk '{ exit ($$6 - $$4 != 15) }'
.PHONY: spare_report spare_report_bad

# CLOCK NET DETOURS
# Clock nets whose global-route guides reach more than DETOUR_LIMIT um beyond the box of their
# pins, read from a checkpoint of the build folder (the final database unless DETOUR_DB names
# another, such as grt.odb).
DETOUR_DB    ?= final.odb
DETOUR_LIMIT ?= 150
clock_detours: $(BUILD_DIR)/$(DETOUR_DB)
	DETOUR_DB=$(DETOUR_DB) DETOUR_LIMIT=$(DETOUR_LIMIT) $(OPENROAD) flow/scripts/clock_detours.tcl > $(BUILD_DIR)/clock_detours.log 2>&1 || (tail -5 $(BUILD_DIR)/clock_detours.log; exit 1)
	grep -E " um  |^clock nets with guides" $(BUILD_DIR)/clock_detours.log
.PHONY: clock_detours

# HOLD CELLS
# Each hold cell with the paths that it serves, on sign-off's fast extraction unless HOLD_SPEF
# names another.
HOLD_SPEF ?= build/signoff/$(notdir $(BUILD_DIR))/parasitics/fast_1p32V_m40C.spef
hold_cells: $(BUILD_DIR)/final.gds
	HOLD_SPEF=$(HOLD_SPEF) $(OPENROAD) flow/scripts/hold_cells.tcl > $(BUILD_DIR)/hold_cells.log 2>&1 || (tail -5 $(BUILD_DIR)/hold_cells.log; exit 1)
	sed -n '/^BY CLOCK GATING/,/^$$/p' $(BUILD_DIR)/hold_cells.log
.PHONY: hold_cells

# PORT CELLS
port_cells: $(BUILD_DIR)/final.gds
	$(OPENROAD) flow/scripts/port_cells.tcl > $(BUILD_DIR)/port_cells.log 2>&1 || (tail -5 $(BUILD_DIR)/port_cells.log; exit 1)
	tail -2 $(BUILD_DIR)/port_cells.log

# The copy with the cell of tok_data[0] moved onto tok_valid must fail on both ports.
port_cells_bad: $(BUILD_DIR)/final.gds tests/cases/port_shared.tcl
	! PORT_CELLS_CASE=tests/cases/port_shared.tcl $(OPENROAD) flow/scripts/port_cells.tcl > $(BUILD_DIR)/port_cells_bad.log 2>&1
	grep -E "^FAIL .*tok_valid \(sg13g2_\S+ sg13g2_\S+\)" $(BUILD_DIR)/port_cells_bad.log
	grep -E "^FAIL .*tok_data\[0\] \(\)" $(BUILD_DIR)/port_cells_bad.log

pr_port_cells: $(PR_DIR)/final.gds
	+$(PR_MAKE) port_cells
.PHONY: port_cells port_cells_bad pr_port_cells

# The stimulus check takes release 1.0's RTL from the equivalence rules, so it comes after them.
-include tests/power/power.mk
-include tests/equiv/equiv.mk
-include tests/power/stimulus.mk
include tests/antenna/antenna.mk
