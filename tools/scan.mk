# Scan shift and reset checks on netlists

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_VARIANT := $(or $(FLOW_VARIANT),base)
SCAN_NETLIST ?= $(SCAN_ROOT)/build/flow/results/ihp-sg13g2/kippen_pcd/$(SCAN_VARIANT)/6_final.v
SCAN_STITCH_LOG ?= $(SCAN_ROOT)/build/flow/logs/ihp-sg13g2/kippen_pcd/$(SCAN_VARIANT)/3_3_place_gp.log
SCAN_SYNTH_NETLIST ?= $(SCAN_ROOT)/build/flow/synth/$(SCAN_VARIANT)/synth.v
SCAN_CHAINS ?= $(SCAN_ROOT)/build/views/kippen_pcd.chains
SCAN_BUILD ?= $(SCAN_ROOT)/build/scan
SCAN_SEED ?= 1
SCAN_SHIFT = sh $(SCAN_ROOT)/tools/scan_shift.sh --seed $(SCAN_SEED)

.PHONY: scan-shift scan-shift-negative scan-shift-negative-chains reset-check-netlists

# Shift through every chain of the final netlist as the chain description
# gives it
scan-shift: $(SCAN_CHAINS)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --stitch-log $(SCAN_STITCH_LOG) \
	  --name final --build $(SCAN_BUILD)/final

# Cut one scan input in a copy of the netlist, which must fail
scan-shift-negative: $(SCAN_CHAINS)
	@mkdir -p $(SCAN_BUILD)/negative
	awk '/\.SCD\(/ && ++count == 2500 { sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)") } 1' \
	  $(SCAN_NETLIST) > $(SCAN_BUILD)/negative/6_final_cut.v
	@diff $(SCAN_NETLIST) $(SCAN_BUILD)/negative/6_final_cut.v | grep '^[<>]' || { echo "scan: no scan input was cut"; exit 1; }
	@if $(SCAN_SHIFT) --netlist $(SCAN_BUILD)/negative/6_final_cut.v --chains $(SCAN_CHAINS) \
	    --stitch-log $(SCAN_STITCH_LOG) --name negative --build $(SCAN_BUILD)/negative; then \
	  echo "scan: FAIL, the cut chain passed"; exit 1; \
	fi
	@grep -q '^scan: chain [0-8] on .*, FAIL$$' $(SCAN_BUILD)/negative/sim.log \
	  || { echo "scan: FAIL, the run stopped before it judged the chains"; exit 1; }
	@echo "scan: the cut chain failed, as it must"

# Swap two neighbouring flip-flops in a copy of the chain description, which
# must fail on the netlist that passed
scan-shift-negative-chains: $(SCAN_CHAINS)
	@mkdir -p $(SCAN_BUILD)/negative_chains
	awk '$$1 == "chain" && $$2 == 3 { inside = 1 } \
	  inside && $$1 == "flop" && $$2 == 100 { held = $$3; next } \
	  inside && $$1 == "flop" && $$2 == 101 { print "flop 100", $$3; print "flop 101", held; inside = 0; next } 1' \
	  $(SCAN_CHAINS) > $(SCAN_BUILD)/negative_chains/swapped.chains
	@diff $(SCAN_CHAINS) $(SCAN_BUILD)/negative_chains/swapped.chains | grep '^[<>]' \
	  || { echo "scan: no flip-flops were swapped"; exit 1; }
	@if $(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --chains $(SCAN_BUILD)/negative_chains/swapped.chains \
	    --name negative_chains --build $(SCAN_BUILD)/negative_chains; then \
	  echo "scan: FAIL, the swapped description passed"; exit 1; \
	fi
	@grep -q '^scan: chain 3 on .*, FAIL$$' $(SCAN_BUILD)/negative_chains/sim.log \
	  || { echo "scan: FAIL, the run stopped before it judged chain 3"; exit 1; }
	@echo "scan: the swapped description failed, as it must"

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
