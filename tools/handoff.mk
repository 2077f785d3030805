# Hand-off constraints, parasitics and scan chains, written by the router

HANDOFF_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
include $(HANDOFF_TOOLS_DIR)/../flow/config.mk

LAYPNR ?= /usr/local/bin/laypnr
HANDOFF_THREADS := 4

# Results of the routed block, and where the views go
HANDOFF_VARIANT ?= base
HANDOFF_RESULTS ?= $(PROJECT_DIR)/build/flow/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(HANDOFF_VARIANT)
HANDOFF_VIEWS ?= $(PROJECT_DIR)/build/views
HANDOFF_WORK := $(HANDOFF_VIEWS)/handoff
HANDOFF_ODB := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_RUN = $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS)

# RC corners as flow/config.mk gives them
HANDOFF_CORNERS := slow typ fast
HANDOFF_PVT_slow := slow_1p08V_125C
HANDOFF_PVT_typ := typ_1p20V_25C
HANDOFF_PVT_fast := fast_1p32V_m40C
HANDOFF_LIBS_slow = $(SLOW_LIB_FILES)
HANDOFF_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIB_FILES)
HANDOFF_SPEF = $(HANDOFF_VIEWS)/$(DESIGN_NAME)_$(HANDOFF_PVT_$(1)).spef

HANDOFF_MODES := func shift
HANDOFF_SDC = $(HANDOFF_VIEWS)/$(DESIGN_NAME)_$(1).sdc
HANDOFF_CHAINS := $(HANDOFF_VIEWS)/$(DESIGN_NAME).chains
HANDOFF_PINS := $(HANDOFF_VIEWS)/$(DESIGN_NAME).pins

.PHONY: handoff handoff-spef handoff-sdc handoff-chains check-handoff-sdc check-handoff-sdc-negative \
  check-handoff-sdc-file compare-handoff-spef check-handoff-pins check-handoff-spef-file check-handoff-spef-negative

handoff: handoff-spef handoff-sdc handoff-chains check-handoff-sdc check-handoff-pins
	@echo "handoff: constraints, parasitics and scan chains in $(HANDOFF_VIEWS)"
	@ls -l $(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_SDC,$(mode))) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SPEF,$(corner))) $(HANDOFF_CHAINS) $(HANDOFF_PINS)

handoff-spef: $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SPEF,$(corner)))

handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_SDC,$(mode)))

handoff-chains: $(HANDOFF_CHAINS)

# Parasitics at each RC corner: the sign-off's own extraction of the routed
# block, from a run of its parasitics check alone, in a folder of its own
# since a run empties its folder. The hand-off SPEF is that file, unchanged,
# so that the chip times the block on the wires that signed it off.
HANDOFF_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
HANDOFF_PARASITICS_RUN := $(PROJECT_DIR)/build/signoff/parasitics
HANDOFF_PARASITICS_REPORT := $(HANDOFF_PARASITICS_RUN)/report.json
HANDOFF_SIGNOFF_SPEF = $(HANDOFF_PARASITICS_RUN)/parasitics/$(HANDOFF_PVT_$(1)).spef
HANDOFF_RESULTS_VAR = $(patsubst $(PROJECT_DIR)/%,%,$(HANDOFF_RESULTS))

$(HANDOFF_PARASITICS_REPORT): $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/6_final.odb
	@mkdir -p $(HANDOFF_WORK)
	cd $(PROJECT_DIR) && signoff run $(HANDOFF_SIGNOFF_CONFIG) --only parasitics -D results=$(HANDOFF_RESULTS_VAR) \
	  --out $(HANDOFF_PARASITICS_RUN) -j $(HANDOFF_THREADS) > $(HANDOFF_WORK)/parasitics.log 2>&1 || true
	@grep -E '^(PASS|FAIL|ERROR)|^SIGNOFF' $(HANDOFF_WORK)/parasitics.log || true
	@if ! grep -q '^PASS  *parasitics' $(HANDOFF_WORK)/parasitics.log; then \
	  echo "handoff: FAIL, the sign-off's extraction did not pass; see $(HANDOFF_WORK)/parasitics.log"; \
	  rm -f $@; exit 1; \
	fi
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) pvt=$(HANDOFF_PVT_slow);; typ) pvt=$(HANDOFF_PVT_typ);; fast) pvt=$(HANDOFF_PVT_fast);; esac; \
	  test -s $(HANDOFF_PARASITICS_RUN)/parasitics/$$pvt.spef \
	    || { echo "handoff: FAIL, the sign-off wrote no $$pvt.spef"; rm -f $@; exit 1; }; \
	done
	@test -s $@ || { echo "handoff: FAIL, the sign-off wrote no $@"; exit 1; }
	@touch $@

define HANDOFF_SPEF_RULE
$(call HANDOFF_SPEF,$(1)): $(HANDOFF_PARASITICS_REPORT)
	@mkdir -p $(HANDOFF_VIEWS)
	cp $(call HANDOFF_SIGNOFF_SPEF,$(1)) $$@
	@echo "handoff: wrote $$@, the sign-off's extraction at $(HANDOFF_PVT_$(1))"
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_SPEF_RULE,$(corner))))

# Constraints of each mode, written at slow behind the built tree, with the
# slacks that the project's SDC gives beside them
define HANDOFF_SDC_RULE
$(call HANDOFF_SDC,$(1)): $(HANDOFF_ODB) $(call HANDOFF_SPEF,slow) $(SDC_FILE) $(PROJECT_DIR)/flow/write_mode_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	rm -f $$@ $(HANDOFF_WORK)/sdc_$(1).slack
	SDC_STAGE=write CLK_PERIOD_NS=$(VIEW_CLK_PERIOD_NS) SIGNOFF_MODE=$(1) SDC_FILE=$(SDC_FILE) LIB_FILES="$(HANDOFF_LIBS_slow)" \
	ODB_FILE=$(HANDOFF_ODB) SPEF_FILE=$(call HANDOFF_SPEF,slow) \
	MODE_SDC_FILE=$$@ SLACK_FILE=$(HANDOFF_WORK)/sdc_$(1).slack \
	$(HANDOFF_RUN) $(PROJECT_DIR)/flow/write_mode_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc_$(1)_write.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$(1)_write.log; rm -f $$@; exit 1; }
	@grep '^write_mode_sdc' $(HANDOFF_WORK)/sdc_$(1)_write.log
	@if grep -i 'warning' $(HANDOFF_WORK)/sdc_$(1)_write.log; then \
	  echo "handoff: FAIL, the project's constraints of mode $(1) gave warnings"; rm -f $$@; exit 1; \
	fi
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call HANDOFF_SDC_RULE,$(mode))))

# Check one written SDC (HANDOFF_CHECK_SDC, of mode HANDOFF_CHECK_MODE). It
# must name no other file, read back on the routed design at slow without a
# warning, and give the worst setup and hold slack of the project's SDC
# within 1 ps.
HANDOFF_CHECK_SDC ?=
HANDOFF_CHECK_MODE ?=
HANDOFF_CHECK_LOG = $(HANDOFF_WORK)/$(notdir $(basename $(HANDOFF_CHECK_SDC)))_check.log
check-handoff-sdc-file:
	@test -s "$(HANDOFF_CHECK_SDC)" || { echo "handoff: FAIL, no SDC to check ($(HANDOFF_CHECK_SDC))"; exit 1; }
	@test -s $(HANDOFF_WORK)/sdc_$(HANDOFF_CHECK_MODE).slack || { echo "handoff: FAIL, no slacks of mode '$(HANDOFF_CHECK_MODE)'"; exit 1; }
	@if grep -v '^[[:space:]]*#' $(HANDOFF_CHECK_SDC) | grep -nE '(^|[[:space:];[])(source|read_sdc|include|open|exec|file)[[:space:]]|[[:space:]{"]/[A-Za-z.]|\$$(::)?env'; then \
	  echo "handoff: FAIL, $(HANDOFF_CHECK_SDC) refers to a file outside itself"; exit 1; \
	fi
	@echo "handoff: $(HANDOFF_CHECK_SDC) names no other file"
	@SDC_STAGE=check LIB_FILES="$(HANDOFF_LIBS_slow)" ODB_FILE=$(HANDOFF_ODB) SPEF_FILE=$(call HANDOFF_SPEF,slow) \
	MODE_SDC_FILE=$(HANDOFF_CHECK_SDC) SLACK_FILE=$(HANDOFF_WORK)/sdc_$(HANDOFF_CHECK_MODE).slack \
	$(HANDOFF_RUN) $(PROJECT_DIR)/flow/write_mode_sdc.tcl > $(HANDOFF_CHECK_LOG) 2>&1; status=$$?; \
	grep '^write_mode_sdc' $(HANDOFF_CHECK_LOG); \
	if [ $$status -ne 0 ]; then tail -5 $(HANDOFF_CHECK_LOG); echo "handoff: FAIL, $(HANDOFF_CHECK_SDC) (exit $$status)"; exit 1; fi; \
	if grep -i 'warning' $(HANDOFF_CHECK_LOG); then echo "handoff: FAIL, $(HANDOFF_CHECK_SDC) reads back with warnings"; exit 1; fi; \
	echo "handoff: $(HANDOFF_CHECK_SDC) PASS"

check-handoff-sdc: handoff-sdc
	status=0; for mode in $(HANDOFF_MODES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-sdc-file \
	    HANDOFF_CHECK_SDC=$(call HANDOFF_SDC,$$mode) HANDOFF_CHECK_MODE=$$mode || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-handoff-sdc: PASS"; else echo "check-handoff-sdc: FAIL"; fi; exit $$status

# A copy of the func SDC without the setup uncertainty of clk, and one that
# sources a helper, must both fail
HANDOFF_BAD_DIR := $(HANDOFF_WORK)/bad
check-handoff-sdc-negative: $(call HANDOFF_SDC,func)
	@mkdir -p $(HANDOFF_BAD_DIR)
	grep -v '^set_clock_uncertainty -setup [0-9.]* clk$$' $< > $(HANDOFF_BAD_DIR)/dropped.sdc
	@diff $< $(HANDOFF_BAD_DIR)/dropped.sdc | grep '^[<>]' || { echo "handoff: no line was dropped"; exit 1; }
	{ echo 'source /opt/signoff/sdc.tcl'; cat $<; } > $(HANDOFF_BAD_DIR)/sourcing.sdc
	@status=0; for copy in dropped sourcing; do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-sdc-file \
	      HANDOFF_CHECK_SDC=$(HANDOFF_BAD_DIR)/$$copy.sdc HANDOFF_CHECK_MODE=func; then \
	    echo "check-handoff-sdc-negative: the $$copy copy passed"; status=1; \
	  fi; \
	done; \
	grep -q '^write_mode_sdc: func setup .*FAIL$$' $(HANDOFF_WORK)/dropped_check.log \
	  || { echo "check-handoff-sdc-negative: the dropped copy failed before its slacks were compared"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "check-handoff-sdc-negative: PASS, both copies failed"; \
	else echo "check-handoff-sdc-negative: FAIL"; fi; exit $$status

# One hand-off SPEF (HANDOFF_CHECK_SPEF) against a sign-off run's SPEF
# (HANDOFF_CHECK_REFERENCE): the same file but for its date line
HANDOFF_CHECK_SPEF ?=
HANDOFF_CHECK_REFERENCE ?=
check-handoff-spef-file:
	@test -s "$(HANDOFF_CHECK_SPEF)" || { echo "handoff: FAIL, no SPEF to check ($(HANDOFF_CHECK_SPEF))"; exit 1; }
	@test -s "$(HANDOFF_CHECK_REFERENCE)" || { echo "handoff: FAIL, no reference SPEF ($(HANDOFF_CHECK_REFERENCE))"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/compare
	@grep -v '^\*DATE ' $(HANDOFF_CHECK_SPEF) > $(HANDOFF_WORK)/compare/checked.spef
	@grep -v '^\*DATE ' $(HANDOFF_CHECK_REFERENCE) > $(HANDOFF_WORK)/compare/reference.spef
	@if cmp -s $(HANDOFF_WORK)/compare/checked.spef $(HANDOFF_WORK)/compare/reference.spef; then \
	  rm -f $(HANDOFF_WORK)/compare/checked.spef $(HANDOFF_WORK)/compare/reference.spef; \
	  echo "# $(notdir $(HANDOFF_CHECK_SPEF)) equals $(HANDOFF_CHECK_REFERENCE) but for its date line"; \
	else \
	  diff $(HANDOFF_WORK)/compare/checked.spef $(HANDOFF_WORK)/compare/reference.spef | head -4; \
	  echo "handoff: FAIL, $(HANDOFF_CHECK_SPEF) differs from $(HANDOFF_CHECK_REFERENCE)"; exit 1; \
	fi

# A copy of the slow hand-off SPEF with one capacitance changed in its last
# digit must fail that comparison
check-handoff-spef-negative: $(call HANDOFF_SPEF,slow)
	@mkdir -p $(HANDOFF_BAD_DIR)
	awk 'done == 0 && section == "cap" && NF == 3 && $$3 ~ /^[0-9]*[.][0-9]+$$/ { $$3 = $$3 "1"; done = 1 } \
	  /^\*CAP/ { section = "cap" } /^\*RES/ { section = "" } { print }' $< > $(HANDOFF_BAD_DIR)/edited_slow.spef
	@diff $< $(HANDOFF_BAD_DIR)/edited_slow.spef | grep '^[<>]' || { echo "check-handoff-spef-negative: no line was edited"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-spef-file \
	    HANDOFF_CHECK_SPEF=$(HANDOFF_BAD_DIR)/edited_slow.spef HANDOFF_CHECK_REFERENCE=$<; then \
	  echo "check-handoff-spef-negative: FAIL, the edited SPEF passed"; exit 1; \
	fi
	@echo "check-handoff-spef-negative: PASS, the edited SPEF failed"

# Each corner's hand-off parasitics against the ones that the whole sign-off
# run extracted and timed: they must be the same file but for its date line.
# The post-route repair stage's own extraction at the same corner is then
# compared with them by net totals and by the worst slacks of mode func, as
# a figure with no limit.
HANDOFF_SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff/$(DESIGN_NAME)
HANDOFF_COMPARE := $(HANDOFF_WORK)/spef_compare.rpt
HANDOFF_REPAIR_SPEF = $(HANDOFF_RESULTS)/5_4_eco_after_$(1).spef
compare-handoff-spef: handoff-spef
	@mkdir -p $(HANDOFF_WORK)/compare
	rm -f $(HANDOFF_COMPARE)
	set -e; for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in \
	    slow) pvt=$(HANDOFF_PVT_slow); libs="$(HANDOFF_LIBS_slow)";; \
	    typ) pvt=$(HANDOFF_PVT_typ); libs="$(HANDOFF_LIBS_typ)";; \
	    fast) pvt=$(HANDOFF_PVT_fast); libs="$(HANDOFF_LIBS_fast)";; \
	  esac; \
	  reference=$(HANDOFF_SIGNOFF_DIR)/parasitics/$$pvt.spef; \
	  handoff=$(HANDOFF_VIEWS)/$(DESIGN_NAME)_$$pvt.spef; \
	  test -s $$reference || { echo "handoff: FAIL, $$reference is missing"; exit 1; }; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-spef-file \
	    HANDOFF_CHECK_SPEF=$$handoff HANDOFF_CHECK_REFERENCE=$$reference >> $(HANDOFF_COMPARE) || exit 1; \
	  repair=$(HANDOFF_RESULTS)/5_4_eco_after_$$corner.spef; \
	  test -s $$repair || { echo "handoff: FAIL, $$repair is missing"; exit 1; }; \
	  SPEF_FILE=$$repair REFERENCE_SPEF=$$reference \
	  CORNER=$$corner REPORT_FILE=$(HANDOFF_WORK)/compare/nets_$$corner.rpt \
	  $(HANDOFF_RUN) $(PROJECT_DIR)/flow/compare_spef.tcl > $(HANDOFF_WORK)/compare/nets_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/compare/nets_$$corner.log; exit 1; }; \
	  cat $(HANDOFF_WORK)/compare/nets_$$corner.rpt >> $(HANDOFF_COMPARE); \
	  for source in repair signoff; do \
	    spef=$$repair; [ $$source = signoff ] && spef=$$reference; \
	    CORNER=$$corner LIB_FILES="$$libs" ODB_FILE=$(HANDOFF_ODB) SPEF_FILE=$$spef SDC_FILE=$(SDC_FILE) \
	    CLK_PERIOD_NS=$(VIEW_CLK_PERIOD_NS) SIGNOFF_MODE=func REPORT_FILE=$(HANDOFF_WORK)/compare/timing_$${corner}_$$source.rpt \
	    $(HANDOFF_RUN) $(PROJECT_DIR)/flow/report_corner.tcl > $(HANDOFF_WORK)/compare/timing_$${corner}_$$source.log 2>&1 \
	      || { tail -5 $(HANDOFF_WORK)/compare/timing_$${corner}_$$source.log; exit 1; }; \
	    echo "timed with the $$source SPEF: $$(head -1 $(HANDOFF_WORK)/compare/timing_$${corner}_$$source.rpt)" >> $(HANDOFF_COMPARE); \
	  done; \
	  echo >> $(HANDOFF_COMPARE); \
	done
	@grep -E '^#|^total|median|^timed' $(HANDOFF_COMPARE)
	@echo "compare-handoff-spef: PASS, wrote $(HANDOFF_COMPARE)"

# Scan chain description, traced from the scan outputs of the routed block
$(HANDOFF_CHAINS): $(HANDOFF_ODB) $(PROJECT_DIR)/flow/scan_chains.tcl
	@mkdir -p $(HANDOFF_WORK)
	rm -f $@
	LIB_FILES="$(HANDOFF_LIBS_slow)" ODB_FILE=$(HANDOFF_ODB) CHAINS_FILE=$@ \
	$(HANDOFF_RUN) $(PROJECT_DIR)/flow/scan_chains.tcl \
	  > $(HANDOFF_WORK)/chains.log 2>&1 || { tail -20 $(HANDOFF_WORK)/chains.log; rm -f $@; exit 1; }
	@grep '^scan_chains' $(HANDOFF_WORK)/chains.log

# The pin-order file among the views, as make views copies it
check-handoff-pins:
	@test -s $(HANDOFF_PINS) || { echo "handoff: FAIL, $(HANDOFF_PINS) is missing; run make views"; exit 1; }
	@cmp -s $(PIN_ORDER_FILE) $(HANDOFF_PINS) \
	  || { echo "handoff: FAIL, $(HANDOFF_PINS) differs from $(PIN_ORDER_FILE)"; exit 1; }
	@echo "handoff: $(HANDOFF_PINS) is the pin-order file"
