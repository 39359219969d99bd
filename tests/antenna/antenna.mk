# STRICT ANTENNA CHECK
# The kit's antenna deck counts a gate as protected on every layer once a diode or driver is on its
# net anywhere, even where only a higher metal joins them. sign-off and check_antennas don't weigh
# the SRAMs' inside wiring and gates this way either. The strict copy counts a diode or driver only
# from the layer at which it joins the gate. It is written at run time from the kit's deck into a
# folder outside the checkout, one for each checkout so that two builds on one machine do not
# write the same file, and nothing of the kit is committed. The rule is the technology LEF's
# cumulative ratio of 200; any item fails. route-26's GDS took 16 minutes at 4 threads.
.PHONY: antenna_strict pr_antenna_strict antenna_strict_bad
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_TMP   ?= /tmp/tenc-antenna-deck-$(shell printf %s "$(CURDIR)" | sha256sum | cut -c1-12)
ANTENNA_DECK  := $(ANTENNA_TMP)/strict.drc
ANTENNA_THREADS ?= 4
ANTENNA_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

$(ANTENNA_DECK): $(ANTENNA_DECKS)/antenna.drc tests/antenna/antenna.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	test $$(diff $< $@.new | grep -c '^>') -eq 4 || (echo "the kit's antenna deck did not take the three edits"; exit 1)
	mv $@.new $@

STRICT_RUN := tests/antenna/strict_run.sh $(ANTENNA_DECK) $(ANTENNA_THREADS)

# A pass leaves antenna.pass beside the report, so that make signoff does not run a passed check
# again on the same GDS; a failed check leaves none.
STRICT_INPUTS := $(ANTENNA_DECK) tests/antenna/strict_report.py tests/antenna/strict_run.sh
antenna_strict: $(OWN_CHECKS)/antenna/$(notdir $(BUILD_DIR))/antenna.pass
	cat $(<D)/antenna.txt
pr_antenna_strict: $(OWN_CHECKS)/antenna/tenc_pr/antenna.pass
	cat $(<D)/antenna.txt

$(OWN_CHECKS)/antenna/$(notdir $(BUILD_DIR))/antenna.pass: $(BUILD_DIR)/final.gds $(STRICT_INPUTS)
	rm -f $@
	$(STRICT_RUN) $(BUILD_DIR)/final.gds tenc $(@D) > /dev/null || (cat $(@D)/antenna.txt; exit 1)
	sha256sum $(BUILD_DIR)/final.gds > $@

ifneq ($(notdir $(BUILD_DIR)),tenc_pr)
$(OWN_CHECKS)/antenna/tenc_pr/antenna.pass: $(PR_DIR)/final.gds $(STRICT_INPUTS)
	rm -f $@
	$(STRICT_RUN) $(PR_DIR)/final.gds tenc $(@D) > /dev/null || (cat $(@D)/antenna.txt; exit 1)
	sha256sum $(PR_DIR)/final.gds > $@
endif

# An inverter's input on a large Metal2 plate must fail, and must pass once a diode joins the plate
# on Metal2 (tests/antenna/strict_case.py).
antenna_strict_bad: $(ANTENNA_DECK) tests/antenna/strict_case.py tests/antenna/strict_report.py tests/antenna/strict_run.sh
	mkdir -p $(OWN_CHECKS)/antenna/case
	$(PYTHON_EXE) tests/antenna/strict_case.py $(ANTENNA_CELL_GDS) $(OWN_CHECKS)/antenna/case/bad.gds bad
	$(PYTHON_EXE) tests/antenna/strict_case.py $(ANTENNA_CELL_GDS) $(OWN_CHECKS)/antenna/case/good.gds good
	! $(STRICT_RUN) $(OWN_CHECKS)/antenna/case/bad.gds strict_case $(OWN_CHECKS)/antenna/case/bad
	grep -q "^FAIL strict antenna" $(OWN_CHECKS)/antenna/case/bad/antenna.txt
	grep -qE "^  Ant\.b_Metal2[, ].*in strict_case:" $(OWN_CHECKS)/antenna/case/bad/antenna.txt
	$(STRICT_RUN) $(OWN_CHECKS)/antenna/case/good.gds strict_case $(OWN_CHECKS)/antenna/case/good
