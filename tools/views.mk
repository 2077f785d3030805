# Hand-off views and their checks, written by the router

VIEWS_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
include $(VIEWS_TOOLS_DIR)/../flow/config.mk

LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3

# Four threads, the share of the machine that the view steps may take
VIEW_THREADS := 4

VIEW_FLOW_VARIANT ?= base
VIEW_RESULTS := $(PROJECT_DIR)/build/flow/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VIEW_FLOW_VARIANT)

# Speed grade of the views and their constraints: 117 (clk 8.51 ns) in
# build/views, or 135 (clk 7.40 ns) in build/views_135
VIEW_GRADE ?= 117
VIEW_PERIOD_117 := 8.51
VIEW_PERIOD_135 := 7.40
VIEW_CLK_PERIOD_NS := $(VIEW_PERIOD_$(VIEW_GRADE))
ifeq ($(VIEW_CLK_PERIOD_NS),)
$(error views: VIEW_GRADE must be 117 or 135, not '$(VIEW_GRADE)')
endif
VIEWS_DIR := $(PROJECT_DIR)/build/views$(if $(filter 135,$(VIEW_GRADE)),_135)
VIEW_ODB := $(VIEW_RESULTS)/6_final.odb

# Hand-off rules of tools/handoff.mk, which make views runs too, read and
# write the same folders, so that a make call pointed at other results or
# another views folder moves every rule
HANDOFF_RESULTS = $(VIEW_RESULTS)
HANDOFF_VIEWS = $(VIEWS_DIR)

# Corners: cells and SRAMs at each corner's own conditions
VIEW_CORNERS := slow typ fast
VIEW_PVT_slow := slow_1p08V_125C
VIEW_PVT_typ := typ_1p20V_25C
VIEW_PVT_fast := fast_1p32V_m40C
VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIB_FILES)
VIEW_LIBERTY = $(VIEWS_DIR)/$(DESIGN_NAME)_$(VIEW_PVT_$(1)).lib

# Parasitics of each corner: the hand-off SPEF, which is the sign-off's own
# extraction at that corner (tools/handoff.mk). The routed design's own SPEF
# holds the nominal capacitance alone, and views written from it miss the
# slow and fast corners' wires.
VIEW_SPEF = $(VIEWS_DIR)/$(DESIGN_NAME)_$(VIEW_PVT_$(1)).spef

# Modes: func, and shift with test_mode and scan_en held at 1. The shift
# views carry the mode in their file and library names.
VIEW_MODES := func shift
VIEW_TAG_func = $(1)
VIEW_TAG_shift = shift_$(1)
VIEW_MODE_LIBERTY = $(VIEWS_DIR)/$(DESIGN_NAME)_$(call VIEW_TAG_$(2),$(VIEW_PVT_$(1))).lib
VIEW_ALL_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call VIEW_MODE_LIBERTY,$(corner),$(mode))))

# The specification's limit on every arc of the Liberty views, and on
# each input's capacitance the same share or 0.01 fF
VIEW_LIMIT_PS := 20
VIEW_LIMIT_PERCENT := 2
VIEW_LIMIT_CAP_FF := 0.01

# Points of the view check (ns, pF), besides the constraints' own drivers
# and load. The check crosses each clock slew with each data slew, and each
# data slew goes with the load in the same place.
VIEW_CLOCK_SLEWS := 0.01 0.12 0.45 1.0 2.5074
VIEW_DATA_SLEWS := 0.01 0.12 0.45 1.0 2.5074
VIEW_LOADS := 0.001 0.010 0.05 0.14 0.3
VIEW_LAST_POINT = c$(lastword $(VIEW_CLOCK_SLEWS))_d$(lastword $(VIEW_DATA_SLEWS))_l$(lastword $(VIEW_LOADS))

# Strap layer of the block's supply pins
VIEW_SUPPLY_LAYER := TopMetal2

VIEW_SDC := $(VIEWS_DIR)/$(DESIGN_NAME)_view.sdc
VIEW_LEF := $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEW_COPIES := $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(DESIGN_NAME).pins

VIEW_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),check-views-$(call VIEW_TAG_$(mode),$(corner))))

.PHONY: views views-liberty views-lef check-views check-views-router port-arc-report check-views-negative check-views-negative-entry \
  check-views-negative-reset \
  check-em check-em-negative $(VIEW_CHECKS)

views: views-liberty views-lef $(VIEW_COPIES)
	@echo "views: hand-off views in $(VIEWS_DIR)"
	@ls -l $(VIEW_ALL_LIBERTY) $(VIEW_LEF) $(VIEW_COPIES)

views-liberty: $(VIEW_ALL_LIBERTY)

views-lef: $(VIEW_LEF)

# laypnr's own timer settings for every view and check session. It times
# the inputs of a gate that carry one signal as switching together, which
# the sign-off's timer does not: at slow that made the view ask 21 to 30 ps
# more hold of smp_valid than the sign-off's timer (runs/views_1_1.rst). The
# views are to agree with the sign-off, so laypnr times such inputs one by
# one here.
define VIEW_LAYPNR_SETUP
# Written by tools/views.mk
set_joint_inputs 0
puts "views: laypnr times the inputs of a gate one by one"
endef
VIEW_LAYPNR_SETUP_TCL := $(VIEWS_DIR)/laypnr_setup.tcl
$(VIEW_LAYPNR_SETUP_TCL): $(VIEWS_TOOLS_DIR)/views.mk
	@mkdir -p $(dir $@)
	$(file >$@,$(VIEW_LAYPNR_SETUP))
	@echo "views: wrote $@"

# View constraints: the SDC without its input drivers, which the model would
# count into every arc from an input, the clock ports included
$(VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(dir $@)
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "views: $@ still sets a driving cell"; exit 1; fi
	@if cmp -s $< $@; then echo "views: $< has no set_driving_cell to remove"; exit 1; fi
	@echo "views: wrote $@"

# Liberty at each corner and mode, one session each, since a session with
# several corners gives every view the slow corner's clock-to-output
define VIEW_LIBERTY_RULE
$(call VIEW_MODE_LIBERTY,$(1),$(2)): $(VIEW_SDC) $(VIEW_ODB) $(call VIEW_SPEF,$(1)) $(PROJECT_DIR)/flow/views_liberty.tcl \
  $(VIEW_LAYPNR_SETUP_TCL)
	@mkdir -p $(VIEWS_DIR)/logs
	rm -f $$@
	CORNER=$(1) LIB_FILES="$(VIEW_LIBS_$(1))" ODB_FILE=$(VIEW_ODB) SPEF_FILE=$(call VIEW_SPEF,$(1)) \
	TIMER_SETUP_TCL=$(VIEW_LAYPNR_SETUP_TCL) \
	SDC_FILE=$(VIEW_SDC) CLK_PERIOD_NS=$(VIEW_CLK_PERIOD_NS) SIGNOFF_MODE=$(2) LIBERTY_FILE=$$@ \
	$(LAYPNR) -exit -no_init -threads $(VIEW_THREADS) $(PROJECT_DIR)/flow/views_liberty.tcl \
	  > $(VIEWS_DIR)/logs/liberty_$(call VIEW_TAG_$(2),$(1)).log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/logs/liberty_$(call VIEW_TAG_$(2),$(1)).log; rm -f $$@; exit 1; }
	@grep '^views_liberty' $(VIEWS_DIR)/logs/liberty_$(call VIEW_TAG_$(2),$(1)).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call VIEW_LIBERTY_RULE,$(corner),$(mode)))))

# Abstract LEF with the pins, the supply straps and the obstructions
$(VIEW_LEF): $(VIEW_ODB) $(PROJECT_DIR)/flow/views_lef.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	rm -f $@
	ODB_FILE=$(VIEW_ODB) LEF_FILE=$@ SUPPLY_LAYER=$(VIEW_SUPPLY_LAYER) \
	$(LAYPNR) -exit -no_init -threads $(VIEW_THREADS) $(PROJECT_DIR)/flow/views_lef.tcl \
	  > $(VIEWS_DIR)/logs/lef.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/lef.log; rm -f $@; exit 1; }
	@grep '^views_lef' $(VIEWS_DIR)/logs/lef.log

# Netlist with scan, layout and pin order
# The parasitics and constraints of the hand-off are written per corner and
# per mode (tools/handoff.mk): the flow's own SPEF holds a tenth of the via
# resistance, and its SDC sources an installed file.
$(VIEWS_DIR)/$(DESIGN_NAME).v: $(VIEW_RESULTS)/6_final.v
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEW_RESULTS)/6_final.gds
$(VIEWS_DIR)/$(DESIGN_NAME).pins: $(PIN_ORDER_FILE)
$(VIEW_COPIES):
	@mkdir -p $(dir $@)
	@test -s $< || { echo "views: $< is missing or empty"; exit 1; }
	cp $< $@

# Each Liberty view against the routed design at its corner, on the
# sign-off's parasitics. Stage slews reads the drivers' slews at the inputs
# with the full constraints, stage timing times every port with the view
# constraints and those slews. OpenROAD, the sign-off's timer, times the DEF
# by default; VIEW_CHECK_TIMER=laypnr has the router, which wrote the views,
# time its own database instead, as a second comparison.
VIEW_CHECK_TIMER ?= openroad
VIEW_CHECK_LAYOUT_openroad = DEF_FILE=$(VIEW_RESULTS)/6_final.def \
  LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)"
VIEW_CHECK_LAYOUT_laypnr = ODB_FILE=$(VIEW_ODB) TIMER_SETUP_TCL=$(VIEW_LAYPNR_SETUP_TCL)
ifeq ($(VIEW_CHECK_TIMER),openroad)
VIEW_CHECK_COMMAND = $(OPENROAD)
VIEW_CHECK_DIR := $(VIEWS_DIR)/check_openroad
else
VIEW_CHECK_COMMAND = $(LAYPNR)
VIEW_CHECK_DIR := $(VIEWS_DIR)/check_laypnr
endif
VIEW_CHECK_LAYOUT = $(VIEW_CHECK_LAYOUT_$(VIEW_CHECK_TIMER))
OPENROAD ?= openroad

define VIEW_CHECK_RULE
check-views-$(call VIEW_TAG_$(2),$(1)): $(call VIEW_MODE_LIBERTY,$(1),$(2)) $(VIEW_SDC) $(call VIEW_SPEF,$(1)) \
  $(VIEW_LAYPNR_SETUP_TCL)
	@mkdir -p $(VIEW_CHECK_DIR)/$(call VIEW_TAG_$(2),$(1))
	rm -rf $(VIEW_CHECK_DIR)/$(call VIEW_TAG_$(2),$(1))/* $(VIEW_CHECK_DIR)/views_$(call VIEW_TAG_$(2),$(1)).rpt
	for stage in slews timing; do \
	  sdc=$(SDC_FILE); [ $$$$stage = timing ] && sdc=$(VIEW_SDC); \
	  CORNER=$(1) CHECK_STAGE=$$$$stage LIB_FILES="$(VIEW_LIBS_$(1))" $(VIEW_CHECK_LAYOUT) \
	  SPEF_FILE=$(call VIEW_SPEF,$(1)) SDC_FILE=$$$$sdc CLK_PERIOD_NS=$(VIEW_CLK_PERIOD_NS) SIGNOFF_MODE=$(2) CHECK_DIR=$(VIEW_CHECK_DIR)/$(call VIEW_TAG_$(2),$(1)) \
	  VIEW_CLOCK_SLEWS="$(VIEW_CLOCK_SLEWS)" VIEW_DATA_SLEWS="$(VIEW_DATA_SLEWS)" VIEW_LOADS="$(VIEW_LOADS)" \
	  $(VIEW_CHECK_COMMAND) -exit -no_init -threads $(VIEW_THREADS) $(PROJECT_DIR)/flow/check_views.tcl \
	    > $(VIEW_CHECK_DIR)/$(call VIEW_TAG_$(2),$(1))_$$$$stage.log 2>&1 || \
	    { tail -20 $(VIEW_CHECK_DIR)/$(call VIEW_TAG_$(2),$(1))_$$$$stage.log; exit 1; }; \
	  grep '^check_views' $(VIEW_CHECK_DIR)/$(call VIEW_TAG_$(2),$(1))_$$$$stage.log | grep -v ', timed'; \
	done
	$(PYTHON) $(PROJECT_DIR)/flow/check_views.py --liberty $(call VIEW_MODE_LIBERTY,$(1),$(2)) \
	  --reference $(VIEW_CHECK_DIR)/$(call VIEW_TAG_$(2),$(1)) --corner $(call VIEW_TAG_$(2),$(1)) --cell $(DESIGN_NAME) \
	  $(VIEW_LIMITS) --report $(VIEW_CHECK_DIR)/views_$(call VIEW_TAG_$(2),$(1)).rpt \
	  > $(VIEW_CHECK_DIR)/views_$(call VIEW_TAG_$(2),$(1)).log; \
	status=$$$$?; grep '^#' $(VIEW_CHECK_DIR)/views_$(call VIEW_TAG_$(2),$(1)).rpt | grep -v '^# point '; \
	grep -h 'FAIL' $(VIEW_CHECK_DIR)/views_$(call VIEW_TAG_$(2),$(1)).log | head -20; exit $$$$status
endef
VIEW_LIMITS = --limit-ps $(VIEW_LIMIT_PS) --limit-percent $(VIEW_LIMIT_PERCENT) --limit-cap-ff $(VIEW_LIMIT_CAP_FF)
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call VIEW_CHECK_RULE,$(corner),$(mode)))))

# The six checks run three at a time, each on four threads
VIEW_CHECK_JOBS := 3
check-views:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(VIEW_CHECK_JOBS) --output-sync=target \
	  $(VIEW_CHECKS) VIEW_CHECK_TIMER=$(VIEW_CHECK_TIMER); status=$$?; \
	for check in $(VIEW_CHECKS); do \
	  report=$(VIEW_CHECK_DIR)/views_$${check#check-views-}.rpt; \
	  if [ -s $$report ]; then tail -n 1 $$report; else echo "check-views: $$check wrote no report"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-views: PASS ($(VIEW_CHECK_TIMER))"; \
	else echo "check-views: FAIL ($(VIEW_CHECK_TIMER))"; fi; exit $$status

# One output arc, reported in full by each timer on the same layout and
# parasitics: first at the constraints' load, then at ARC_LOAD_PF set after
# that timing, then with the SPEF read again (runs/views_1_1.rst)
ARC_PORT ?= reg_rdata[10]
ARC_CLOCK_PORT ?= reg_clk
ARC_CORNER ?= slow
ARC_CLOCK_SLEW ?= 0.01
ARC_DATA_SLEW ?= 2.5074
ARC_LOAD_PF ?= 0.3
ARC_FIRST_LOAD_PF ?= 0.010
ARC_DIR := $(VIEWS_DIR)/arc
define ARC_REPORT
$(VIEW_CHECK_LAYOUT_$(1)) CORNER=$(ARC_CORNER) LIB_FILES="$(VIEW_LIBS_$(ARC_CORNER))" \
  SPEF_FILE=$(call VIEW_SPEF,$(ARC_CORNER)) SDC_FILE=$(VIEW_SDC) CLK_PERIOD_NS=$(VIEW_CLK_PERIOD_NS) SIGNOFF_MODE=func PORT='$(ARC_PORT)' \
  CLOCK_PORT=$(ARC_CLOCK_PORT) CLOCK_SLEW=$(ARC_CLOCK_SLEW) DATA_SLEW=$(ARC_DATA_SLEW) LOAD_PF=$(ARC_LOAD_PF) \
  FIRST_LOAD_PF=$(ARC_FIRST_LOAD_PF) $(2) -exit -no_init -threads $(VIEW_THREADS) $(PROJECT_DIR)/flow/port_arc_report.tcl \
  > $(ARC_DIR)/$(1).log 2>&1 || { tail -5 $(ARC_DIR)/$(1).log; exit 1; }
grep -q '^port_arc_report: done' $(ARC_DIR)/$(1).log || { echo "port-arc-report: $(1) did not finish"; exit 1; }
@echo "port-arc-report: $(1)"; grep -E '^====|^driver|Total capacitance|Pi model|\(out\)$$' $(ARC_DIR)/$(1).log
endef
port-arc-report: $(VIEW_SDC) $(call VIEW_SPEF,$(ARC_CORNER)) $(VIEW_LAYPNR_SETUP_TCL)
	@mkdir -p $(ARC_DIR)
	$(call ARC_REPORT,openroad,$(OPENROAD))
	$(call ARC_REPORT,laypnr,$(LAYPNR))

# The same comparison timed by the router
check-views-router:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views VIEW_CHECK_TIMER=laypnr

# The negative checks edit the slow view and compare it with the slow
# check's reference timing, which they time only where no check has
VIEW_SLOW_REFERENCE = $(VIEW_CHECK_DIR)/slow/points.tsv
$(VIEW_SLOW_REFERENCE):
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views-slow VIEW_CHECK_TIMER=$(VIEW_CHECK_TIMER)

# A slow view with one setup arc 50 ps late must fail the check
VIEW_BAD_DIR := $(VIEWS_DIR)/check_bad
check-views-negative: $(VIEW_SLOW_REFERENCE)
	@mkdir -p $(VIEW_BAD_DIR)
	$(PYTHON) $(PROJECT_DIR)/flow/check_views_edit.py --liberty $(call VIEW_LIBERTY,slow) \
	  --pin smp_valid --timing-type setup_rising --add-ns 0.050 --output $(VIEW_BAD_DIR)/$(DESIGN_NAME)_slow_edited.lib
	if $(PYTHON) $(PROJECT_DIR)/flow/check_views.py --liberty $(VIEW_BAD_DIR)/$(DESIGN_NAME)_slow_edited.lib \
	  --reference $(VIEW_CHECK_DIR)/slow --corner slow --cell $(DESIGN_NAME) $(VIEW_LIMITS) \
	  --report $(VIEW_BAD_DIR)/views_slow_edited.rpt > $(VIEW_BAD_DIR)/views_slow_edited.log; then \
	  echo "check-views-negative: FAIL, the edited view passed"; exit 1; \
	fi
	@grep 'FAIL' $(VIEW_BAD_DIR)/views_slow_edited.rpt | head -5
	@echo "check-views-negative: PASS, the edited view failed"

# A slow view whose setup table of smp_valid is 50 ps late in its entry of
# the slowest clock and data slews alone must fail at the last point and
# nowhere else, since no other point reaches that entry
check-views-negative-entry: $(VIEW_SLOW_REFERENCE)
	@mkdir -p $(VIEW_BAD_DIR)
	$(PYTHON) $(PROJECT_DIR)/flow/check_views_edit.py --liberty $(call VIEW_LIBERTY,slow) \
	  --pin smp_valid --timing-type setup_rising --entry -1 -1 --add-ns 0.050 \
	  --output $(VIEW_BAD_DIR)/$(DESIGN_NAME)_slow_entry.lib
	if $(PYTHON) $(PROJECT_DIR)/flow/check_views.py --liberty $(VIEW_BAD_DIR)/$(DESIGN_NAME)_slow_entry.lib \
	  --reference $(VIEW_CHECK_DIR)/slow --corner slow --cell $(DESIGN_NAME) $(VIEW_LIMITS) \
	  --report $(VIEW_BAD_DIR)/views_slow_entry.rpt > $(VIEW_BAD_DIR)/views_slow_entry.log; then \
	  echo "check-views-negative-entry: FAIL, the edited view passed"; exit 1; \
	fi
	@grep -v '^#' $(VIEW_BAD_DIR)/views_slow_entry.rpt | grep ' FAIL' > $(VIEW_BAD_DIR)/views_slow_entry.fail || true
	@cat $(VIEW_BAD_DIR)/views_slow_entry.fail
	@if [ "$$(wc -l < $(VIEW_BAD_DIR)/views_slow_entry.fail)" -ne 1 ] || \
	  ! grep -q '^$(VIEW_LAST_POINT) *setup smp_valid rise to clk rise ' $(VIEW_BAD_DIR)/views_slow_entry.fail; then \
	  echo "check-views-negative-entry: FAIL, the check did not name the edited arc at its one point"; exit 1; \
	fi
	@echo "check-views-negative-entry: PASS, the edited entry failed at its own point alone"

# A shift slow view whose setup arc from reg_rst_n to reg_clk is 25 ps late,
# beyond the limit, must fail there and nowhere else. That arc passes the
# reset bypass multiplexer, whose select, test_mode, the mode holds.
VIEW_SHIFT_SLOW_REFERENCE = $(VIEW_CHECK_DIR)/shift_slow/points.tsv
$(VIEW_SHIFT_SLOW_REFERENCE):
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views-shift_slow VIEW_CHECK_TIMER=$(VIEW_CHECK_TIMER)

check-views-negative-reset: $(VIEW_SHIFT_SLOW_REFERENCE)
	@mkdir -p $(VIEW_BAD_DIR)
	$(PYTHON) $(PROJECT_DIR)/flow/check_views_edit.py --liberty $(call VIEW_MODE_LIBERTY,slow,shift) \
	  --pin reg_rst_n --timing-type setup_rising --add-ns 0.025 \
	  --output $(VIEW_BAD_DIR)/$(DESIGN_NAME)_shift_slow_reset.lib
	if $(PYTHON) $(PROJECT_DIR)/flow/check_views.py --liberty $(VIEW_BAD_DIR)/$(DESIGN_NAME)_shift_slow_reset.lib \
	  --reference $(VIEW_CHECK_DIR)/shift_slow --corner shift_slow --cell $(DESIGN_NAME) $(VIEW_LIMITS) \
	  --report $(VIEW_BAD_DIR)/views_shift_slow_reset.rpt > $(VIEW_BAD_DIR)/views_shift_slow_reset.log; then \
	  echo "check-views-negative-reset: FAIL, the edited view passed"; exit 1; \
	fi
	@grep -v '^#' $(VIEW_BAD_DIR)/views_shift_slow_reset.rpt | grep ' FAIL' > $(VIEW_BAD_DIR)/views_shift_slow_reset.fail || true
	@head -5 $(VIEW_BAD_DIR)/views_shift_slow_reset.fail
	@echo "check-views-negative-reset: $$(wc -l < $(VIEW_BAD_DIR)/views_shift_slow_reset.fail) failures"
	@if [ ! -s $(VIEW_BAD_DIR)/views_shift_slow_reset.fail ] || \
	  grep -v ' setup reg_rst_n rise to reg_clk rise ' $(VIEW_BAD_DIR)/views_shift_slow_reset.fail | grep -q .; then \
	  echo "check-views-negative-reset: FAIL, the failures are not the edited arc's alone"; exit 1; \
	fi
	@echo "check-views-negative-reset: PASS, the edited arc failed"

# Current density of the power grid from a sign-off run's IR analysis
SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff/kippen_pcd
EM_DEF ?= $(SIGNOFF_DIR)/layout/final.def
EM_CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
EM_ARGS = --def $(EM_DEF) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(EM_CELL_LEFS)
check-em:
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) $(PROJECT_DIR)/scripts/check_em.py --signoff-dir $(SIGNOFF_DIR) $(EM_ARGS) --report $(VIEWS_DIR)/em.rpt

# A copy of the VDD currents with its largest current 1,000 times as large
# must fail the check
EM_BAD_DIR := $(VIEWS_DIR)/em_bad
check-em-negative:
	@mkdir -p $(EM_BAD_DIR)/ir
	awk -F, -v OFS=, 'NR == FNR { size = $$7 < 0 ? -$$7 : $$7; if (FNR > 1 && size > largest) { largest = size; row = FNR }; next } \
	  FNR == row { $$7 = $$7 * 1000 } { print }' $(SIGNOFF_DIR)/ir/VDD.current.csv $(SIGNOFF_DIR)/ir/VDD.current.csv \
	  > $(EM_BAD_DIR)/ir/VDD.current.csv
	@diff $(SIGNOFF_DIR)/ir/VDD.current.csv $(EM_BAD_DIR)/ir/VDD.current.csv || true
	cp $(SIGNOFF_DIR)/ir/VSS.current.csv $(EM_BAD_DIR)/ir/VSS.current.csv
	if $(PYTHON) $(PROJECT_DIR)/scripts/check_em.py --signoff-dir $(EM_BAD_DIR) $(EM_ARGS) \
	  --report $(EM_BAD_DIR)/em.rpt > $(EM_BAD_DIR)/em.log; then \
	  echo "check-em-negative: FAIL, the edited currents passed"; exit 1; \
	fi
	@grep 'FAIL' $(EM_BAD_DIR)/em.rpt
	@echo "check-em-negative: PASS, the edited currents failed"
