# HAND-OFF VIEWS
# The views of a revision are made from its own final database, build/tenc for the base and
# build/tenc_pr for the drop, into a views folder beside it. VIEW_REV picks the revision.
VIEW_ROOT    ?= build
VIEW_REV     ?= tenc
VIEW_THREADS ?= 1
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_DB      := $(VIEW_ROOT)/$(VIEW_REV)
VIEW_OUT     := $(VIEW_DB)/views
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/tenc_$(corner).lib)
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/tenc_$(corner).spef)
VIEW_SMALL   := $(VIEW_OUT)/tenc.lef $(VIEW_LIBS) $(VIEW_OUT)/tenc.sdc
VIEW_FILES   := $(VIEW_OUT)/tenc.gds $(VIEW_OUT)/tenc.v $(VIEW_OUT)/tenc_pwr.v $(VIEW_SPEFS) $(VIEW_SMALL)
VIEW_ENV      = VIEW_DB=$(VIEW_DB) VIEW_OUT=$(VIEW_OUT) VIEW_THREADS=$(VIEW_THREADS)

.PHONY: views views_tenc views_tenc_pr view_files views_commit views_bad \
        check_liberty check_liberty_tenc check_liberty_tenc_pr liberty_checks check_liberty_bad \
        port_figures_tenc port_figures_tenc_pr view_port_figures

views: views_tenc views_tenc_pr

views_tenc views_tenc_pr: views_%:
	$(MAKE) --no-print-directory VIEW_REV=$* view_files

view_files: $(VIEW_FILES)

# LAYOUT
$(VIEW_OUT)/tenc.gds: $(VIEW_DB)/final.gds
	mkdir -p $(VIEW_OUT)
	cp $< $@

$(VIEW_OUT)/tenc.lef $(VIEW_OUT)/tenc.v $(VIEW_OUT)/tenc_pwr.v &: flow/scripts/views_physical.tcl flow/scripts/views_abstract_check.tcl \
                                                                flow/config.tcl $(VIEW_DB)/final.gds
	mkdir -p $(VIEW_OUT)
	$(VIEW_ENV) $(OPENROAD) flow/scripts/views_physical.tcl > $(VIEW_OUT)/physical.log 2>&1 || (tail -20 $(VIEW_OUT)/physical.log; exit 1)
	VIEW_LEF=$(VIEW_OUT)/tenc.lef $(OPENROAD) flow/scripts/views_abstract_check.tcl > $(VIEW_OUT)/abstract_check.log 2>&1 || (grep -E "^FAIL|rror" $(VIEW_OUT)/abstract_check.log; rm -f $(VIEW_OUT)/tenc.lef; exit 1)
	grep -E "^PASS (VDD|VSS|[0-9]+ signal|tenc)" $(VIEW_OUT)/abstract_check.log

# PARASITICS
$(VIEW_SPEFS) &: flow/scripts/views_extract.tcl flow/config.tcl $(VIEW_DB)/final.gds
	mkdir -p $(VIEW_OUT)
	$(VIEW_ENV) $(OPENROAD) flow/scripts/views_extract.tcl > $(VIEW_OUT)/extract.log 2>&1 || (tail -20 $(VIEW_OUT)/extract.log; exit 1)

# CONSTRAINTS
# The standalone SDC must read alone on the netlist and write back unchanged, or it is removed.
$(VIEW_OUT)/tenc.sdc: flow/scripts/views_sdc.tcl flow/scripts/views_sdc_check.tcl constraints/tenc.sdc $(VIEW_OUT)/tenc.v
	$(VIEW_ENV) $(OPENROAD) flow/scripts/views_sdc.tcl > $(VIEW_OUT)/sdc.log 2>&1 || (tail -20 $(VIEW_OUT)/sdc.log; exit 1)
	$(VIEW_ENV) sta -no_init -exit flow/scripts/views_sdc_check.tcl > $(VIEW_OUT)/sdc_check.log 2>&1 || (tail -5 $(VIEW_OUT)/sdc_check.log; rm -f $@; exit 1)
	tail -1 $(VIEW_OUT)/sdc_check.log

# TIMING MODELS
$(VIEW_OUT)/tenc_%.lib: flow/scripts/views_model.tcl flow/scripts/views_libraries.tcl $(VIEW_OUT)/tenc_%.spef $(VIEW_OUT)/tenc.sdc
	$(VIEW_ENV) VIEW_CORNER=$* $(OPENROAD) flow/scripts/views_model.tcl > $(VIEW_OUT)/model_$*.log 2>&1 || (tail -20 $(VIEW_OUT)/model_$*.log; exit 1)
	grep -E "clock pins|timing groups" $(VIEW_OUT)/model_$*.log

# The abstract with its TopMetal1 obstruction moved to TopMetal2, its first supply pin moved to
# Metal5 and the antenna areas of tok_valid removed, and the SDC with a pin that the netlist lacks,
# must fail their checks, so success here means all four faults were caught.
VIEW_BAD := $(VIEW_OUT)/check/bad
views_bad: $(VIEW_OUT)/tenc.lef $(VIEW_OUT)/tenc.sdc
	mkdir -p $(VIEW_BAD)
	sed -e 's/^    LAYER TopMetal1 ;$$/    LAYER TopMetal2 ;/' -e '0,/LAYER TopMetal1 ;/s//LAYER Metal5 ;/' \
	  -e '/^  PIN tok_valid$$/,/^  END tok_valid$$/{/ANTENNA/d}' $(VIEW_OUT)/tenc.lef > $(VIEW_BAD)/tenc.lef
	! VIEW_LEF=$(VIEW_BAD)/tenc.lef $(OPENROAD) flow/scripts/views_abstract_check.tcl > $(VIEW_BAD)/abstract_check.log 2>&1
	grep "^FAIL nothing on TopMetal2" $(VIEW_BAD)/abstract_check.log
	grep -E "^FAIL (VDD|VSS)" $(VIEW_BAD)/abstract_check.log
	grep -E "^FAIL [0-9]+ signal inputs, 1 without ANTENNAGATEAREA tok_valid$$" $(VIEW_BAD)/abstract_check.log
	cp $(VIEW_OUT)/tenc.v $(VIEW_BAD)/tenc.v
	cp $(VIEW_OUT)/tenc.sdc $(VIEW_BAD)/tenc.sdc
	echo 'set_false_path -to [get_pins {u_ingest/no_such_register/D}]' >> $(VIEW_BAD)/tenc.sdc
	! VIEW_OUT=$(VIEW_BAD) sta -no_init -exit flow/scripts/views_sdc_check.tcl > $(VIEW_BAD)/sdc_check.log 2>&1
	grep "^FAIL tenc.sdc reads alone with messages" $(VIEW_BAD)/sdc_check.log

# The small views of the revision go into views/ to be committed, where sign-off compares them
# with each rebuild.
views_commit: $(VIEW_SMALL)
	mkdir -p views/$(VIEW_REV)
	cp $(VIEW_SMALL) views/$(VIEW_REV)/

# MODEL CHECK
# Each model is held to the flat block's own timing at its ports, at its corner.
check_liberty: check_liberty_tenc check_liberty_tenc_pr

# PORT FIGURES
# The worst port figures of the flat block by interface, for the integration notes.
port_figures_tenc port_figures_tenc_pr: port_figures_%:
	$(MAKE) --no-print-directory VIEW_REV=$* view_port_figures

view_port_figures: $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/check/flat_$(corner).txt)
	python3 tests/port_figures.py $(VIEW_OUT) > $(VIEW_OUT)/port_figures.txt
	cat $(VIEW_OUT)/port_figures.txt

check_liberty_tenc check_liberty_tenc_pr: check_liberty_%: views_%
	$(MAKE) --no-print-directory VIEW_REV=$* liberty_checks

$(VIEW_OUT)/check/flat_%.txt: tests/check_liberty.tcl flow/scripts/views_libraries.tcl $(VIEW_OUT)/tenc_%.spef $(VIEW_OUT)/tenc.sdc
	mkdir -p $(VIEW_OUT)/check
	$(VIEW_ENV) VIEW_CORNER=$* LIBERTY_STEP=flat $(OPENROAD) tests/check_liberty.tcl > $(VIEW_OUT)/check/flat_$*.log 2>&1 || (tail -20 $(VIEW_OUT)/check/flat_$*.log; exit 1)

liberty_checks: $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/check/flat_$(corner).txt) $(VIEW_LIBS)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) VIEW_CORNER=$$corner LIBERTY_STEP=model sta -no_init -exit tests/check_liberty.tcl \
	    > $(VIEW_OUT)/check/model_$$corner.log 2>&1 || status=1; \
	  grep -E "^(FAIL|PASS)|largest" $(VIEW_OUT)/check/model_$$corner.log | head -20; \
	done; \
	exit $$status

# The damaged copy of the slow model must fail on each of its three arcs, so success here means
# the check caught them.
check_liberty_bad: $(VIEW_OUT)/check/flat_slow_1p08V_125C.txt $(VIEW_OUT)/tenc_slow_1p08V_125C.lib tests/cases/liberty_damaged.tcl
	! $(VIEW_ENV) VIEW_CORNER=slow_1p08V_125C LIBERTY_STEP=model LIBERTY_CASE=tests/cases/liberty_damaged.tcl \
	  sta -no_init -exit tests/check_liberty.tcl > $(VIEW_OUT)/check/model_bad.log 2>&1
	grep "^FAIL setup tok_valid" $(VIEW_OUT)/check/model_bad.log
	grep "^FAIL hold refill_tvalid" $(VIEW_OUT)/check/model_bad.log
	grep "^FAIL output part_valid" $(VIEW_OUT)/check/model_bad.log
