# GATING EQUIVALENCE
# Each RTL module that differs from release 1.0 is compared with its 1.0 RTL, both flattened
# below it, with every flop behind a tenc_clock_gate read as a flop with a load enable (see
# tests/equiv/gate_to_enable.py). The SRAM wrappers are replaced by the models in
# tests/equiv/sram_models.sv on both sides, so they must not differ from 1.0 themselves.
EQUIV_BASE    ?= 47c640e
EQUIV_DIR     := build/equiv
EQUIV_TIMEOUT ?= 3600
EQUIV_SCRIPTS := tests/equiv/apart.txt tests/equiv/elaborate.tcl tests/equiv/compare.tcl tests/equiv/gate_to_enable.py \
                 tests/equiv/sram_models.sv tests/equiv/stubs.sv
EQUIV_FIXED   := rtl/tenc_clock_gate.sv rtl/tenc_sram_1p_256x48.sv rtl/tenc_sram_2p_512x32.sv
EQUIV_SRAMS   := %/tenc_sram_1p_256x48.sv %/tenc_sram_2p_512x32.sv
EQUIV_MODELS  := tests/equiv/stubs.sv tests/equiv/sram_models.sv

.PHONY: equiv equiv_pr equiv_bad equiv_pair equiv_base_rtl equiv_pr_rtl

# One comparison: $(1) folder, $(2) top module, $(3) 1.0 files, $(4) 1.1 files.
# A time-out or an unproven point fails, and the status lists every unproven point.
define equiv_run
	mkdir -p $(1)
	EQUIV_TOP=$(2) EQUIV_FILES="$(EQUIV_MODELS) $(filter-out $(EQUIV_SRAMS),$(3))" EQUIV_JSON=$(1)/gold_elaborated.json \
	  yosys -q -c tests/equiv/elaborate.tcl > $(1)/gold_elaborate.log 2>&1 || (tail -20 $(1)/gold_elaborate.log; exit 1)
	EQUIV_TOP=$(2) EQUIV_FILES="$(EQUIV_MODELS) $(filter-out $(EQUIV_SRAMS),$(4))" EQUIV_JSON=$(1)/gate_elaborated.json \
	  yosys -q -c tests/equiv/elaborate.tcl > $(1)/gate_elaborate.log 2>&1 || (tail -20 $(1)/gate_elaborate.log; exit 1)
	EQUIV_FILES="$(3)" python3 tests/equiv/gate_to_enable.py $(1)/gold_elaborated.json $(1)/gold.json gold tests/equiv/apart.txt
	EQUIV_FILES="$(4)" python3 tests/equiv/gate_to_enable.py $(1)/gate_elaborated.json $(1)/gate.json gate tests/equiv/apart.txt
	@EQUIV_GOLD=$(1)/gold.json EQUIV_GATE=$(1)/gate.json EQUIV_STATUS=$(1)/status.txt \
	  timeout $(EQUIV_TIMEOUT) yosys -c tests/equiv/compare.tcl > $(1)/compare.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(2) PROVED" | tee $(1)/result.txt; \
	  elif [ $$status -eq 124 ]; then echo "$(2) FAILED (undecided after $(EQUIV_TIMEOUT) s)" | tee $(1)/result.txt; \
	  elif [ -s $(1)/status.txt ]; then echo "$(2) FAILED ($$(grep -c 'Unproven' $(1)/status.txt) unproven points)" | tee $(1)/result.txt; \
	    grep Unproven $(1)/status.txt | head -10; \
	  else echo "$(2) FAILED (no comparison, see compare.log)" | tee $(1)/result.txt; tail -3 $(1)/compare.log; fi; \
	  exit $$status
endef

# RELEASE 1.0 SOURCES
# The 1.0 RTL of each revision is written from git: the base as committed, the drop with the
# 1.0 patch applied to it.
EQUIV_BASE_FILES = $(shell git show $(EQUIV_BASE):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')

EQUIV_BASE_STAMP := $(EQUIV_DIR)/base_rtl_$(EQUIV_BASE).done

equiv_base_rtl: $(EQUIV_BASE_STAMP)

$(EQUIV_BASE_STAMP):
	rm -rf $(EQUIV_DIR)/base_rtl $(EQUIV_DIR)/pr_base_rtl
	mkdir -p $(EQUIV_DIR)/base_rtl/rtl
	for file in $(EQUIV_BASE_FILES); do git show $(EQUIV_BASE):$$file > $(EQUIV_DIR)/base_rtl/$$file || exit 1; done
	cp -r $(EQUIV_DIR)/base_rtl $(EQUIV_DIR)/pr_base_rtl
	git show $(EQUIV_BASE):eco/tenc_pr/rtl.patch | \
	  patch -p1 -d $(EQUIV_DIR)/pr_base_rtl --batch --forward --fuzz=0 --no-backup-if-mismatch -r -
	touch $@

# MODULES
# A changed package or SRAM wrapper, or a changed gate wrapper, is reported as a failure,
# because the comparison takes them as unchanged.
EQUIV_CHANGED = $(shell for file in $(RTL_FILES); do git show $(EQUIV_BASE):$$file 2>/dev/null | cmp -s - $$file || echo $$file; done)
EQUIV_MODULES = $(sort $(basename $(notdir $(filter-out %_pkg.sv $(EQUIV_FIXED),$(EQUIV_CHANGED)))))

equiv: $(EQUIV_SCRIPTS) equiv_base_rtl
	@echo "changed against $(EQUIV_BASE): $(or $(EQUIV_CHANGED),none)"
	test -n "$(EQUIV_CHANGED)"
	test -z "$(filter %_pkg.sv $(EQUIV_FIXED),$(EQUIV_CHANGED))"
	status=0; \
	$(MAKE) --no-print-directory -k $(addprefix equiv_tenc_,$(EQUIV_MODULES)) || status=1; \
	cat $(addsuffix /result.txt,$(addprefix $(EQUIV_DIR)/tenc/,$(EQUIV_MODULES))) | tee $(EQUIV_DIR)/tenc_summary.txt; \
	exit $$status

equiv_tenc_%:
	$(call equiv_run,$(EQUIV_DIR)/tenc/$*,$*,$(addprefix $(EQUIV_DIR)/base_rtl/,$(EQUIV_BASE_FILES)),$(RTL_FILES))

# DROP
# The drop's 1.1 sources come from make pr_source and are compared with the 1.0 drop.
EQUIV_PR_CHANGED = $(shell for file in $(EQUIV_BASE_FILES); do cmp -s $(EQUIV_DIR)/pr_base_rtl/$$file $(PR_SRC)/$$file || echo $$file; done)
EQUIV_PR_MODULES = $(basename $(notdir $(filter-out %_pkg.sv $(EQUIV_FIXED),$(EQUIV_PR_CHANGED))))

equiv_pr: $(EQUIV_SCRIPTS) equiv_base_rtl pr_source
	$(MAKE) --no-print-directory equiv_pr_modules

.PHONY: equiv_pr_modules
equiv_pr_modules:
	@echo "drop changed against $(EQUIV_BASE): $(or $(EQUIV_PR_CHANGED),none)"
	test -n "$(EQUIV_PR_CHANGED)"
	test -z "$(filter %_pkg.sv $(EQUIV_FIXED),$(EQUIV_PR_CHANGED))"
	status=0; \
	$(MAKE) --no-print-directory -k $(addprefix equiv_tenc_pr_,$(EQUIV_PR_MODULES)) || status=1; \
	cat $(addsuffix /result.txt,$(addprefix $(EQUIV_DIR)/tenc_pr/,$(EQUIV_PR_MODULES))) | tee $(EQUIV_DIR)/tenc_pr_summary.txt; \
	exit $$status

equiv_tenc_pr_%:
	$(call equiv_run,$(EQUIV_DIR)/tenc_pr/$*,$*,$(addprefix $(EQUIV_DIR)/pr_base_rtl/,$(EQUIV_BASE_FILES)),$(PR_RTL_FILES))

# SMALL PAIR
# A module with nested gates and a dropped prefetch select, against its form with load
# enables. It must prove.
EQUIV_PAIR := tests/equiv/stubs.sv rtl/tenc_clock_gate.sv tests/equiv/sram_models.sv

equiv_pair: $(EQUIV_SCRIPTS) tests/cases/equiv_pair_gold.sv tests/cases/equiv_pair_gate.sv
	$(call equiv_run,$(EQUIV_DIR)/pair,equiv_pair,$(EQUIV_PAIR) tests/cases/equiv_pair_gold.sv,$(EQUIV_PAIR) tests/cases/equiv_pair_gate.sv)

# DAMAGED INPUTS
# Each damaged copy must fail, so success here means the comparison caught every one. The pair
# has three, and the 1.1 RTL two: a gate enable that loses a term, and a count-bank read dropped
# for tokens that the bypass does not replace.
EQUIV_PAIR_CASES := term_dropped enable_inverted used_read_dropped
EQUIV_RTL_CASES  := token_fetch_gate_term_dropped:tenc_token_fetch count_bypass_too_wide:tenc_count_unit

equiv_bad: $(EQUIV_SCRIPTS) $(foreach case,$(EQUIV_PAIR_CASES),tests/cases/equiv_pair_$(case).sed) equiv_base_rtl
	for case in $(EQUIV_PAIR_CASES); do \
	  mkdir -p $(EQUIV_DIR)/pair_$$case; \
	  sed -f tests/cases/equiv_pair_$$case.sed tests/cases/equiv_pair_gate.sv > $(EQUIV_DIR)/pair_$$case/equiv_pair_gate.sv; \
	  ! cmp -s tests/cases/equiv_pair_gate.sv $(EQUIV_DIR)/pair_$$case/equiv_pair_gate.sv || exit 1; \
	  ! $(MAKE) --no-print-directory equiv_pair_case EQUIV_CASE=$$case || exit 1; \
	  grep -q "FAILED" $(EQUIV_DIR)/pair_$$case/result.txt || exit 1; \
	done
	for entry in $(EQUIV_RTL_CASES); do \
	  case=$${entry%%:*}; module=$${entry##*:}; \
	  mkdir -p $(EQUIV_DIR)/bad_$$case; \
	  sed -f tests/cases/$$case.sed rtl/$$module.sv > $(EQUIV_DIR)/bad_$$case/$$module.sv; \
	  ! cmp -s rtl/$$module.sv $(EQUIV_DIR)/bad_$$case/$$module.sv || exit 1; \
	  ! $(MAKE) --no-print-directory equiv_rtl_case EQUIV_CASE=$$case EQUIV_TOP=$$module || exit 1; \
	  grep -q "FAILED" $(EQUIV_DIR)/bad_$$case/result.txt || exit 1; \
	done

.PHONY: equiv_pair_case equiv_rtl_case
equiv_pair_case:
	$(call equiv_run,$(EQUIV_DIR)/pair_$(EQUIV_CASE),equiv_pair,$(EQUIV_PAIR) tests/cases/equiv_pair_gold.sv,$(EQUIV_PAIR) $(EQUIV_DIR)/pair_$(EQUIV_CASE)/equiv_pair_gate.sv)

equiv_rtl_case:
	$(call equiv_run,$(EQUIV_DIR)/bad_$(EQUIV_CASE),$(EQUIV_TOP),$(addprefix $(EQUIV_DIR)/base_rtl/,$(EQUIV_BASE_FILES)),$(subst rtl/$(EQUIV_TOP).sv,$(EQUIV_DIR)/bad_$(EQUIV_CASE)/$(EQUIV_TOP).sv,$(RTL_FILES)))

# HIERARCHICAL TOP LEVEL
# The flat comparison of tenc does not finish. Here every changed unit is a black box on both
# sides, which tests/equiv/unit_boxes.py turns into ports: its inputs are compared, and its
# outputs are shared inputs, except that an output that apart.txt qualifies takes a value of its
# own on each side while its valid is low. So only the logic and wiring between the units is
# compared, and the result stands for the block only together with the unit proofs, which
# equiv_top runs as well. The four encoders differ by INDEX, so their unit is also proved at
# INDEX 1 to 3.
EQUIV_TOP_DIR     := $(EQUIV_DIR)/top
EQUIV_TOP_TIMEOUT ?= 600
EQUIV_TOP_SCRIPTS := tests/equiv/elaborate_boxed.tcl tests/equiv/unit_boxes.py
EQUIV_BOXES        = $(filter-out tenc,$(EQUIV_MODULES))
EQUIV_ENCODERS    := 1 2 3
EQUIV_BASE_RTL     = $(addprefix $(EQUIV_DIR)/base_rtl/,$(EQUIV_BASE_FILES))

.PHONY: equiv_top equiv_top_glue equiv_top_bad equiv_top_case

# One boxed comparison: $(1) folder, $(2) label, $(3) time limit in seconds, $(4) top module,
# $(5) 1.0 files, $(6) 1.1 files, $(7) boxes, $(8) parameter overrides of the top.
define equiv_boxed_run
	mkdir -p $(1)
	rm -f $(1)/result.txt $(1)/status.txt
	EQUIV_TOP=$(4) EQUIV_BOXES="$(7)" EQUIV_PARAMETERS="$(8)" EQUIV_FILES="$(EQUIV_MODELS) $(filter-out $(EQUIV_SRAMS),$(5))" \
	  EQUIV_JSON=$(1)/gold_elaborated.json yosys -q -c tests/equiv/elaborate_boxed.tcl > $(1)/gold_elaborate.log 2>&1 || (tail -20 $(1)/gold_elaborate.log; exit 1)
	EQUIV_TOP=$(4) EQUIV_BOXES="$(7)" EQUIV_PARAMETERS="$(8)" EQUIV_FILES="$(EQUIV_MODELS) $(filter-out $(EQUIV_SRAMS),$(6))" \
	  EQUIV_JSON=$(1)/gate_elaborated.json yosys -q -c tests/equiv/elaborate_boxed.tcl > $(1)/gate_elaborate.log 2>&1 || (tail -20 $(1)/gate_elaborate.log; exit 1)
	EQUIV_BOXES="$(7)" python3 tests/equiv/unit_boxes.py $(1)/gold_elaborated.json $(1)/gold_boxed.json gold tests/equiv/apart.txt $(1)/gold_boxes.txt
	EQUIV_BOXES="$(7)" python3 tests/equiv/unit_boxes.py $(1)/gate_elaborated.json $(1)/gate_boxed.json gate tests/equiv/apart.txt $(1)/gate_boxes.txt
	diff $(1)/gold_boxes.txt $(1)/gate_boxes.txt
	EQUIV_FILES="$(5)" python3 tests/equiv/gate_to_enable.py $(1)/gold_boxed.json $(1)/gold.json gold tests/equiv/apart.txt
	EQUIV_FILES="$(6)" python3 tests/equiv/gate_to_enable.py $(1)/gate_boxed.json $(1)/gate.json gate tests/equiv/apart.txt
	@EQUIV_GOLD=$(1)/gold.json EQUIV_GATE=$(1)/gate.json EQUIV_STATUS=$(1)/status.txt \
	  timeout $(3) yosys -c tests/equiv/compare.tcl > $(1)/compare.log 2>&1; \
	  status=$$?; \
	  seconds=$$(grep -o "time: [0-9.]*s" $(1)/compare.log | tail -1); \
	  if [ $$status -eq 0 ]; then echo "$(2) PROVED ($$seconds)" | tee $(1)/result.txt; \
	  elif [ $$status -eq 124 ]; then echo "$(2) FAILED (undecided after $(3) s)" | tee $(1)/result.txt; \
	  elif [ -s $(1)/status.txt ]; then \
	    echo "$(2) FAILED ($$(grep -c 'Unproven' $(1)/status.txt) of $$(sed -n 's/^Found \([0-9]*\) .equiv cells.*/\1/p' $(1)/status.txt) points unproven)" | tee $(1)/result.txt; \
	    grep Unproven $(1)/status.txt | awk '{ sub(/_gold$$/, "", $$4); print $$4 }' | sort | uniq -c | sort -rn | head -20; \
	  else echo "$(2) FAILED (no comparison, see compare.log)" | tee $(1)/result.txt; tail -3 $(1)/compare.log; fi; \
	  exit $$status
endef

equiv_top: $(EQUIV_SCRIPTS) $(EQUIV_TOP_SCRIPTS) equiv_base_rtl
	test -z "$(filter %_pkg.sv $(EQUIV_FIXED),$(EQUIV_CHANGED))"
	@echo "boxes: $(EQUIV_BOXES)"
	status=0; \
	$(MAKE) --no-print-directory -k $(addprefix equiv_tenc_,$(EQUIV_BOXES)) $(addprefix equiv_top_encoder_,$(EQUIV_ENCODERS)) \
	  equiv_top_glue || status=1; \
	cat $(addsuffix /result.txt,$(addprefix $(EQUIV_DIR)/tenc/,$(EQUIV_BOXES)) \
	  $(addprefix $(EQUIV_TOP_DIR)/tenc_bool_encoder_,$(EQUIV_ENCODERS)) $(EQUIV_TOP_DIR)/tenc) | tee $(EQUIV_DIR)/top_summary.txt; \
	exit $$status

equiv_top_encoder_%:
	$(call equiv_boxed_run,$(EQUIV_TOP_DIR)/tenc_bool_encoder_$*,tenc_bool_encoder INDEX=$*,$(EQUIV_TIMEOUT),tenc_bool_encoder,$(EQUIV_BASE_RTL),$(RTL_FILES),,INDEX=$*)

equiv_top_glue:
	$(call equiv_boxed_run,$(EQUIV_TOP_DIR)/tenc,tenc with boxed units,$(EQUIV_TOP_TIMEOUT),tenc,$(EQUIV_BASE_RTL),$(RTL_FILES),$(EQUIV_BOXES),)

# The copy of the 1.1 top with the fill_pop connections of the two refill queues swapped must fail,
# and at both queues' fill_pop inputs, so success here means the comparison caught it.
equiv_top_bad: $(EQUIV_SCRIPTS) $(EQUIV_TOP_SCRIPTS) tests/cases/equiv_top_fill_pop_swapped.sed equiv_base_rtl
	mkdir -p $(EQUIV_TOP_DIR)/bad_fill_pop_swapped
	sed -f tests/cases/equiv_top_fill_pop_swapped.sed rtl/tenc.sv > $(EQUIV_TOP_DIR)/bad_fill_pop_swapped/tenc.sv
	! cmp -s rtl/tenc.sv $(EQUIV_TOP_DIR)/bad_fill_pop_swapped/tenc.sv
	! $(MAKE) --no-print-directory equiv_top_case
	grep -q "FAILED" $(EQUIV_TOP_DIR)/bad_fill_pop_swapped/result.txt
	grep -m 1 'Unproven .*\\u_refill_even\.fill_pop_gold' $(EQUIV_TOP_DIR)/bad_fill_pop_swapped/status.txt
	grep -m 1 'Unproven .*\\u_refill_odd\.fill_pop_gold' $(EQUIV_TOP_DIR)/bad_fill_pop_swapped/status.txt

equiv_top_case:
	$(call equiv_boxed_run,$(EQUIV_TOP_DIR)/bad_fill_pop_swapped,tenc with boxed units and fill_pop swapped,$(EQUIV_TOP_TIMEOUT),tenc,$(EQUIV_BASE_RTL),$(subst rtl/tenc.sv,$(EQUIV_TOP_DIR)/bad_fill_pop_swapped/tenc.sv,$(RTL_FILES)),$(EQUIV_BOXES),)

# GATING TESTS
# The scan clock test runs tenc with test_mode high and checks that every gated clock follows
# its clock. The lockstep test runs the locked testbench on release 1.0 and 1.1 side by side and
# compares every register that both have, on every cycle of every run.
GATING_DIR    := build/gating
GATING_THREADS ?= 1
GATING_FLAGS  := --binary --timing -j $(GATING_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL
GATING_RUNS    = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
GATING_PERIOD  = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: gating gating_scan gating_lockstep gating_bad gating_scan_case gating_lockstep_case

GATING_LIBS := $(foreach lib,sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C \
                 sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C \
                 sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C, \
                 read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/$(lib).lib;)

# $(1) folder, $(2) RTL files
define gating_scan_run
	mkdir -p $(1)
	yosys -q -p "$(GATING_LIBS) read_slang --ignore-assertions --top tenc --blackboxed-module tenc_clock_gate $(2); hierarchy -top tenc; flatten; tee -q -o $(1)/gates.txt select -count t:tenc_clock_gate" > $(1)/count.log 2>&1 || (tail -5 $(1)/count.log; exit 1)
	verilator $(GATING_FLAGS) --top-module tenc_scan_clock_tb -Mdir $(1)/obj tests/gating/sg13g2_slgcp_1.sv $(2) \
	  $(SRAM_MODELS) tests/gating/tenc_scan_clock_tb.sv > $(1)/compile.log 2>&1 || (grep -m 10 "%Error" $(1)/compile.log; exit 1)
	$(1)/obj/Vtenc_scan_clock_tb +gates=$$(grep -o "[0-9]*" $(1)/gates.txt | head -1) > $(1)/run.log 2>&1; \
	  grep -E "^FAIL|reported|PASS" $(1)/run.log; grep -q "^PASS scan clocks" $(1)/run.log
endef

gating_scan: $(RTL_FILES) tests/gating/tenc_scan_clock_tb.sv tests/gating/sg13g2_slgcp_1.sv
	$(call gating_scan_run,$(GATING_DIR)/scan,$(RTL_FILES))

# $(1) folder, $(2) 1.1 RTL files
define gating_lockstep_run
	mkdir -p $(1)
	LOCKSTEP_TOP=tenc_release_10 LOCKSTEP_OUT=$(1)/release_10 LOCKSTEP_FILES="$(addprefix $(EQUIV_DIR)/base_rtl/,$(EQUIV_BASE_FILES))" \
	  yosys -q -c tests/gating/lockstep.tcl > $(1)/release_10.log 2>&1 || (tail -20 $(1)/release_10.log; exit 1)
	LOCKSTEP_TOP=tenc_release_11 LOCKSTEP_OUT=$(1)/release_11 LOCKSTEP_FILES="$(2)" \
	  yosys -q -c tests/gating/lockstep.tcl > $(1)/release_11.log 2>&1 || (tail -20 $(1)/release_11.log; exit 1)
	LOCKSTEP_FILES="$(2)" python3 tests/gating/lockstep.py $(1)/release_10.json $(1)/release_11.json tests/equiv/apart.txt $(1)/tenc_lockstep.sv
	verilator $(GATING_FLAGS) --top-module tenc_tb -Mdir $(1)/obj rtl/tenc_pkg.sv rtl/tenc_cost_pkg.sv tests/units/models/sg13g2_slgcp_1.sv \
	  $(1)/release_10.v $(1)/release_11.v $(1)/tenc_lockstep.sv $(SRAM_MODELS) tb/tenc_model_pkg.sv tb/tenc_stim_pkg.sv tb/tenc_tb.sv \
	  > $(1)/compile.log 2>&1 || (grep -m 10 "%Error" $(1)/compile.log; exit 1)
	status=0; \
	for run in $(GATING_RUNS); do \
	  timeout 600 $(1)/obj/Vtenc_tb $$(echo $$run | tr ',' ' ') +period_ns=$(GATING_PERIOD) > $(1)/$$run.log 2>&1; \
	  echo "$$run: $$(grep -E '^GATING (PASS|FAIL [0-9])' $(1)/$$run.log || echo 'no GATING line') $$(grep -c 'BENCH PASS' $(1)/$$run.log) bench pass"; \
	  grep -q "^GATING PASS" $(1)/$$run.log || status=1; \
	done; \
	exit $$status
endef

gating_lockstep: $(RTL_FILES) tests/gating/lockstep.tcl tests/gating/lockstep.py tests/equiv/apart.txt equiv_base_rtl
	$(call gating_lockstep_run,$(GATING_DIR)/lockstep,$(RTL_FILES))

gating: gating_scan gating_lockstep

# The scan clock test must fail with the test pin of one gate tied low (a register-level gate in
# the token fetch, and a lane gate, which the mutant check sets aside), and the lockstep test with
# one gate enable short of a term, so success here means each was caught.
GATING_SCAN_CASES := token_fetch_test_pin_tied:tenc_token_fetch:u_fetch.u_gate_entry \
                     search_lane_test_pin_tied:tenc_search:u_search.g_lane.0..u_clock_gate

gating_bad: tests/cases/token_fetch_test_pin_tied.sed tests/cases/search_lane_test_pin_tied.sed \
            tests/cases/token_fetch_gate_term_dropped.sed equiv_base_rtl
	for entry in $(GATING_SCAN_CASES); do \
	  case=$$(echo $$entry | cut -d: -f1); module=$$(echo $$entry | cut -d: -f2); gate=$$(echo $$entry | cut -d: -f3); \
	  mkdir -p $(GATING_DIR)/scan_$$case; \
	  sed -f tests/cases/$$case.sed rtl/$$module.sv > $(GATING_DIR)/scan_$$case/$$module.sv; \
	  ! cmp -s rtl/$$module.sv $(GATING_DIR)/scan_$$case/$$module.sv || exit 1; \
	  ! $(MAKE) --no-print-directory gating_scan_case GATING_CASE=$$case GATING_MODULE=$$module || exit 1; \
	  grep "^FAIL .*$$gate" $(GATING_DIR)/scan_$$case/run.log || exit 1; \
	done
	mkdir -p $(GATING_DIR)/lockstep_bad
	sed -f tests/cases/token_fetch_gate_term_dropped.sed rtl/tenc_token_fetch.sv > $(GATING_DIR)/lockstep_bad/tenc_token_fetch.sv
	! $(MAKE) --no-print-directory gating_lockstep_case GATING_RUNS=+test=workload
	grep -m 4 "^GATING FAIL .*u_fetch" $(GATING_DIR)/lockstep_bad/+test=workload.log

gating_scan_case:
	$(call gating_scan_run,$(GATING_DIR)/scan_$(GATING_CASE),$(subst rtl/$(GATING_MODULE).sv,$(GATING_DIR)/scan_$(GATING_CASE)/$(GATING_MODULE).sv,$(RTL_FILES)))

gating_lockstep_case:
	$(call gating_lockstep_run,$(GATING_DIR)/lockstep_bad,$(subst rtl/tenc_token_fetch.sv,$(GATING_DIR)/lockstep_bad/tenc_token_fetch.sv,$(RTL_FILES)))
