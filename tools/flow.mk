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
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) CLK_PERIOD_NS=$(LAYOUT_CLK_PERIOD_NS) \
  SYNTH_NETLIST_FILES=$(SYNTH_DIR)/synth.v \
  CTS_ARGS="$(LAYPNR_CTS_ARGS)" PRE_FLOORPLAN_TCL=$(LAYPNR_FLOORPLAN_TCL) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# laypnr's tree builder spends skew on setup unless -max_skew bounds it.
# CTS_ARGS replaces the flow's own arguments, so they are repeated here.
LAYPNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.3

# Hook before the floorplan, written into the build folder. laypnr's repair
# buffers nets into SRAMs and reset pins against crosstalk, which no limit
# asks for, so those cures are turned off. The database keeps the setting
# for the later steps.
define LAYPNR_FLOORPLAN_HOOK
# Written by tools/flow.mk
set_signoff_parts -noise_cures 0
puts "flow: laypnr settings [get_signoff_parts]"
endef
LAYPNR_FLOORPLAN_TCL := $(FLOW_BUILD)/laypnr_floorplan.tcl
$(LAYPNR_FLOORPLAN_TCL): $(TOOLS_DIR)/flow.mk
	@mkdir -p $(dir $@)
	$(file >$@,$(LAYPNR_FLOORPLAN_HOOK))
	@echo "flow: wrote $@"

.PHONY: synth floorplan global-place place place-def place-report place-picture cts grt \
  grt-picture route eco final final-def route-picture clock-report timing-report check-placed check-layout FORCE

# Content stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage is redone when the content of its inputs changes,
# not their dates. A new layout stamp clears every layout result.
STAMPS := $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)
SYNTH_INPUTS = $(SYNTH_FILE_LIST) $(SYNTH_SOURCES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl
LAYOUT_INPUTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk floorplan.tcl pins.tcl kippen_pcd.pins tracks.tcl \
  fastroute.tcl scan_swap.tcl pdn.tcl global_place_after.tcl capture_place.tcl scan_stitch.tcl ties.tcl port_buffers.tcl spares.tcl pre_resize.tcl cts_repair.tcl) $(SDC_FILE) $(TOOLS_DIR)/flow.mk

FORCE:

$(STAMPS)/synth.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "clk $(LAYOUT_CLK_PERIOD_NS)"; cat $(SYNTH_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: synthesis inputs changed"; fi

$(STAMPS)/layout.sha: FORCE
	@mkdir -p $(@D) $(RESULTS)
	@{ echo "clk $(LAYOUT_CLK_PERIOD_NS)"; cat $(LAYOUT_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*; \
	  echo "flow: layout inputs changed, layout results cleared"; fi

# Synthesis
synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "flow: synthesis of $(SYNTH_FILE_LIST) into $(SYNTH_DIR)"
	cd $(PROJECT_DIR) && DESIGN_NAME=$(DESIGN_NAME) SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_FILE_LIST=$(SYNTH_FILE_LIST) \
	SDC_FILE=$(SDC_FILE) SIGNOFF_MODE=$(SIGNOFF_MODE) CLK_PERIOD_NS=$(LAYOUT_CLK_PERIOD_NS) \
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

$(RESULTS)/1_2_yosys.sdc: $(STAMPS)/synth.sha
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	cp $(SDC_FILE) $@

# Floorplan, macros, pins, scan swap and power grid
floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(LAYPNR_FLOORPLAN_TCL) $(STAMPS)/layout.sha
	$(ORFS) floorplan

# Global placement, with the scan chains stitched after it
global-place: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(LAYPNR_FLOORPLAN_TCL) $(STAMPS)/layout.sha
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

# Repair and detailed placement
place: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(LAYPNR_FLOORPLAN_TCL) $(STAMPS)/layout.sha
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

# Clock tree and the timing repair after it
cts: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(LAYPNR_FLOORPLAN_TCL) $(STAMPS)/layout.sha
	$(ORFS) cts

# Global route, with the timing repair on its wires
grt: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(LAYPNR_FLOORPLAN_TCL) $(STAMPS)/layout.sha
	$(ORFS) grt

# Congestion map of the global route, drawn from its guides
grt-picture: grt
	rm -f $(RESULTS)/5_1_grt.odb.def
	$(ORFS) 5_1_grt.odb.def
	@mkdir -p $(REPORTS)
	python3 $(PROJECT_DIR)/flow/congestion_map.py --guides $(RESULTS)/route.guide \
	  --def $(RESULTS)/5_1_grt.odb.def --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --macro-lefs $(ADDITIONAL_LEFS) --png $(REPORTS)/congestion.png --report $(REPORTS)/congestion_map.rpt

# Detailed route, antenna repair and fill cells
route: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(LAYPNR_FLOORPLAN_TCL) $(STAMPS)/layout.sha
	$(ORFS) route

# Post-route repair on extracted wires
# The stage reads the filled, routed database and its result takes the
# place of 5_route.odb, which the final stages read. A change to its own
# inputs redoes only this stage and the final ones.
REPAIR_INPUTS = $(PROJECT_DIR)/flow/eco.tcl $(PROJECT_DIR)/flow/rc_corners.tcl $(PROJECT_DIR)/flow/config.mk $(SDC_FILE) $(TOOLS_DIR)/flow.mk

$(STAMPS)/eco.sha: FORCE
	@mkdir -p $(@D) $(RESULTS)
	@{ echo "clk $(LAYOUT_CLK_PERIOD_NS)"; cat $(REPAIR_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; rm -f $(RESULTS)/5_4_eco* $(RESULTS)/6_*; \
	  echo "flow: ECO inputs changed, ECO and final results cleared"; fi

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sha
	rm -f $(RESULTS)/6_*
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  CORNERS="slow typ fast" TYP_LIB_FILES="$(CORNER_LIBS_typ)" FLOW_SCRIPTS_DIR=$(PROJECT_DIR)/flow
	@test -s $@ || { echo "flow: $@ was not written"; exit 1; }
	cp $@ $(RESULTS)/5_route.odb
	@grep '^#' $(REPORTS)/5_4_eco.rpt

eco: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(LAYPNR_FLOORPLAN_TCL) $(STAMPS)/layout.sha
	$(ORFS) route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(RESULTS)/5_4_eco.odb

# Final database, netlist, reports and the GDS, merged by KLayout
final: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(LAYPNR_FLOORPLAN_TCL) $(STAMPS)/layout.sha
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco
	$(ORFS) finish
	@echo "flow: wrote $(RESULTS)/6_final.gds"

# DEF of the final layout, which sign-off reads
final-def: final
	@test -s $(RESULTS)/6_final.def || { echo "flow: $(RESULTS)/6_final.def is missing"; exit 1; }
	@echo "flow: wrote $(RESULTS)/6_final.def"

# Picture of the routed design, drawn by OpenROAD from the DEF
route-picture: final-def
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$(REPORTS)/routed.png PICTURE_WIRES=1 \
	LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	$(OPENROAD) -gui -no_init -no_splash -exit $(PROJECT_DIR)/flow/picture.tcl
	@echo "flow: wrote $(REPORTS)/routed.png"

# Insertion delay and skew at each corner, on extracted wires once routed.
# CLOCK_LAYOUT=$(RESULTS)/4_cts.odb measures the tree before routing.
CLOCK_LAYOUT ?= $(RESULTS)/6_final.odb
CORNER_LIBS_slow = $(SLOW_LIB_FILES)
CORNER_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
CORNER_LIBS_fast = $(FAST_LIB_FILES)
clock-report:
	@mkdir -p $(REPORTS)
	@test -s $(CLOCK_LAYOUT) || { echo "flow: $(CLOCK_LAYOUT) is missing"; exit 1; }
	status=0; for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(CORNER_LIBS_slow)";; typ) libs="$(CORNER_LIBS_typ)";; fast) libs="$(CORNER_LIBS_fast)";; esac; \
	  rm -f $(REPORTS)/clock_$$corner.rpt; \
	  CORNER=$$corner LIB_FILES="$$libs" ODB_FILE=$(CLOCK_LAYOUT) SDC_FILE=$(SDC_FILE) SIGNOFF_MODE=func \
	  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  REPORT_FILE=$(REPORTS)/clock_$$corner.rpt \
	  $(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(PROJECT_DIR)/flow/clock_report.tcl \
	    > $(REPORTS)/clock_$$corner.log 2>&1 || status=1; \
	  grep -v '^#   ' $(REPORTS)/clock_$$corner.rpt 2>/dev/null || { echo "flow: no clock report at $$corner"; status=1; }; \
	done; \
	cat $(REPORTS)/clock_slow.rpt $(REPORTS)/clock_typ.rpt $(REPORTS)/clock_fast.rpt > $(REPORTS)/clock.rpt 2>/dev/null; \
	exit $$status

# Setup and hold of the routed design in each mode and corner, on the
# final extraction
timing-report:
	@mkdir -p $(REPORTS)
	@test -s $(RESULTS)/6_final.spef || { echo "flow: $(RESULTS)/6_final.spef is missing"; exit 1; }
	status=0; for mode in func shift; do for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(CORNER_LIBS_slow)";; typ) libs="$(CORNER_LIBS_typ)";; fast) libs="$(CORNER_LIBS_fast)";; esac; \
	  rm -f $(REPORTS)/timing_$${mode}_$$corner.rpt; \
	  CORNER=$$corner LIB_FILES="$$libs" ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef \
	  SDC_FILE=$(SDC_FILE) SIGNOFF_MODE=$$mode REPORT_FILE=$(REPORTS)/timing_$${mode}_$$corner.rpt \
	  $(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(PROJECT_DIR)/flow/report_corner.tcl \
	    > $(REPORTS)/timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  head -1 $(REPORTS)/timing_$${mode}_$$corner.rpt 2>/dev/null || { echo "flow: no timing at $$mode $$corner"; status=1; }; \
	done; done; exit $$status

# Gate after global placement: constraints, endpoints, macros and supplies
# in both modes
check-placed: global-place
	@mkdir -p $(REPORTS)
	status=0; for mode in func shift; do \
	  ODB_FILE=$(RESULTS)/3_3_place_gp.odb LIB_FILES="$(SLOW_LIB_FILES)" SDC_FILE=$(SDC_FILE) SIGNOFF_MODE=$$mode \
	  $(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(PROJECT_DIR)/flow/check_placed.tcl \
	    > $(REPORTS)/check_placed_$$mode.log 2>&1 || status=1; \
	  grep '^check_placed' $(REPORTS)/check_placed_$$mode.log; \
	done; exit $$status

# Floorplan and scan targets on the DEF after global placement
CHECK_DEF ?= $(RESULTS)/3_3_place_gp.odb.def
check-layout: global-place
	rm -f $(RESULTS)/3_3_place_gp.odb.def
	$(ORFS) 3_3_place_gp.odb.def
	PLATFORM_DIR=$(PLATFORM_DIR) python3 $(PROJECT_DIR)/flow/check_layout.py $(CHECK_DEF) --platform-dir $(PLATFORM_DIR)
