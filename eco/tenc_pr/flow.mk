# REVISION tenc_pr
# The drop is an ECO on the base's placed database. Its own steps run up to placement, and the
# base's stage rules take it from the tree to GDS in PR_DIR.
PR_DIR     ?= build/tenc_pr
PR_BASE    ?= build/tenc
PR_SCRIPTS := eco/tenc_pr/scripts
PR_STAMPS  := $(PR_DIR)/stamps
PR_ENV     := BUILD_DIR=$(PR_DIR) ECO_BASE_DIR=$(PR_BASE)
PR_SPEF    ?= build/signoff/tenc_pr/parasitics/slow_1p08V_125C.spef

# The base's rules would make placed.odb again from global_place.odb and so on back to a
# floorplan of the drop's netlist. With -o they take the drop's placed.odb as it is, and the
# stamps still redo the tree and later stages when its content changes.
PR_MAKE    := $(MAKE) --no-print-directory BUILD_DIR=$(PR_DIR) -o $(PR_DIR)/placed.odb

.PHONY: pr pr_synth pr_place pr_signoff pr_check_final pr_gate_paths pr_scan_shift_final pr_four_state check_frozen check_frozen_bad

# These rules are left out of the nested make for PR_DIR, where the base's rules serve.
ifneq ($(BUILD_DIR),$(PR_DIR))

$(PR_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(PR_STAMPS)/eco_netlist.sum:      $(PR_SCRIPTS)/netlist.tcl $(SETTINGS) $(PR_DIR)/synth.v
$(PR_STAMPS)/eco_import.sum:       $(PR_SCRIPTS)/import.tcl $(PR_DIR)/netlist.odb \
                                   $(PR_BASE)/pdn.odb $(PR_BASE)/placed.odb
$(PR_STAMPS)/eco_incremental.sum:  $(PR_SCRIPTS)/incremental_place.tcl flow/scripts/scan_chains.tcl $(SETTINGS) $(PR_DIR)/import.odb
$(PR_STAMPS)/eco_place.sum:        flow/scripts/place.tcl $(SETTINGS) $(PR_DIR)/global_place.odb
$(PR_STAMPS)/eco_displacement.sum: $(PR_SCRIPTS)/displacement.tcl $(PR_DIR)/placed.odb $(PR_BASE)/placed.odb

# SYNTHESIS
# The base's rule and script, on the patched copy that eco/tenc_pr/source.mk makes.
$(PR_DIR)/synth.v: FORCE
	@test -n "$(PR_RTL_FILES)" || (echo "PR_RTL_FILES is empty, eco/tenc_pr/source.mk sets it"; exit 1)
	+$(MAKE) --no-print-directory BUILD_DIR=$(PR_DIR) RTL_FILES="$(PR_RTL_FILES)" $@

# NETLIST, IMPORT AND PLACEMENT
$(PR_DIR)/netlist.odb: $(PR_STAMPS)/eco_netlist.sum
	$(PR_ENV) $(OPENROAD) $(PR_SCRIPTS)/netlist.tcl > $(PR_DIR)/netlist.log 2>&1 || (tail -20 $(PR_DIR)/netlist.log; exit 1)

$(PR_DIR)/import.odb: $(PR_STAMPS)/eco_import.sum
	$(PR_ENV) $(OPENROAD) $(PR_SCRIPTS)/import.tcl > $(PR_DIR)/import.log 2>&1 || (tail -20 $(PR_DIR)/import.log; exit 1)
	cat $(PR_DIR)/eco_import.txt

$(PR_DIR)/global_place.odb: $(PR_STAMPS)/eco_incremental.sum
	$(PR_ENV) $(OPENROAD) $(PR_SCRIPTS)/incremental_place.tcl > $(PR_DIR)/incremental_place.log 2>&1 || (tail -20 $(PR_DIR)/incremental_place.log; exit 1)

# The base's placement script adds the tie cells, port buffers and repairs as it does for the base.
$(PR_DIR)/placed.odb: $(PR_STAMPS)/eco_place.sum
	BUILD_DIR=$(PR_DIR) $(OPENROAD) flow/scripts/place.tcl > $(PR_DIR)/place.log 2>&1 || (tail -20 $(PR_DIR)/place.log; exit 1)

$(PR_DIR)/eco_placement.txt: $(PR_STAMPS)/eco_displacement.sum
	$(PR_ENV) $(OPENROAD) $(PR_SCRIPTS)/displacement.tcl > $(PR_DIR)/displacement.log 2>&1 || (tail -20 $(PR_DIR)/displacement.log; exit 1)
	tail -8 $@

# TREE TO GDS
$(PR_DIR)/final.gds: $(PR_DIR)/placed.odb FORCE
	+$(PR_MAKE) finish

endif

pr_synth: $(PR_DIR)/synth.v
pr_place: $(PR_DIR)/eco_placement.txt
pr: $(PR_DIR)/eco_placement.txt $(PR_DIR)/final.gds

# CHECKS
pr_signoff: $(PR_DIR)/final.gds $(PR_BASE)/final.gds
	signoff run signoff/tenc_pr.toml -D drop=$(PR_DIR) -D base=$(PR_BASE) -j 4

pr_check_final: $(PR_DIR)/final.gds
	+CHECK_SPEF=$(PR_SPEF) $(PR_MAKE) check_final

pr_gate_paths: $(PR_DIR)/final.gds
	+$(PR_MAKE) gate_paths

# Scan shift through the drop's final netlist, and the four-state run of the drop's RTL, each into
# a folder of its own.
pr_scan_shift_final: $(PR_DIR)/final.gds
	+$(PR_MAKE) OWN_CHECKS=build/own_checks/tenc_pr scan_shift_final

pr_four_state: $(PR_DIR)/design.json
	+$(PR_MAKE) OWN_CHECKS=build/own_checks/tenc_pr RTL_FILES="$(PR_RTL_FILES)" four_state

check_frozen: $(PR_DIR)/final.gds $(PR_BASE)/final.gds
	$(PR_ENV) $(OPENROAD) tests/check_frozen.tcl > $(PR_DIR)/check_frozen.log 2>&1 || (grep -E "^FAIL|^  |Error" $(PR_DIR)/check_frozen.log; exit 1)
	grep -E "^PASS|groups equal" $(PR_DIR)/check_frozen.log

# The damaged copy must fail on its macro, its pin and its strap, so success here means the check
# caught all three.
check_frozen_bad: $(PR_DIR)/final.gds $(PR_BASE)/final.gds
	$(PR_ENV) $(OPENROAD) tests/cases/frozen_damaged.tcl > $(PR_DIR)/frozen_damaged.log 2>&1 || (tail -20 $(PR_DIR)/frozen_damaged.log; exit 1)
	! $(PR_ENV) FROZEN_DB=frozen_damaged.odb $(OPENROAD) tests/check_frozen.tcl > $(PR_DIR)/check_frozen_bad.log 2>&1
	grep "^FAIL macros" $(PR_DIR)/check_frozen_bad.log
	grep "^FAIL pins" $(PR_DIR)/check_frozen_bad.log
	grep "^FAIL grid TopMetal1" $(PR_DIR)/check_frozen_bad.log
