ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/units_front
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL     := $(ROOT)/rtl
MACRO   := $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
VERILATOR_FLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL

BENCHES := count_unit_tb packer_tb queue_tb front_tb

count_unit_tb_SOURCES := ../models/sg13g2_slgcp_1.sv $(RTL)/tenc_clock_gate.sv $(RTL)/tenc_sram_2p_512x32.sv \
                         $(RTL)/tenc_count_unit.sv $(MACRO)
packer_tb_SOURCES     := ../models/sg13g2_slgcp_1.sv $(RTL)/tenc_clock_gate.sv $(RTL)/tenc_packer.sv
queue_tb_SOURCES      := ../models/sg13g2_slgcp_1.sv $(RTL)/tenc_clock_gate.sv $(RTL)/tenc_sync.sv \
                         $(RTL)/tenc_reset_sync.sv $(RTL)/tenc_queue_link.sv $(RTL)/tenc_spill_queue.sv \
                         $(RTL)/tenc_refill_queue.sv $(RTL)/tenc_refill_port.sv $(RTL)/tenc_sram_2p_512x32.sv $(MACRO)
front_tb_SOURCES      := ../models/sg13g2_slgcp_1.sv $(RTL)/tenc_ingest.sv $(RTL)/tenc_frame_ctrl.sv \
                         $(RTL)/tenc_count_unit.sv $(RTL)/tenc_clock_gate.sv $(RTL)/tenc_packer.sv \
                         $(RTL)/tenc_sync.sv $(RTL)/tenc_queue_link.sv $(RTL)/tenc_spill_queue.sv \
                         $(RTL)/tenc_sram_2p_512x32.sv $(MACRO)

.PHONY: all $(BENCHES)

all: $(BENCHES)

# Each bench prints PASS or FAIL; a FAIL line fails the target
$(BENCHES):
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module $@ -Mdir $(BUILD)/$@ \
	  $(RTL)/tenc_pkg.sv $@.sv $($@_SOURCES)
	$(BUILD)/$@/V$@ | tee $(BUILD)/$@.log
	grep -q '^PASS' $(BUILD)/$@.log
