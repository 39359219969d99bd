# LEVEL tenc_m1
# The no-update bit as a metal-only change of the base's final database. The patched RTL is
# synthesized for the equivalence check, and its changed registers are built from the base's spare
# cells by eco/tenc_m1/patch.tcl.
M1_BASE    ?= build/tenc
M1_SCRIPTS := eco/tenc_m1/scripts
M1_STAMPS  := $(M1_DIR)/stamps
M1_ENV     := BUILD_DIR=$(M1_DIR) ECO_BASE_DIR=$(M1_BASE)
M1_SPEF    ?= build/signoff/tenc_m1/parasitics/slow_1p08V_125C.spef

.PHONY: m1 m1_synth m1_signoff m1_check_final m1_scan_shift_final m1_four_state m1_gate_paths masks masks_bad

ifneq ($(BUILD_DIR),$(M1_DIR))

$(M1_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(M1_STAMPS)/map.sum:    $(M1_SCRIPTS)/map.tcl eco/tenc_m1/patch.tcl $(SETTINGS) $(M1_DIR)/synth.v $(M1_BASE)/final.odb
$(M1_STAMPS)/finish.sum: $(M1_SCRIPTS)/finish.tcl flow/scripts/gds.tcl $(SETTINGS) $(M1_DIR)/routed.odb

# SYNTHESIS
# The base's rule and script on the patched copy. The netlist is files.synth of the sign-off
# configuration and names the new registers.
$(M1_DIR)/synth.v: FORCE
	@test -n "$(M1_RTL_FILES)" || (echo "M1_RTL_FILES is empty, eco/tenc_m1/source.mk sets it"; exit 1)
	+$(MAKE) --no-print-directory BUILD_DIR=$(M1_DIR) RTL_FILES="$(M1_RTL_FILES)" $@

# SPARE MAPPING AND ROUTING
$(M1_DIR)/routed.odb: $(M1_STAMPS)/map.sum
	cp $(M1_BASE)/scan_chains.txt $(M1_DIR)/scan_chains.txt
	$(M1_ENV) $(OPENROAD) $(M1_SCRIPTS)/map.tcl > $(M1_DIR)/map.log 2>&1 || (tail -20 $(M1_DIR)/map.log; exit 1)
	sed -n '/^spares used/,$$p' $(M1_DIR)/eco_map.txt

$(M1_DIR)/final.gds: $(M1_STAMPS)/finish.sum
	$(M1_ENV) $(OPENROAD) $(M1_SCRIPTS)/finish.tcl > $(M1_DIR)/finish.log 2>&1 || (tail -20 $(M1_DIR)/finish.log; exit 1)

endif

m1_synth: $(M1_DIR)/synth.v
m1: $(M1_DIR)/final.gds

# CHECKS
m1_signoff: $(M1_DIR)/final.gds $(M1_BASE)/final.gds
	signoff run signoff/tenc_m1.toml -D m1=$(M1_DIR) -D base=$(M1_BASE) -j 4

# MASKS
# The metal-only change may make the masks of Metal1 to Metal4 and their vias again. Every other
# layer of the base's GDS must come out equal.
M1_MASKS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4
masks: $(M1_DIR)/final.gds $(M1_BASE)/final.gds
	$(PYTHON_EXE) $(M1_SCRIPTS)/masks.py $(M1_BASE)/final.gds $(M1_DIR)/final.gds --may-change $(M1_MASKS) \
	  --report $(M1_DIR)/masks.txt > $(M1_DIR)/masks.log 2>&1 || (cat $(M1_DIR)/masks.log; exit 1)
	sed -n '/^masks made/,$$p' $(M1_DIR)/masks.txt

# The base with one cell moved by a site must fail on its front-end masks.
masks_bad: $(M1_BASE)/final.gds
	$(PYTHON_EXE) tests/cases/cell_moved.py $(M1_BASE)/final.gds $(M1_DIR)/masks_damaged.gds
	! $(PYTHON_EXE) $(M1_SCRIPTS)/masks.py $(M1_BASE)/final.gds $(M1_DIR)/masks_damaged.gds --may-change $(M1_MASKS) \
	  > $(M1_DIR)/masks_bad.log 2>&1
	grep "^FAIL mask Activ changed" $(M1_DIR)/masks_bad.log

# OWN CHECKS
# The base's targets run on the level's folder. With -o they take the level's final database as
# it is, instead of making it again from the base's stages.
M1_MAKE := $(MAKE) --no-print-directory BUILD_DIR=$(M1_DIR) -o $(M1_DIR)/final.gds

m1_check_final: $(M1_DIR)/final.gds
	+CHECK_SPEF=$(M1_SPEF) $(M1_MAKE) check_final

m1_gate_paths: $(M1_DIR)/final.gds
	+$(M1_MAKE) gate_paths

m1_scan_shift_final: $(M1_DIR)/final.gds
	+$(M1_MAKE) OWN_CHECKS=build/own_checks/tenc_m1 scan_shift_final

m1_four_state: $(M1_DIR)/design.json
	+$(M1_MAKE) OWN_CHECKS=build/own_checks/tenc_m1 RTL_FILES="$(M1_RTL_FILES)" four_state

m1_spare_report: $(M1_DIR)/final.gds
	+$(M1_MAKE) spare_report
