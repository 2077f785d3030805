# Cell counts by unit, for the sizing of RANGE_UNITS

COUNT_DIR := $(PROJECT_DIR)/build/count

.PHONY: cell-count

# Count each unit with two range units (the design) and with one
cell-count:
	@mkdir -p $(COUNT_DIR)/units2 $(COUNT_DIR)/units1
	sed 's/parameter int RANGE_UNITS = 2;/parameter int RANGE_UNITS = 1;/' $(PROJECT_DIR)/rtl/kp_pkg.sv > $(COUNT_DIR)/units1/kp_pkg.sv
	@grep -q 'RANGE_UNITS = 1;' $(COUNT_DIR)/units1/kp_pkg.sv || { echo "count: RANGE_UNITS not found in kp_pkg.sv"; exit 1; }
	for units in 2 1; do \
	  pkg=$$( [ $$units = 1 ] && echo "COUNT_PKG=$(COUNT_DIR)/units1/kp_pkg.sv" ); \
	  cd $(PROJECT_DIR) && env $$pkg DESIGN_NAME=$(DESIGN_NAME) COUNT_OUT_DIR=$(COUNT_DIR)/units$$units SYNTH_FILE_LIST=$(RTL_LIST) \
	  SDC_FILE=$(SDC_FILE) SIGNOFF_MODE=func TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	  SYNTH_SLOW_LIBS="$(SLOW_LIB_FILES)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" NUM_CORES=4 \
	  $(GATESYN) $(TOOLS_DIR)/count_cells.tcl > $(COUNT_DIR)/units$$units/count.log 2>&1 || { tail -20 $(COUNT_DIR)/units$$units/count.log; exit 1; }; \
	  echo "count: RANGE_UNITS = $$units"; \
	  python3 $(PROJECT_DIR)/scripts/cells_by_unit.py $(COUNT_DIR)/units$$units/count.v $(DESIGN_NAME) | tee $(COUNT_DIR)/units$$units/by_unit.txt || exit 1; \
	done
