# Kippen-PCD build

CONFIG := signoff/kippen_pcd.toml
SIGNOFF_CORES ?= 4

include tools/flow.mk
include tools/power.mk
include tools/equivalence.mk
include tools/scan.mk
include tools/views.mk
include tools/handoff.mk
include tools/count.mk

.PHONY: test ci model cases unit chain chain-sim function function-135 design-135 check-design-135 check-capture check-capture-negative netlist-tests early spare-report placed-gate layout-check readme-picture spare-picture signoff release drc-extra check-reset-assert check-reset-assert-negative

# Everything that CI runs, with one summary line at the end
test: ci

ci:
	sh scripts/ci.sh

# Reference model and its generated cases
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# Unit testbenches of the RTL
unit:
	sh tests/unit/run_rtu_units.sh
	sh tests/unit/run_ct_units.sh
	sh tests/unit/run_regs.sh

# Four copies chained on the timing bus
chain:
	sh tests/chain/run_chain.sh

chain-sim:
	sh tools/chain_sim.sh

# Sign-off checks that need only the sources
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# The bench at the 135 MHz grade's clk period
function-135:
	signoff run signoff/kippen_pcd_135.toml --only lock,design,bench --out build/signoff/function_135 -j $(SIGNOFF_CORES)

# Constraints and taps on the placed layout
EARLY_OUT ?= build/signoff/early
early: place-def
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb.def --out $(EARLY_OUT) -j $(SIGNOFF_CORES)

# Gates on the placed design: constraints, macros and supplies, then the
# floorplan and scan targets
placed-gate: check-placed

layout-check: check-layout

# Small picture of the routed layout for the README, drawn by KLayout from
# the DEF: macros labelled, cells as boxes, signal wiring left out
readme-picture: final-def
	python3 $(PROJECT_DIR)/flow/picture_layout.py --def $(RESULTS)/6_final.def --png $(PROJECT_DIR)/runs/layout.png --width 640 \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

# Picture of the spare cells of the routed layout, for a later metal-only
# change
spare-picture: final-def
	python3 $(PROJECT_DIR)/flow/picture_layout.py --def $(RESULTS)/6_final.def --png $(PROJECT_DIR)/runs/spares.png \
	  --width 1280 --spares spare_ \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

# The views include the constraints of each mode, the parasitics of each
# corner and the scan chains
views: handoff

# Spare cells of the routed base and its utilization with and without them
spare-report: final-def
	python3 $(PROJECT_DIR)/scripts/spare_report.py --def $(RESULTS)/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

# The LEF's pins against release 1.2's, so that the macro drops into the
# same column; the negative check moves one pin and must fail
PINS_RECORD := runs/pins_1_2.txt

check-pins:
	python3 scripts/lef_pins.py build/views/kippen_pcd.lef --against $(PINS_RECORD)

check-pins-negative:
	@mkdir -p build/pins
	awk '/PIN rpt_valid/ {pin = 1} pin && /^ *RECT / {$$3 = $$3 + 0.42; $$5 = $$5 + 0.42; pin = 0} {print}' build/views/kippen_pcd.lef > build/pins/moved.lef
	@if python3 scripts/lef_pins.py build/pins/moved.lef --against $(PINS_RECORD); then \
	  echo "pins: FAIL, a moved pin was not found"; exit 1; else echo "pins: the moved pin was found, as it must be"; fi

# The layout, its views and whole sign-off runs at both grades, and the
# project's own checks
signoff:
	sh scripts/signoff.sh

# The release bars at both grades, on the layout that make signoff built:
# nothing may be open, and every figure must match runs/signoff.csv
RELEASE_CONFIGS := $(CONFIG) signoff/kippen_pcd_135.toml
release: final-def
	status=0; for config in $(RELEASE_CONFIGS); do \
	  signoff run $$config --release --out build/signoff/release_$$(basename $$config .toml) -j 8 || status=1; \
	done; exit $$status

# SRAM capture registers on the routed layout, from a sign-off run of the
# 135 MHz grade: one load on each data output, at its pin, clocked no
# earlier than the macro; the negative check moves one register away
CAPTURE_RUN ?= build/signoff/kippen_pcd_135

check-capture:
	sh scripts/check_capture.sh $(CAPTURE_RUN) build/capture/capture.rpt

check-capture-negative:
	sh scripts/check_capture.sh $(CAPTURE_RUN) build/capture/capture_negative.rpt --negative

# No clear of a flip-flop reaches the replica RAM's pin registers or clock
# gate, at every corner of a sign-off run of the 135 MHz grade; the
# negative check gives the synchronizer and one register their clears back
RESET_RUN ?= build/signoff/kippen_pcd_135

check-reset-assert:
	sh scripts/check_reset_assert.sh $(RESET_RUN) build/reset_assert

check-reset-assert-negative:
	sh scripts/check_reset_assert.sh $(RESET_RUN) build/reset_assert_negative --negative

# The 135 MHz grade's design file is design.json at clk 7.40 ns, written by
# scripts/grade_design.py
design-135:
	python3 scripts/grade_design.py --period 7.40 --out design_135.json

check-design-135:
	python3 scripts/grade_design.py --period 7.40 --out design_135.json --check

# Late-window sweep on the synthesized and routed netlists as built
netlist-tests:
	sh tests/late_window/netlists.sh

# The kit's extra DRC rules on the routed GDS, which the whole run leaves out.
# They take about two hours here, so the copy of the configuration raises
# every time-out fourfold. CONFIG=signoff/kippen_pcd_135.toml runs them
# with the 135 MHz grade's configuration, on the same layout.
EXTRA_CONFIG := build/signoff/kippen_pcd_extra.toml
EXTRA_PARTS := build/signoff/kippen_pcd_parts_extra.toml

drc-extra: final-def
	@mkdir -p $(dir $(EXTRA_CONFIG))
	sed -e 's/^extra_rules = false/extra_rules = true/' signoff/kippen_pcd_parts.toml > $(EXTRA_PARTS)
	sed -e 's,"signoff/kippen_pcd_parts.toml","$(EXTRA_PARTS)",' -e 's/^design = /patience = 4\ndesign = /' $(CONFIG) > $(EXTRA_CONFIG)
	@grep -q '^extra_rules = true' $(EXTRA_PARTS) || { echo "drc-extra: extra_rules not found in signoff/kippen_pcd_parts.toml"; exit 1; }
	@grep -q '$(EXTRA_PARTS)' $(EXTRA_CONFIG) || { echo "drc-extra: the shared settings are not included by $(CONFIG)"; exit 1; }
	@grep -q '^patience = 4' $(EXTRA_CONFIG) || { echo "drc-extra: design key not found in $(CONFIG)"; exit 1; }
	signoff run $(EXTRA_CONFIG) --only drc --out build/signoff/drc-extra -j 3
