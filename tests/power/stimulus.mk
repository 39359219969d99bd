# STIMULUS OF THE UNSEEDED WORKLOAD
# The locked bench gave 11,080 tokens on release 1.0 and 11,217 on release 1.1 in sign-off. Its
# always blocks take their $urandom draws from one generator, in an order that Verilator fixes when
# it builds the whole design, so the 1.1 RTL deals the same draws to part_ready and hdr_ready the
# other way round. The runs below show that the random start draws nothing from that stream, that
# both sign-off counts repeat, and that until the first change the releases differ only by that swap.
STIM_DIR     ?= $(or $(OWN_CHECKS),build/own_checks)/stimulus
STIM_JOBS    ?= 2
STIM_RUN     ?= +test=workload
STIM_SIGNOFF ?= 11080 2.960 11217 3.043
STIM_MODELS   = tests/units/models/sg13g2_slgcp_1.sv $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
STIM_BENCH    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
STIM_FLAGS   := --binary --timing -j $(STIM_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module tenc_tb
# name:plusargs (commas for spaces)
STIM_CASES   := zero:+verilator+seed+1 \
                random:+verilator+rand+reset+2,+verilator+seed+1 \
                ones:+verilator+rand+reset+1,+verilator+seed+1 \
                random4:+verilator+rand+reset+2,+verilator+seed+4 \
                seed1:+verilator+seed+1,+seed=1 \
                seed1_random4:+verilator+rand+reset+2,+verilator+seed+4,+seed=1 \
                seed2:+verilator+seed+1,+seed=2
.PHONY: stimulus_seed stimulus_seed_bad stimulus_seed_runs

# Bound to tenc: each core cycle after reset, ref_in (bench draws), the two bench readies that draw,
# and the core outputs.
define STIM_TRACE
// Written by tests/power/stimulus.mk.
module stim_trace (
  input logic core_clk, core_rst_n, tok_valid, tok_ready, part_valid, part_ready, hdr_valid, hdr_ready,
  input logic [135:0] ref_in, input logic [31:0] part_data, input logic [15:0] hdr_data);
  int cycle = 0;
  always @(posedge core_clk) if (core_rst_n) begin
    cycle <= cycle + 1;
    $$display("STIM c %0d %h %b %b %b %b %b %h %h", cycle, ref_in, part_ready, hdr_ready, tok_ready, part_valid, hdr_valid,
             part_valid ? part_data : 32'h0, hdr_valid ? hdr_data : 16'h0);
  end
endmodule
bind tenc stim_trace stim_trace_i (.*);
endef

$(STIM_DIR)/.folder:
	mkdir -p $(STIM_DIR)/r10 $(STIM_DIR)/r11
	touch $@

$(STIM_DIR)/stim_trace.sv: tests/power/stimulus.mk | $(STIM_DIR)/.folder
	$(file >$@,$(STIM_TRACE))

# $(1) folder, $(2) RTL files
define stim_build
	verilator $(STIM_FLAGS) -Mdir $(1)/obj $(STIM_MODELS) $(2) $(STIM_BENCH) $(STIM_DIR)/stim_trace.sv \
	  > $(1)/build.log 2>&1 || (grep -m 10 "%Error" $(1)/build.log; exit 1)
endef

# The 1.0 RTL is the copy that the gating equivalence writes from git.
$(STIM_DIR)/r10/obj/Vtenc_tb: $(EQUIV_BASE_STAMP) $(STIM_DIR)/stim_trace.sv $(STIM_BENCH)
	$(call stim_build,$(STIM_DIR)/r10,$(addprefix $(EQUIV_DIR)/base_rtl/,$(EQUIV_BASE_FILES)))

$(STIM_DIR)/r11/obj/Vtenc_tb: $(RTL_FILES) $(STIM_DIR)/stim_trace.sv $(STIM_BENCH)
	$(call stim_build,$(STIM_DIR)/r11,$(RTL_FILES))

# Every case on both releases, from the project's root as sign-off runs them, and a table.
stimulus_seed_runs: $(STIM_DIR)/r10/obj/Vtenc_tb $(STIM_DIR)/r11/obj/Vtenc_tb
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	printf "%-14s %-58s %-30s %s\n" case plusargs "1.0 tokens bools cycles b/cyc" "1.1 tokens bools cycles b/cyc"; \
	for entry in $(STIM_CASES); do \
	  name=$${entry%%:*}; args=$$(echo $${entry#*:} | tr ',' ' '); \
	  for r in r10 r11; do \
	    log=$(STIM_DIR)/$$r/$$name.log; \
	    timeout 300 $(STIM_DIR)/$$r/obj/Vtenc_tb $$args $(STIM_RUN) +period_ns=$$period > $$log 2>&1; \
	    grep -q "^BENCH PASS" $$log || { echo "FAIL $$r $$name: no BENCH PASS, see $$log"; exit 1; }; \
	    echo "$$(sed -n 's/^workload: [0-9]* frames, \([0-9]*\) tokens, \([0-9]*\) bools,.*/\1 \2/p' $$log) $$(sed -n 's/.* \([0-9]*\) core cycles$$/\1/p' $$log) $$(sed -n 's/^FIGURE bools_per_cycle //p' $$log)" > $(STIM_DIR)/$$r/$$name.counts; \
	  done; \
	  printf "%-14s %-58s %-30s %s\n" $$name "$$args" "$$(cat $(STIM_DIR)/r10/$$name.counts)" "$$(cat $(STIM_DIR)/r11/$$name.counts)"; \
	done

# $(1) log, $(2) other log, $(3) label. Passes where the two runs drew the same values from one
# stream and dealt them out to part_ready and hdr_ready in another order.
define stim_order_check
	grep -E "^frame [01]:" $(1) > $(STIM_DIR)/order.a; grep -E "^frame [01]:" $(2) > $(STIM_DIR)/order.b; \
	if [ -s $(STIM_DIR)/order.a ] && cmp -s $(STIM_DIR)/order.a $(STIM_DIR)/order.b; then frames=0; \
	  echo "PASS order $(3): frames 0 and 1 (drawn before the clocks run) agree"; \
	else frames=1; echo "FAIL order $(3): frames 0 and 1 differ, so the runs did not draw the same values"; fi; \
	grep "^STIM c " $(1) > $(STIM_DIR)/order.a; grep "^STIM c " $(2) > $(STIM_DIR)/order.b; \
	paste -d' ' $(STIM_DIR)/order.a $(STIM_DIR)/order.b | awk -v label="$(3)" ' \
	  $$4 != $$15 || $$7 != $$18 || $$8 != $$19 || $$9 != $$20 || $$10 != $$21 || $$11 != $$22 { first = $$3; exit } \
	  { same++; if ($$5 != $$16 || $$6 != $$17) { apart++; if ($$5 == $$17 && $$6 == $$16) swapped++ } } \
	  END { ok = same >= 100 && apart >= 1 && swapped == apart; \
	        printf "%s order %s: ref_in and core outputs agree for %d cycles (first change at %s); part_ready/hdr_ready differ in %d of them, %d as the pair swapped\n", \
	               ok ? "PASS" : "FAIL", label, same, first == "" ? "none" : "cycle " first, apart, swapped; exit !ok }' \
	  && exit $$frames
endef

stimulus_seed: stimulus_seed_runs
	@status=0; \
	for r in r10 r11; do \
	  for name in random ones; do \
	    cmp -s $(STIM_DIR)/$$r/zero.counts $(STIM_DIR)/$$r/$$name.counts || { echo "FAIL start $$r: $$name differs from zero"; status=1; }; \
	  done; \
	  cmp -s $(STIM_DIR)/$$r/seed1.counts $(STIM_DIR)/$$r/seed1_random4.counts || { echo "FAIL start $$r: seed1_random4 differs from seed1"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "PASS start: in each release zero, ones and random starts give the same counts (and +seed=1 from zeros and random4)"; \
	set -- $(STIM_SIGNOFF); \
	got="$$(cut -d' ' -f1,4 $(STIM_DIR)/r10/zero.counts) $$(cut -d' ' -f1,4 $(STIM_DIR)/r11/zero.counts)"; \
	if [ "$$got" = "$$*" ]; then echo "PASS signoff: unseeded tokens and bools a cycle $$got (1.0 then 1.1)"; \
	else echo "FAIL signoff: unseeded gives $$got, sign-off gave $$*"; status=1; fi; \
	if cmp -s $(STIM_DIR)/r10/seed1.counts $(STIM_DIR)/r11/seed1.counts; then echo "FAIL seed1: 1.0 and 1.1 agree with +seed=1"; status=1; \
	else echo "PASS seed1: with +seed=1 1.0 and 1.1 still differ ($$(cat $(STIM_DIR)/r10/seed1.counts) against $$(cat $(STIM_DIR)/r11/seed1.counts))"; fi; \
	exit $$status
	@$(call stim_order_check,$(STIM_DIR)/r10/seed1.log,$(STIM_DIR)/r11/seed1.log,1.0/1.1 +seed=1)
	@$(call stim_order_check,$(STIM_DIR)/r10/seed2.log,$(STIM_DIR)/r11/seed2.log,1.0/1.1 +seed=2)
	@$(call stim_order_check,$(STIM_DIR)/r10/zero.log,$(STIM_DIR)/r11/zero.log,1.0/1.1 unseeded)

# One release with two bench seeds: different draws, so the order check must fail.
stimulus_seed_bad: stimulus_seed_runs
	@! ( $(call stim_order_check,$(STIM_DIR)/r10/seed1.log,$(STIM_DIR)/r10/seed2.log,1.0 +seed=1/+seed=2) )
	@echo "stimulus_seed_bad: the order check failed on two bench seeds, as it must"
