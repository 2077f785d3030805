# Metal-only ECO on the base layout, with the team's tools
#
# The frozen RTL builds the base layout (FLOW_VARIANT base). The ECO
# patches a copy of the sources, synthesizes it (FLOW_VARIANT eco), derives
# the logic patch from the two netlists, maps it onto the base's spare
# cells and routes it on the base's routed database.

ECO_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

ECO_VARIANT := eco
ECO_WORK := $(PROJECT_DIR)/build/eco
ECO_SOURCE := $(ECO_WORK)/src
ECO_BASE_RESULTS := $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ECO_RESULTS := $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_SYNTH := $(FLOW_BUILD)/synth/$(ECO_VARIANT)/synth.v
ECO_PATCH := $(ECO_WORK)/patch.json
ECO_EDITS := $(ECO_WORK)/edits.tcl
ECO_STAMPS := $(FLOW_BUILD)/stamps/$(ECO_VARIANT)
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# The base as recorded at its sign-off: a rebuilt base must equal it
ECO_BASE_RECORD := $(PROJECT_DIR)/runs/eco_base.sha256

# The stock flow on the ECO's results, with the router as its OpenROAD
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(ECO_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) CLK_PERIOD_NS=$(LAYOUT_CLK_PERIOD_NS) \
  SYNTH_NETLIST_FILES=$(ECO_SYNTH)

.PHONY: metal-eco eco-source eco-synth eco-patch eco-edits eco-layout eco-final-def eco-timing check-base record-base eco-picture

# Patched copy of the sources
ECO_SOURCE_INPUTS = $(wildcard $(PROJECT_DIR)/eco/*.patch) $(PROJECT_DIR)/eco/source.sh $(PROJECT_DIR)/design.json \
  $(shell find $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/tests $(PROJECT_DIR)/model -type f -not -name '*.pyc' | sort)

$(ECO_STAMPS)/eco_source.sha: FORCE
	@mkdir -p $(@D)
	@cat $(ECO_SOURCE_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -s $(ECO_SOURCE)/synth_files.f; then rm -f $@.new; else mv $@.new $@; \
	  echo "eco: sources or patches changed"; cd $(PROJECT_DIR) && ECO_SOURCE=$(ECO_SOURCE) sh eco/source.sh; fi

eco-source: $(ECO_STAMPS)/eco_source.sha

# Synthesis of the patched RTL, with the base's own script and settings
eco-synth: eco-source
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth FLOW_VARIANT=$(ECO_VARIANT) \
	  SYNTH_FILE_LIST=$(ECO_SOURCE)/synth_files.f

# The base layout must be the one that was signed off: its DEF, its
# routed database and its GDS, whose digest leaves out the dates of writing
ECO_BASE_DIGESTS = cd $(ECO_BASE_RESULTS) && sha256sum 6_final.def 6_final.odb \
  && python3 $(PROJECT_DIR)/scripts/gds_digest.py 6_final.gds

check-base: final-def
	@mkdir -p $(ECO_WORK)
	@test -s $(ECO_BASE_RECORD) || { echo "eco: FAIL, no record of the base in $(ECO_BASE_RECORD)"; exit 1; }
	@($(ECO_BASE_DIGESTS)) > $(ECO_WORK)/base_digests.txt
	@diff $(ECO_BASE_RECORD) $(ECO_WORK)/base_digests.txt \
	  || { echo "eco: FAIL, the rebuilt base differs from the one recorded in $(ECO_BASE_RECORD)"; exit 1; }
	@sed 's/^/eco: base /' $(ECO_WORK)/base_digests.txt
	@echo "eco: the base equals its record"

# Record the base after its sign-off
record-base: final-def
	($(ECO_BASE_DIGESTS)) > $(ECO_BASE_RECORD)
	@cat $(ECO_BASE_RECORD)

# Content stamp of the ECO: the base, the new netlist and the ECO's own
# scripts. A change clears every ECO result.
ECO_INPUTS = $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.def $(ECO_BASE_RESULTS)/6_final.v $(ECO_SYNTH) \
  $(addprefix $(PROJECT_DIR)/eco/,derive_patch.py map_spares.py) $(PROJECT_DIR)/flow/metal_eco.tcl \
  $(PROJECT_DIR)/flow/config.mk $(ECO_TOOLS_DIR)/eco.mk

$(ECO_STAMPS)/metal_eco.sha: FORCE
	@mkdir -p $(@D) $(ECO_RESULTS)
	@cat $(ECO_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; rm -f $(ECO_PATCH) $(ECO_EDITS) $(ECO_RESULTS)/6_*; \
	  echo "eco: inputs changed, ECO results cleared"; fi

# Logic patch from the base's routed netlist and the new netlist. A short
# form that fits the random vectors by chance is more likely the fewer there
# are, so the derivation takes about a million.
ECO_VECTORS ?= 1048576

# Leaves of the patch: any base net whose values match, or, for a small
# patch only, register and port outputs (ECO_LEAVES=registers), which never
# differ in states that the vectors miss
ECO_LEAVES ?= any
$(ECO_PATCH): $(ECO_STAMPS)/metal_eco.sha
	@mkdir -p $(@D)
	python3 $(PROJECT_DIR)/eco/derive_patch.py --base $(ECO_BASE_RESULTS)/6_final.v --new $(ECO_SYNTH) \
	  $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) --vectors $(ECO_VECTORS) --leaves $(ECO_LEAVES) --out $@ > $(ECO_WORK)/derive_patch.log 2>&1 \
	  || { tail -30 $(ECO_WORK)/derive_patch.log; rm -f $@; exit 1; }
	@grep -E '^(PASS|FAIL)|patch:' $(ECO_WORK)/derive_patch.log

# Setup slack of every register of the base at slow, mode func, clk 7.40 ns,
# on the base's sign-off parasitics: the gates that feed registers with
# little slack take the nearest spares
ECO_ENDPOINT_SLACK := $(ECO_WORK)/endpoint_slack.txt
ECO_BASE_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/parasitics/parasitics
$(ECO_ENDPOINT_SLACK): $(ECO_BASE_RESULTS)/6_final.odb $(PROJECT_DIR)/flow/endpoint_slack.tcl
	@mkdir -p $(@D)
	@test -s $(ECO_BASE_SPEF_DIR)/slow_1p08V_125C.spef || { echo "eco: FAIL, no sign-off SPEF of the base in $(ECO_BASE_SPEF_DIR) (make handoff-spef)"; exit 1; }
	LIB_FILES="$(CORNER_LIBS_slow)" ODB_FILE=$(ECO_BASE_RESULTS)/6_final.odb SDC_FILE=$(SDC_FILE) SIGNOFF_MODE=func \
	  CLK_PERIOD_NS=7.40 SPEF_FILE=$(ECO_BASE_SPEF_DIR)/slow_1p08V_125C.spef OUTPUT_FILE=$@.new \
	  $(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(PROJECT_DIR)/flow/endpoint_slack.tcl > $(ECO_WORK)/endpoint_slack.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/endpoint_slack.log; exit 1; }
	mv $@.new $@
	@grep '^endpoint_slack' $(ECO_WORK)/endpoint_slack.log

# Spare cells for the patch, and the edits that rewire them
$(ECO_EDITS): $(ECO_PATCH) $(ECO_ENDPOINT_SLACK)
	python3 $(PROJECT_DIR)/eco/map_spares.py --patch $(ECO_PATCH) --def $(ECO_BASE_RESULTS)/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) --edits $@ --report $(ECO_WORK)/spares_used.txt \
	  --endpoint-slack $(ECO_ENDPOINT_SLACK)

eco-patch: eco-synth final-def
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_PATCH)

eco-edits: eco-patch
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_EDITS)

# Rewire and route on a copy of the base's routed database
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_EDITS)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_1_eco \
	  ECO_EDITS=$(ECO_EDITS)
	@test -s $@ || { echo "eco: $@ was not written"; exit 1; }
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/5_route.sdc

eco-layout: eco-edits
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_RESULTS)/6_1_fill.odb

# Final database, netlist and GDS of the ECO, by the stock flow's last steps
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	@test -s $@ || { echo "eco: $@ was not written"; exit 1; }

eco-final-def: eco-layout
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_RESULTS)/6_final.def
	@echo "eco: wrote $(ECO_RESULTS)/6_final.def and 6_final.gds"

metal-eco: check-base eco-final-def

# Setup and hold of the ECO'd layout at each grade, corner and mode, on the
# base's sign-off parasitics for every net that the patch left alone and
# the router's extraction for the touched ones
ECO_TIMING_DIR := $(ECO_REPORTS)/timing
ECO_TIMING_GRADES := 117:8.51 135:7.40
eco-timing: eco-final-def
	@mkdir -p $(ECO_TIMING_DIR)
	status=0; for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(CORNER_LIBS_slow)"; pvt=slow_1p08V_125C; scale=$(RC_CAP_SCALE_slow);; \
	    typ) libs="$(CORNER_LIBS_typ)"; pvt=typ_1p20V_25C; scale=$(RC_CAP_SCALE_typ);; \
	    fast) libs="$(CORNER_LIBS_fast)"; pvt=fast_1p32V_m40C; scale=$(RC_CAP_SCALE_fast);; esac; \
	  test -s $(ECO_BASE_SPEF_DIR)/$$pvt.spef || { echo "eco: FAIL, no sign-off SPEF $(ECO_BASE_SPEF_DIR)/$$pvt.spef of the base"; exit 1; }; \
	  python3 $(PROJECT_DIR)/flow/spef_without_nets.py $(ECO_BASE_SPEF_DIR)/$$pvt.spef $(ECO_RESULTS)/6_1_touched_nets.txt \
	    $(ECO_TIMING_DIR)/base_$$corner.spef || exit 1; \
	  for grade in $(ECO_TIMING_GRADES); do \
	    name=$${grade%%:*}; period=$${grade#*:}; \
	    for mode in func shift; do \
	      report=$(ECO_TIMING_DIR)/timing_$${name}_$${mode}_$$corner; \
	      CORNER=$$corner LIB_FILES="$$libs" ODB_FILE=$(ECO_RESULTS)/6_final.odb SDC_FILE=$(SDC_FILE) SIGNOFF_MODE=$$mode \
	      CLK_PERIOD_NS=$$period BASE_SPEF_FILE=$(ECO_TIMING_DIR)/base_$$corner.spef RCX_CORNER_RULES=$(RCX_CORNER_RULES) \
	      TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef RC_CAP_SCALE=$$scale \
	      TOUCHED_NETS=$(ECO_RESULTS)/6_1_touched_nets.txt WORK_DIR=$(ECO_TIMING_DIR) FLOW_SCRIPTS_DIR=$(PROJECT_DIR)/flow \
	      REPORT_FILE=$$report.rpt \
	      $(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(PROJECT_DIR)/flow/eco_timing.tcl > $$report.log 2>&1 || status=1; \
	      echo "eco: clk $$period ns, $$mode, $$corner: $$(head -1 $$report.rpt 2>/dev/null)"; \
	      test -s $$report.rpt || { echo "eco: no timing at $$period ns $$mode $$corner"; status=1; }; \
	    done; \
	  done; \
	done; exit $$status

# Picture of the spare clusters on the base
eco-picture: final-def
	python3 $(PROJECT_DIR)/flow/picture_layout.py --def $(ECO_BASE_RESULTS)/6_final.def --png $(PROJECT_DIR)/runs/spares.png \
	  --width 1280 --spares spare_ \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

# Views of the ECO'd layout at each grade (VIEW_GRADE 117 or 135), on the
# sign-off's extraction of that layout, which both grades share, in
# folders of their own
ECO_VIEWS_DIR = $(PROJECT_DIR)/build/views_eco$(if $(filter 135,$(VIEW_GRADE)),_135)
ECO_VIEW_ARGS = VIEW_FLOW_VARIANT=$(ECO_VARIANT) VIEW_GRADE=$(VIEW_GRADE) VIEWS_DIR=$(ECO_VIEWS_DIR) \
  HANDOFF_SIGNOFF_CONFIG=signoff/$(DESIGN_NAME)_eco.toml HANDOFF_PARASITICS_RUN=$(PROJECT_DIR)/build/signoff/parasitics_eco

.PHONY: eco-views eco-check-views eco-check-views-router eco-equivalence eco-clock-report eco-mask-diff eco-spare-report eco-check-pins

eco-views: eco-final-def
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views $(ECO_VIEW_ARGS)

# VIEW_CHECK_TIMER=laypnr has the router time its own database instead
eco-check-views: eco-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views $(ECO_VIEW_ARGS) VIEW_CHECK_TIMER=$(VIEW_CHECK_TIMER)

# The same comparison timed by the router
eco-check-views-router: eco-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views $(ECO_VIEW_ARGS) VIEW_CHECK_TIMER=laypnr

# The LEF's pins of the ECO'd views against release 1.2's
eco-check-pins: eco-views
	python3 $(PROJECT_DIR)/scripts/lef_pins.py $(ECO_VIEWS_DIR)/$(DESIGN_NAME).lef --against $(PROJECT_DIR)/runs/pins_1_2.txt

# Spares of the ECO'd layout: what the change took and what is left, by
# master and by cluster
eco-spare-report: eco-final-def
	python3 $(PROJECT_DIR)/scripts/spare_report.py --def $(ECO_RESULTS)/6_final.def --used $(ECO_WORK)/spares_used.txt \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

# Proof of the ECO'd routed netlist against the patched RTL
ECO_EQCHECK_BUILD := $(shell readlink -m $(PROJECT_DIR)/build)/eqcheck_eco
eco-equivalence: eco-final-def
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-routed FLOW_VARIANT=$(ECO_VARIANT) \
	  RTL_LIST=$(ECO_SOURCE)/synth_files.f EQCHECK_BUILD=$(ECO_EQCHECK_BUILD) EQCHECK_SPARES=$(ECO_WORK)/spares_used.txt

# Clock tree of the ECO'd layout
eco-clock-report: eco-final-def
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-report FLOW_VARIANT=$(ECO_VARIANT)

# Masks that the ECO changed: the wiring of the base's and the ECO's GDS,
# layer by layer, with every placed cell required to be the same
eco-mask-diff: eco-final-def
	@mkdir -p $(ECO_REPORTS)
	python3 $(PROJECT_DIR)/scripts/gds_layer_diff.py $(ECO_BASE_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  --names $(PLATFORM_DIR)/sg13g2.map > $(ECO_REPORTS)/mask_diff.txt; status=$$?; cat $(ECO_REPORTS)/mask_diff.txt; exit $$status
