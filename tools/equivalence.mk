# Equivalence of the flow's netlists with the RTL

EQCHECK_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
ifndef RTL_LIST
include $(EQCHECK_TOOLS)/../flow/config.mk
endif

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
PYTHON ?= python3

EQCHECK_THREADS := 4
EQCHECK_BUDGET ?= 600
EQCHECK_CLOCKS := clk reg_clk
EQCHECK_SCAN_OUTPUTS := scan_out

# eqcheck refuses a path through a symbolic link, and build/ is usually one
EQCHECK_BUILD := $(shell readlink -m $(PROJECT_DIR)/build)/eqcheck

# Netlists of the flow
FLOW_VARIANT ?= base
EQCHECK_FLOW := $(PROJECT_DIR)/build/flow
EQCHECK_SYNTH_NETLIST ?= $(EQCHECK_FLOW)/synth/$(FLOW_VARIANT)/synth.v
EQCHECK_RESULTS := $(EQCHECK_FLOW)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
EQCHECK_PLACED_DB ?= $(lastword $(wildcard $(addprefix $(EQCHECK_RESULTS)/,3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb)))
EQCHECK_ROUTED_DB ?= $(wildcard $(EQCHECK_RESULTS)/6_final.odb)

export EQCHECK EQCHECK_THREADS EQCHECK_BUDGET EQCHECK_CLOCKS
export EQCHECK_TOP = $(DESIGN_NAME)
export EQCHECK_LIBERTY = $(SLOW_LIB_FILES)
export EQCHECK_TEMPLATE = $(EQCHECK_TOOLS)/eqcheck.yaml.in
EQCHECK_JOB := $(EQCHECK_TOOLS)/eqcheck_job.sh

EQCHECK_STAGES := $(EQCHECK_BUILD)/synthesis/stages
EQCHECK_REFERENCE := $(EQCHECK_BUILD)/reference/kippen_pcd.v
EQCHECK_REFERENCE_NO_SCAN := $(EQCHECK_BUILD)/reference/kippen_pcd_no_scan.v
EQCHECK_PLACED_NETLIST := $(EQCHECK_BUILD)/netlists/placed.v
EQCHECK_PLACED_NO_SCAN := $(EQCHECK_BUILD)/netlists/placed_no_scan.v
EQCHECK_SWAPPED_NETLIST := $(EQCHECK_BUILD)/netlists/synth_swapped.v
EQCHECK_ROUTED_NETLIST := $(EQCHECK_BUILD)/netlists/routed.v
EQCHECK_ROUTED_NO_SCAN := $(EQCHECK_BUILD)/netlists/routed_no_scan.v

.PHONY: equivalence equivalence-synth equivalence-placed equivalence-routed equivalence-negative

# Synthesis with stages
# The flow's synthesis keeps no stages, so the same script runs again here
# with them. The flow's netlist is still the one proved, and the stages
# serve only as hints, which eqcheck does not trust.
$(EQCHECK_BUILD)/synthesis/synth.v: $(RTL_LIST) $(VERILOG_FILES) $(SDC_FILE) $(EQCHECK_TOOLS)/synth.tcl $(EQCHECK_TOOLS)/synth_stages.tcl
	@mkdir -p $(@D)
	@echo "eqcheck: synthesis with stages into $(@D)"
	@cd $(PROJECT_DIR) && DESIGN_NAME=$(DESIGN_NAME) SYNTH_OUT_DIR=$(@D) SYNTH_STAGES_DIR=$(EQCHECK_STAGES) \
	SYNTH_FILE_LIST=$(RTL_LIST) SDC_FILE=$(SDC_FILE) SIGNOFF_MODE=$(SIGNOFF_MODE) \
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" SYNTH_SLOW_LIBS="$(SLOW_LIB_FILES)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" NUM_CORES=$(EQCHECK_THREADS) \
	$(GATESYN) --run-record $(@D)/run.json $(EQCHECK_TOOLS)/synth_stages.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# RTL reference
# The placed reference has no scan outputs, because the chains drive them
# in the layout while the RTL ties them low.
$(EQCHECK_REFERENCE): $(RTL_LIST) $(VERILOG_FILES)
	@mkdir -p $(@D)
	@echo "eqcheck: reference of the RTL into $@"
	@cd $(PROJECT_DIR) && $(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  --threads $(EQCHECK_THREADS) --findings $(@:.v=.findings) -o $@ $(VERILOG_FILES) > $(@:.v=.log) 2>&1 \
	  || { tail -20 $(@:.v=.log); exit 1; }

$(EQCHECK_REFERENCE_NO_SCAN): $(RTL_LIST) $(VERILOG_FILES)
	@mkdir -p $(@D)
	@echo "eqcheck: reference of the RTL without $(EQCHECK_SCAN_OUTPUTS) into $@"
	@cd $(PROJECT_DIR) && $(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  $(foreach port,$(EQCHECK_SCAN_OUTPUTS),--remove-port $(port)) \
	  --threads $(EQCHECK_THREADS) --findings $(@:.v=.findings) -o $@ $(VERILOG_FILES) > $(@:.v=.log) 2>&1 \
	  || { tail -20 $(@:.v=.log); exit 1; }

# Placed netlist
# The flow writes no netlist after placement, so the router writes one from
# the last placed database. Its copy loses the scan outputs.
$(EQCHECK_PLACED_NETLIST): $(EQCHECK_PLACED_DB) $(EQCHECK_TOOLS)/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "eqcheck: netlist of $(EQCHECK_PLACED_DB)"
	@cd $(@D) && DB_FILE=$(EQCHECK_PLACED_DB) NETLIST_FILE=$@ FILL_CELLS="$(FILL_CELLS)" \
	$(LAYPNR) -no_init -no_splash -threads $(EQCHECK_THREADS) -exit $(EQCHECK_TOOLS)/write_netlist.tcl > $(@D)/placed.log 2>&1 \
	  || { tail -20 $(@D)/placed.log; exit 1; }

$(EQCHECK_PLACED_NO_SCAN): $(EQCHECK_PLACED_NETLIST) $(EQCHECK_TOOLS)/drop_outputs.py
	@$(PYTHON) $(EQCHECK_TOOLS)/drop_outputs.py --top $(DESIGN_NAME) $(foreach port,$(EQCHECK_SCAN_OUTPUTS),--port $(port)) $< $@

# Routed netlist
# The final database, after the post-route repair, written the same way
$(EQCHECK_ROUTED_NETLIST): $(EQCHECK_ROUTED_DB) $(EQCHECK_TOOLS)/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "eqcheck: netlist of $(EQCHECK_ROUTED_DB)"
	@cd $(@D) && DB_FILE=$(EQCHECK_ROUTED_DB) NETLIST_FILE=$@ FILL_CELLS="$(FILL_CELLS)" \
	$(LAYPNR) -no_init -no_splash -threads $(EQCHECK_THREADS) -exit $(EQCHECK_TOOLS)/write_netlist.tcl > $(@D)/routed.log 2>&1 \
	  || { tail -20 $(@D)/routed.log; exit 1; }

# Spare flip-flops that a metal-only change used take their registers' names
EQCHECK_SPARES ?=
$(EQCHECK_ROUTED_NO_SCAN): $(EQCHECK_ROUTED_NETLIST) $(EQCHECK_TOOLS)/drop_outputs.py $(if $(EQCHECK_SPARES),$(EQCHECK_BUILD)/synthesis/synth.v $(EQCHECK_SPARES))
	@$(PYTHON) $(EQCHECK_TOOLS)/drop_outputs.py --top $(DESIGN_NAME) $(foreach port,$(EQCHECK_SCAN_OUTPUTS),--port $(port)) \
	  $(if $(EQCHECK_SPARES),--spares $(EQCHECK_SPARES) --reference $(EQCHECK_BUILD)/synthesis/synth.v) $< $@

# Proofs
# The synthesized netlist has no scan, so scan_en stays free there. The
# placed one is compared in functional mode only, with scan_en held low.
EQCHECK_SYNTH_PROOF = $(EQCHECK_JOB) $(EQCHECK_BUILD)/synth $(EQCHECK_SYNTH_NETLIST) $(EQCHECK_REFERENCE) $(EQCHECK_STAGES)
EQCHECK_PLACED_PROOF = EQCHECK_SOURCE=$(EQCHECK_PLACED_DB) $(EQCHECK_JOB) $(EQCHECK_BUILD)/placed $(EQCHECK_PLACED_NO_SCAN) $(EQCHECK_REFERENCE_NO_SCAN) $(EQCHECK_STAGES) scan_en=0
EQCHECK_ROUTED_PROOF = EQCHECK_SOURCE=$(EQCHECK_ROUTED_DB) $(EQCHECK_JOB) $(EQCHECK_BUILD)/routed $(EQCHECK_ROUTED_NO_SCAN) $(EQCHECK_REFERENCE_NO_SCAN) $(EQCHECK_STAGES) scan_en=0
EQCHECK_STAGES_NOTE = cmp -s $(EQCHECK_SYNTH_NETLIST) $(EQCHECK_BUILD)/synthesis/synth.v \
  || echo "eqcheck: note: the flow's netlist differs from the one that wrote the stages, so the hints may help less"
EQCHECK_NO_PLACED_NOTE = echo "eqcheck: no placed database in $(EQCHECK_RESULTS), so no placed netlist is checked"

equivalence-synth: $(EQCHECK_REFERENCE) $(EQCHECK_BUILD)/synthesis/synth.v
	@$(EQCHECK_STAGES_NOTE)
	@$(EQCHECK_SYNTH_PROOF)

equivalence-placed: $(EQCHECK_REFERENCE_NO_SCAN) $(EQCHECK_BUILD)/synthesis/synth.v $(if $(EQCHECK_PLACED_DB),$(EQCHECK_PLACED_NO_SCAN))
	@$(if $(EQCHECK_PLACED_DB),$(EQCHECK_PLACED_PROOF),$(EQCHECK_NO_PLACED_NOTE))

equivalence-routed: $(EQCHECK_REFERENCE_NO_SCAN) $(EQCHECK_BUILD)/synthesis/synth.v $(EQCHECK_ROUTED_NO_SCAN)
	@$(EQCHECK_ROUTED_PROOF)

# Run the proofs one after the other, to stay within the thread budget. The
# routed netlist is proved once the flow has one; CI stops at placement.
equivalence: $(EQCHECK_REFERENCE) $(EQCHECK_REFERENCE_NO_SCAN) $(EQCHECK_BUILD)/synthesis/synth.v $(if $(EQCHECK_PLACED_DB),$(EQCHECK_PLACED_NO_SCAN)) $(if $(EQCHECK_ROUTED_DB),$(EQCHECK_ROUTED_NO_SCAN))
	@rm -f $(EQCHECK_BUILD)/summary.tsv $(EQCHECK_BUILD)/synth/result.tsv $(EQCHECK_BUILD)/placed/result.tsv $(EQCHECK_BUILD)/routed/result.tsv
	@$(EQCHECK_STAGES_NOTE)
	@$(EQCHECK_SYNTH_PROOF)
	@$(if $(EQCHECK_PLACED_DB),$(EQCHECK_PLACED_PROOF),$(EQCHECK_NO_PLACED_NOTE))
	@$(if $(EQCHECK_ROUTED_DB),$(EQCHECK_ROUTED_PROOF),echo "eqcheck: no routed database in $(EQCHECK_RESULTS), so no routed netlist is checked")
	@cat $(EQCHECK_BUILD)/synth/result.tsv $(if $(EQCHECK_PLACED_DB),$(EQCHECK_BUILD)/placed/result.tsv) $(if $(EQCHECK_ROUTED_DB),$(EQCHECK_BUILD)/routed/result.tsv) > $(EQCHECK_BUILD)/summary.tsv
	@echo "eqcheck: every proof passed (job, verdict, exit, seconds, source)"
	@sed 's/^/  /' $(EQCHECK_BUILD)/summary.tsv

# Negative test
# Swap the first two-input NAND of the synthesized netlist for a NOR. The
# job passes only if eqcheck finds the difference (exit 1). The netlist is
# the copy synthesized here, so this target never starts the flow.
$(EQCHECK_SWAPPED_NETLIST): $(EQCHECK_BUILD)/synthesis/synth.v
	@mkdir -p $(@D)
	@sed '0,/^ *sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $< > $@
	@! cmp -s $< $@ || { echo "eqcheck: no sg13g2_nand2_1 to swap in $<" >&2; rm -f $@; exit 1; }
	@diff $< $@ | sed -n 's/^> *sg13g2_nor2_1 \([^ ]*\).*/eqcheck: instance \1 is a sg13g2_nor2_1 now, where the netlist has a sg13g2_nand2_1/p'

equivalence-negative: $(EQCHECK_SWAPPED_NETLIST) $(EQCHECK_REFERENCE)
	@EQCHECK_EXPECT=1 $(EQCHECK_JOB) $(EQCHECK_BUILD)/negative $(EQCHECK_SWAPPED_NETLIST) $(EQCHECK_REFERENCE) $(EQCHECK_STAGES)
