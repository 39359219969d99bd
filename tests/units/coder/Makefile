ROOT      := $(abspath ../../..)
BUILD_DIR ?= $(ROOT)/build/units/coder
TESTS     := random carry empty abort reset rate
SEEDS     ?= 1 2 3

SOURCES := $(ROOT)/rtl/tenc_pkg.sv \
           $(ROOT)/rtl/tenc_clock_gate.sv \
           $(ROOT)/rtl/tenc_token_fetch.sv \
           $(ROOT)/rtl/tenc_token_expand.sv \
           $(ROOT)/rtl/tenc_range_coder.sv \
           $(ROOT)/rtl/tenc_byte_packer.sv \
           $(ROOT)/rtl/tenc_bool_encoder.sv \
           $(ROOT)/rtl/tenc_output_arbiter.sv \
           ../models/sg13g2_slgcp_1.sv \
           tenc_coder_tb.sv

.PHONY: all build clean

all: build
	@status=0; \
	for test in $(TESTS); do \
	  for seed in $(SEEDS); do \
	    $(BUILD_DIR)/obj/Vtenc_coder_tb +test=$$test +seed=$$seed > $(BUILD_DIR)/$$test.$$seed.log 2>&1; \
	    result=`grep -h "^BENCH" $(BUILD_DIR)/$$test.$$seed.log | tail -n 1`; \
	    echo "$$test seed $$seed: $$result"; \
	    grep -h FIGURE $(BUILD_DIR)/$$test.$$seed.log || true; \
	    if [ "$$result" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(BUILD_DIR)/$$test.$$seed.log; then status=1; fi; \
	  done; \
	done; \
	exit $$status

build: $(BUILD_DIR)/obj/Vtenc_coder_tb

$(BUILD_DIR)/obj/Vtenc_coder_tb: $(SOURCES)
	mkdir -p $(BUILD_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tenc_coder_tb --Mdir $(BUILD_DIR)/obj $(SOURCES) > $(BUILD_DIR)/build.log 2>&1 \
	  || (tail -n 40 $(BUILD_DIR)/build.log; exit 1)

clean:
	rm -rf $(BUILD_DIR)
