BUILD_DIR ?= build/tenc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD  := openroad -exit -no_init
export BUILD_DIR RTL_FILES

SETTINGS := flow/config.tcl flow/scripts/open.tcl constraints/tenc.sdc

.PHONY: all synth floorplan scan pdn global_place place global_route report picture flow_checks \
        check_floorplan check_floorplan_bad early bench ci clean

all: report picture

# FLOW STAGES
$(BUILD_DIR)/synth.v: flow/scripts/synth.tcl flow/config.tcl $(RTL_FILES)
	mkdir -p $(BUILD_DIR)
	yosys -c flow/scripts/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth.log; exit 1)
	grep -A4 "Chip area" $(BUILD_DIR)/synth_stat.txt

$(BUILD_DIR)/floorplan.odb: flow/scripts/floorplan.tcl $(SETTINGS) $(BUILD_DIR)/synth.v
	$(OPENROAD) flow/scripts/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/floorplan.log; exit 1)

$(BUILD_DIR)/scan.odb: flow/scripts/scan.tcl $(SETTINGS) $(BUILD_DIR)/floorplan.odb
	$(OPENROAD) flow/scripts/scan.tcl > $(BUILD_DIR)/scan.log 2>&1 || (tail -20 $(BUILD_DIR)/scan.log; exit 1)

$(BUILD_DIR)/pdn.odb: flow/scripts/pdn.tcl $(SETTINGS) $(BUILD_DIR)/scan.odb
	$(OPENROAD) flow/scripts/pdn.tcl > $(BUILD_DIR)/pdn.log 2>&1 || (tail -20 $(BUILD_DIR)/pdn.log; exit 1)

$(BUILD_DIR)/global_place.odb: flow/scripts/global_place.tcl $(SETTINGS) $(BUILD_DIR)/pdn.odb
	$(OPENROAD) flow/scripts/global_place.tcl > $(BUILD_DIR)/global_place.log 2>&1 || (tail -20 $(BUILD_DIR)/global_place.log; exit 1)

$(BUILD_DIR)/placed.odb: flow/scripts/place.tcl $(SETTINGS) $(BUILD_DIR)/global_place.odb
	$(OPENROAD) flow/scripts/place.tcl > $(BUILD_DIR)/place.log 2>&1 || (tail -20 $(BUILD_DIR)/place.log; exit 1)

$(BUILD_DIR)/global_route.odb: flow/scripts/global_route.tcl $(SETTINGS) $(BUILD_DIR)/placed.odb
	$(OPENROAD) flow/scripts/global_route.tcl > $(BUILD_DIR)/global_route.log 2>&1 || (tail -20 $(BUILD_DIR)/global_route.log; exit 1)
	grep -E "GRT-0096|overflow|Total" $(BUILD_DIR)/global_route.log | tail -8

$(BUILD_DIR)/place_report.txt: flow/scripts/report.tcl $(SETTINGS) $(BUILD_DIR)/placed.odb
	$(OPENROAD) flow/scripts/report.tcl > $(BUILD_DIR)/report.log 2>&1 || (tail -20 $(BUILD_DIR)/report.log; exit 1)
	head -12 $@

$(BUILD_DIR)/placed.png: flow/scripts/picture.tcl $(BUILD_DIR)/placed.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 || (tail -20 $(BUILD_DIR)/picture.log; exit 1)

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/placed.odb
global_route: $(BUILD_DIR)/global_route.odb
report: $(BUILD_DIR)/place_report.txt
picture: $(BUILD_DIR)/placed.png

# CHECKS
flow_checks: $(BUILD_DIR)/placed.odb
	CHECK_DB=placed.odb $(OPENROAD) flow/scripts/checks.tcl > $(BUILD_DIR)/checks.log 2>&1 || (grep -E "FAIL|Error" $(BUILD_DIR)/checks.log; exit 1)
	tail -1 $(BUILD_DIR)/checks.log

check_floorplan: $(BUILD_DIR)/placed.odb
	$(OPENROAD) tests/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan.log 2>&1 || (grep -E "^FAIL|Error" $(BUILD_DIR)/check_floorplan.log; exit 1)
	tail -1 $(BUILD_DIR)/check_floorplan.log

# The damaged copy must fail the check, so success here means the check caught it.
check_floorplan_bad: $(BUILD_DIR)/placed.odb
	! FLOORPLAN_CASE=tests/cases/floorplan_damaged.tcl $(OPENROAD) tests/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan_bad.log 2>&1
	grep -E "^FAIL" $(BUILD_DIR)/check_floorplan_bad.log

early: $(BUILD_DIR)/placed.odb
	signoff run signoff/tenc.toml --early $(BUILD_DIR)/placed.odb --out build/signoff/tenc.early

bench:
	signoff run signoff/tenc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/tenc.bench

ci: bench report flow_checks early check_floorplan check_floorplan_bad

clean:
	rm -rf $(BUILD_DIR)
