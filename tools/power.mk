# Power estimate of a layout with laypnr

ifndef RESULTS
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/flow.mk
endif

.PHONY: activity power-estimate

# Workload activity
# The SAIF is rebuilt when the content of the RTL, the testbench, the
# workload case or the dump top changes. ACTIVITY_SOURCES points at another
# checkout, such as a release.
ACTIVITY_SOURCES ?= $(PROJECT_DIR)
ACTIVITY_DIR ?= $(PROJECT_DIR)/build/power/activity
ACTIVITY_FILE = $(ACTIVITY_DIR)/workload.saif
ACTIVITY_SCOPE = kp_activity_top/bench/dut
ACTIVITY_INPUTS = $(ACTIVITY_SOURCES)/rtl/files.f \
  $(addprefix $(ACTIVITY_SOURCES)/,$(shell sed -e 's,//.*,,' -e 's,#.*,,' $(ACTIVITY_SOURCES)/rtl/files.f 2>/dev/null)) \
  $(sort $(wildcard $(ACTIVITY_SOURCES)/tb/*.sv $(ACTIVITY_SOURCES)/tb/*.svh $(ACTIVITY_SOURCES)/tb/cells/*.sv)) \
  $(sort $(wildcard $(ACTIVITY_SOURCES)/tests/cases/workload/*)) \
  $(PROJECT_DIR)/power/activity_top.sv $(PROJECT_DIR)/scripts/activity.sh

$(ACTIVITY_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@cat $(ACTIVITY_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "power: activity inputs changed"; fi

$(ACTIVITY_FILE): $(ACTIVITY_DIR)/inputs.sha
	ACTIVITY_BUILD=$(ACTIVITY_DIR) sh $(PROJECT_DIR)/scripts/activity.sh $(ACTIVITY_SOURCES)

activity: $(ACTIVITY_FILE)

# Estimate at one stage
# STAGE names a database of the flow's results (3_place or 4_cts). The
# wires are estimated from the places unless POWER_SPEF names an
# extraction. The typical libraries are those of the clock report.
STAGE ?= 4_cts
POWER_LAYOUT ?= $(RESULTS)/$(STAGE).odb
POWER_SPEF ?=
POWER_REPORT ?= $(REPORTS)/power_$(STAGE).txt
POWER_THREADS := 1

power-estimate: $(ACTIVITY_FILE)
	@test -s $(POWER_LAYOUT) || { echo "power: $(POWER_LAYOUT) is missing"; exit 1; }
	@mkdir -p $(dir $(POWER_REPORT))
	@echo "power: estimating $(POWER_LAYOUT) at typical"
	rm -f $(POWER_REPORT)
	ODB_FILE=$(POWER_LAYOUT) SPEF_FILE=$(POWER_SPEF) LIB_FILES="$(CORNER_LIBS_typ)" \
	SDC_FILE=$(SDC_FILE) SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) \
	ACTIVITY_FILE=$(ACTIVITY_FILE) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) REPORT_FILE=$(POWER_REPORT) \
	$(LAYPNR) -exit -no_init -threads $(POWER_THREADS) $(PROJECT_DIR)/flow/power_estimate.tcl \
	  > $(basename $(POWER_REPORT)).log 2>&1 \
	  || { tail -20 $(basename $(POWER_REPORT)).log; exit 1; }
	@sed -n '/^# pins/,/^(mW)/p' $(POWER_REPORT)
	@echo "power: wrote $(POWER_REPORT)"
