# Scan shift and reset checks on netlists

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_VARIANT := $(or $(FLOW_VARIANT),base)
SCAN_NETLIST ?= $(SCAN_ROOT)/build/flow/results/ihp-sg13g2/kippen_pcd/$(SCAN_VARIANT)/6_final.v
SCAN_STITCH_LOG ?= $(SCAN_ROOT)/build/flow/logs/ihp-sg13g2/kippen_pcd/$(SCAN_VARIANT)/3_3_place_gp.log
SCAN_SYNTH_NETLIST ?= $(SCAN_ROOT)/build/flow/synth/$(SCAN_VARIANT)/synth.v
SCAN_BUILD := $(SCAN_ROOT)/build/scan
SCAN_SEED ?= 1

.PHONY: scan-shift scan-shift-negative reset-check-netlists

# Shift through all nine chains of the final netlist
scan-shift:
	sh $(SCAN_ROOT)/tools/scan_shift.sh --netlist $(SCAN_NETLIST) --stitch-log $(SCAN_STITCH_LOG) \
	  --name final --seed $(SCAN_SEED)

# Cut one scan input in a copy of the netlist, which must fail
scan-shift-negative:
	@mkdir -p $(SCAN_BUILD)/negative
	awk '/\.SCD\(/ && ++count == 2500 { sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)") } 1' \
	  $(SCAN_NETLIST) > $(SCAN_BUILD)/negative/6_final_cut.v
	@diff $(SCAN_NETLIST) $(SCAN_BUILD)/negative/6_final_cut.v | grep '^[<>]' || { echo "scan: no scan input was cut"; exit 1; }
	@if sh $(SCAN_ROOT)/tools/scan_shift.sh --netlist $(SCAN_BUILD)/negative/6_final_cut.v \
	    --stitch-log $(SCAN_STITCH_LOG) --name negative --seed $(SCAN_SEED); then \
	  echo "scan: FAIL, the cut chain passed"; exit 1; \
	fi
	@grep -q '^scan: chain [0-8] on .*, FAIL$$' $(SCAN_BUILD)/negative/sim.log \
	  || { echo "scan: FAIL, the run stopped before it judged the chains"; exit 1; }
	@echo "scan: the cut chain failed, as it must"

# Four-state reset check on the synthesized and the final netlist
reset-check-netlists:
	@mkdir -p $(SCAN_BUILD)/xcheck
	echo $(SCAN_SYNTH_NETLIST) > $(SCAN_BUILD)/xcheck/kippen_pcd_synth.f
	echo $(SCAN_NETLIST) > $(SCAN_BUILD)/xcheck/kippen_pcd_final.f
	@status=0; \
	for name in kippen_pcd_synth kippen_pcd_final; do \
	  sh $(SCAN_ROOT)/tools/xcheck.sh --netlist $(SCAN_BUILD)/xcheck/$$name.f $(SCAN_SEED) || status=1; \
	done; \
	exit $$status
