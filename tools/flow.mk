# Synthesis and placement with the team's tools

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
include $(TOOLS_DIR)/../flow/config.mk

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

# Eight threads, pinned, so that a run repeats exactly
NUM_CORES := 8

FLOW_VARIANT ?= base
FLOW_BUILD := $(PROJECT_DIR)/build/flow
SYNTH_DIR := $(FLOW_BUILD)/synth/$(FLOW_VARIANT)
RESULTS := $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
REPORTS := $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
SYNTH_FILE_LIST ?= $(RTL_LIST)
SYNTH_SOURCES := $(foreach f,$(shell sed -e 's,//.*,,' -e 's,#.*,,' $(SYNTH_FILE_LIST) 2>/dev/null),$(if $(filter /%,$f),$f,$(PROJECT_DIR)/$f))

# The stock flow runs with the router as its OpenROAD and takes the
# synthesized netlist as 1_2_yosys.v. Make is told (-o) never to rebuild
# that file, so a new netlist clears the stages after it instead.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(SYNTH_DIR)/synth.v \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan global-place place place-def place-report place-picture

# Synthesis
synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: $(SYNTH_FILE_LIST) $(SYNTH_SOURCES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	@echo "flow: synthesis of $(SYNTH_FILE_LIST) into $(SYNTH_DIR)"
	cd $(PROJECT_DIR) && DESIGN_NAME=$(DESIGN_NAME) SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_FILE_LIST=$(SYNTH_FILE_LIST) \
	SDC_FILE=$(SDC_FILE) SIGNOFF_MODE=$(SIGNOFF_MODE) \
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" SYNTH_SLOW_LIBS="$(SLOW_LIB_FILES)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" NUM_CORES=$(NUM_CORES) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

# Hand the netlist and constraints to the layout flow
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/synth.v
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(SDC_FILE)
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	cp $< $@

# Floorplan, macros, pins, scan swap and power grid
floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

# Global placement, with the scan chains stitched after it
global-place: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

# Repair and detailed placement
place: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) place

# DEF of the placed design, for the early sign-off run and for pictures
place-def: place
	rm -f $(RESULTS)/3_place.odb.def
	$(ORFS) 3_place.odb.def
	@echo "flow: wrote $(RESULTS)/3_place.odb.def"

# Timing at global placement, after buffering and at detailed placement
place-report: place
	@mkdir -p $(REPORTS)
	for stage in 3_3_place_gp 3_4_place_resized 3_5_place_dp; do \
	  REPORT_STAGE=$$stage $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_$$stage || exit 1; \
	done

# Picture of the placed design, drawn by OpenROAD from the DEF
place-picture: place-def
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS)/3_place.odb.def IMAGE_FILE=$(REPORTS)/placed.png \
	LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	$(OPENROAD) -gui -no_init -no_splash -exit $(PROJECT_DIR)/flow/picture.tcl
	@echo "flow: wrote $(REPORTS)/placed.png"
