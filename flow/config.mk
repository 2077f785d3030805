# Kippen-PCD layout settings

# Design
export DESIGN_NAME = kippen_pcd
export DESIGN_NICKNAME = kippen_pcd
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# The RTL list names its files from the project's root.
RTL_LIST := $(PROJECT_DIR)/rtl/files.f
export VERILOG_FILES = $(if $(wildcard $(RTL_LIST)),$(addprefix $(PROJECT_DIR)/,$(shell sed -e 's,//.*,,' -e 's,#.*,,' $(RTL_LIST))))

# Constraints
# The layout is built in mode func; sign-off reads the same file once for
# each mode.
export SDC_FILE = $(PROJECT_DIR)/constraints/kippen_pcd.sdc
export SIGNOFF_MODE = func

# Clock period
# Synthesis, placement, the tree and every repair run at the 135 MHz
# grade's 7.40 ns, and the one layout is signed off at both grades
# (specification, Speed grades). Views and timing reports of a grade take
# CLK_PERIOD_NS on make's command line.
LAYOUT_CLK_PERIOD_NS := 7.40
export CLK_PERIOD_NS ?= $(LAYOUT_CLK_PERIOD_NS)

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
# Setup is repaired at slow and hold at fast, each with the macros' own
# views.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Cells
# Scan flip-flops enter only by the scan swap, so synthesis maps plain ones.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                        sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Synthesis buffers are removed at the floorplan, and placement buffers
# the nets anew from the cells' places.
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline was fixed at RTL freeze. Synthesis then gave 27,220 cells, and
# with the macros they took 1,415,014 um2. At 53% utilization and 1.6 times
# as wide as tall, the core is sqrt(1.415 / 0.53 x 1.6) = 2.067 mm by
# 1.285 mm, snapped to whole sites and rows (4,305 sites of 0.48 um, 340
# rows of 3.78 um). The margin leaves room for the pins only, since the
# block has no supply ring. The scan swap later adds about 15 um2 a
# flip-flop.
export DIE_AREA = 0 0 2074.92 1299.825
export CORE_AREA = 4.32 7.56 2070.72 1292.76
export START_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.625
export MACRO_PLACE_HALO = 5 5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/kippen_pcd.pins

# Scan swap and power grid
# The flip-flops are swapped before the grid is built, so that its global
# connections reach the new cells.
export PRE_PDN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# Placement is timing-driven: the flip-flops are already scan twins, and
# the chains are stitched only after global placement, so the placer sees
# no scan paths. Cells pack to a quarter of the way from the even spread to
# full rows.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.25
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_after.tcl

# Tie cells and port buffers
# Each tie serves up to eight nearby pins once the cells have places. Each
# port's buffer is then moved to its pin, so that the port net stays short
# and the wire to the logic lies behind the buffer, where repair sees it.
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl

# Clock tree and repair
# The kit's fan-out limit of 8 binds the tree too. Port budgets count from
# the registers' mean clock arrival, which exists only once the tree is
# built, so timing is repaired after the constraints are read again. The
# flow unsets SDC_FILE in this step, hence the second name. Hold is
# repaired with 0.1 ns to spare, which the SRAM data and mask inputs need.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# Repair margins
# Sign-off extracts the slow corner with 1.12 times the nominal wire
# capacitance that the flow estimates, and routed wires run longer than
# their estimate. Without a margin one routed flip-flop output in range
# unit 0 reached 337 fF against the library's 300 fF.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# The specification's limits on the tree, at every corner
export CLOCK_MAX_INSERTION_NS = 2.7
export CLOCK_MAX_SKEW_NS = 0.6

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# RC corners
# Routed wires are extracted once with the kit's rules and the technology's
# via resistances. The sign-off times the slow corner with 1.12 times that
# capacitance and the fast corner with 0.88 times, at the same resistance,
# and the post-route repair and the hand-off parasitics do the same.
export RCX_CORNER_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RC_CAP_SCALE_slow = 1.12
export RC_CAP_SCALE_typ = 1.0
export RC_CAP_SCALE_fast = 0.88

# Post-route repair
# The routed design is timed on those corners with the sign-off's 5%
# on-chip variation. Hold is held to the same 0.1 ns as before routing, now
# on extracted wires and at every corner.
export ECO_DERATE_PERCENT = 5
export ECO_SETUP_MARGIN_NS = 0.1
export ECO_HOLD_MARGIN_NS = 0.1
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 20
export ECO_ROUTE_ARGS = -droute_end_iter 64
