# POWER STATES
# Idle and 720p30 traffic on a final netlist with its typical parasitics. Point the variables at
# another build folder to measure a different run.
POWER_NETLIST ?= $(BUILD_DIR)/final.v
POWER_SPEF    ?= $(BUILD_DIR)/eco_after.spef
POWER_DIR     ?= build/own_checks/power
.PHONY: power_states power_states_bad pr_power_states

power_states: tests/power/power_states.sh tests/power/tenc_power_tb.sv tests/power/power.tcl
	tests/power/power_states.sh $(POWER_NETLIST) $(POWER_SPEF) $(POWER_DIR)

$(POWER_DIR)/idle.vcd:
	$(MAKE) --no-print-directory power_states

# The copy of the idle dump without the nets named by synthesis (_N_) must fail on annotation, and
# the netlist with refill_tvalid tied low must fail the bench, because frame 0 is never coded. So
# success here means the checks caught both.
power_states_bad: $(POWER_DIR)/idle.vcd tests/cases/power_vcd_partial.sed tests/cases/power_refill_cut.sed
	sed -f tests/cases/power_vcd_partial.sed $(POWER_DIR)/idle.vcd > $(POWER_DIR)/idle_partial.vcd
	! POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_VCD=$(POWER_DIR)/idle_partial.vcd POWER_STATE=idle_partial \
	  sta -no_init -no_splash -exit -threads 1 tests/power/power.tcl > $(POWER_DIR)/idle_partial.power.log 2>&1
	grep -E "^annotated|^FAIL idle_partial: .* nets annotated" $(POWER_DIR)/idle_partial.power.log
	rm -f $(POWER_DIR)/idle_partial.vcd
	mkdir -p $(POWER_DIR)/refill_cut
	sed -f tests/cases/power_refill_cut.sed $(POWER_NETLIST) > $(POWER_DIR)/refill_cut/final.v
	! tests/power/power_states.sh $(POWER_DIR)/refill_cut/final.v $(POWER_SPEF) $(POWER_DIR)/refill_cut traffic
	grep "^FAIL frame 0 was not" $(POWER_DIR)/refill_cut/traffic.sim.log

# The drop's states on its own final netlist and typical parasitics, in a folder of its own.
pr_power_states: $(PR_DIR)/final.gds
	+$(PR_MAKE) POWER_NETLIST=$(PR_DIR)/final.v POWER_SPEF=$(PR_DIR)/eco_after.spef \
	  POWER_DIR=build/own_checks/tenc_pr/power power_states
