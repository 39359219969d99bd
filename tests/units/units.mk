UNITS_MK    := $(lastword $(MAKEFILE_LIST))
UNITS_BUILD := build/units
UNITS_FRONT := count_unit_tb packer_tb queue_tb front_tb

.PHONY: units units_bad $(addprefix unit_,$(UNITS_FRONT) coder search)

# UNIT BENCHES
# The benches run one after another, because each build already takes three
# Verilator threads. Every bench runs to its end even when one before it
# failed, and the target fails if any did.
units:
	@mkdir -p $(UNITS_BUILD)
	@status=0; start=$$(date +%s); \
	for bench in $(UNITS_FRONT) coder search; do \
	  $(MAKE) --no-print-directory -f $(UNITS_MK) unit_$$bench || status=1; \
	done; \
	echo "units: $$(( $$(date +%s) - start )) s in all"; \
	exit $$status

# A bench passes when its command ends with status 0 and prints a result
# line. A bench that runs past its limit fails with status 124.
define unit_run
	@mkdir -p $(UNITS_BUILD)
	@start=$$(date +%s); \
	timeout $(2) $(3) > $(UNITS_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -E "$(4)" $(UNITS_BUILD)/$(1).log || { echo "$(1): no result line"; status=1; }; \
	if [ $$status -ne 0 ]; then \
	  tail -n 5 $(UNITS_BUILD)/$(1).log; \
	  grep -sh -m 3 "^%Error" $(UNITS_BUILD)/$(1)/*.build.log; \
	fi; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

$(addprefix unit_,$(UNITS_FRONT)): unit_%:
	$(call unit_run,$*,900,$(MAKE) --no-print-directory -C tests/units/front $* BUILD=$(CURDIR)/$(UNITS_BUILD)/front,^(PASS|FAIL))

unit_coder:
	$(call unit_run,coder,1200,$(MAKE) --no-print-directory -C tests/units/coder all BUILD_DIR=$(CURDIR)/$(UNITS_BUILD)/coder,: BENCH)

unit_search:
	$(call unit_run,search,2400,env UNIT_OUT=$(CURDIR)/$(UNITS_BUILD)/search sh tests/units/search/run.sh,^(PASS|FAIL))

# DAMAGED REFILL QUEUE
# queue_tb runs on a copy of the RTL whose refill queue takes its room flags,
# input beat register and reserve pointers from the registered drop decision.
# The bench must fail with a failed refill restart case, so success here means
# the damage was caught.
UNITS_BAD := $(UNITS_BUILD)/refill_drop_registered

units_bad:
	rm -rf $(UNITS_BAD)
	mkdir -p $(UNITS_BAD)
	cp -r rtl $(UNITS_BAD)/rtl
	sed -f tests/cases/refill_drop_registered.sed rtl/tenc_refill_queue.sv > $(UNITS_BAD)/rtl/tenc_refill_queue.sv
	test $$(diff rtl/tenc_refill_queue.sv $(UNITS_BAD)/rtl/tenc_refill_queue.sv | grep -c "^>") -eq 3
	! timeout 900 $(MAKE) --no-print-directory -C tests/units/front queue_tb BUILD=$(CURDIR)/$(UNITS_BAD)/front \
	  RTL=$(CURDIR)/$(UNITS_BAD)/rtl > $(UNITS_BAD)/queue_tb.log 2>&1
	grep -E "^FAIL refill restart" $(UNITS_BAD)/queue_tb.log
	grep -E "^FAIL queues" $(UNITS_BAD)/queue_tb.log
