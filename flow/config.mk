# =============================================================================
# config.mk : ORFS design settings for sumbing_mc
# =============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# =============================================================================
# Design
# =============================================================================
export DESIGN_NAME     = sumbing_mc
export DESIGN_NICKNAME = sumbing_mc
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

# The flow SDC is the func mode with the test pins left free.
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sumbing_mc_flow.sdc
export PROJECT_FUNC_SDC = $(PROJECT_DIR)/constraints/sumbing_mc_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LVT maps the logic and the flops. SLVT is loaded for repair alone.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

export SKIP_REPORT_METRICS = 1

# =============================================================================
# Synthesis
# =============================================================================
export SYNTH_HDL_FRONTEND      = slang
# Every module is kept, so that cells count by unit and mc_bank_arb can be
# placed on its own.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_canonicalize.tcl

# The filter coefficient tables (7,808 bits each) are constant and map to
# gates. Anything larger would be a store that belongs in a macro.
export SYNTH_MEMORY_MAX_BITS   = 8192

# =============================================================================
# Floorplan
# =============================================================================
# The first synthesis at LANES = 4 gave 10,441 um2 of cells, and the macros
# take 9,831 um2, so 50% starting utilization needs 40,545 um2 of core. At
# 4:3 that is 232.47 x 174.42 um (4,305 sites by 646 rows), with a 2.16 um
# margin for the pins.
export DIE_AREA  = 0 0 236.790 178.740
export CORE_AREA = 2.160 2.160 234.630 176.580

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/pre_floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_post.tcl

# Ideal-wire repair at the floorplan resized 229 of 80,000 cells in 210 s,
# and it ended 147 ps short on paths that placement changes anyway. The
# step only removes the synthesis buffers, as timing-driven global
# placement does in any case.
export REMOVE_ABC_BUFFERS = 1

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export IO_PLACER_H       = M4
export IO_PLACER_V       = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# =============================================================================
# Placement
# =============================================================================
export PLACE_DENSITY          = 0.60

# Run r10 left five pins over the 320 ps slew limit after routing, at 1.2
# to 1.6 times their global-route estimates, all of which had been under
# the limit with no margin. Repair judges slew at SS alone, and the FF
# Liberty's input pins are about 17% larger, so run r11's 60-load nets
# read 300 ps at SS and 332 ps at FF. Repair keeps 20% below the slew
# limit and 10% below the load limit, so that such nets are buffered
# before the tree, while timing repair still sees them. The scan wires,
# which carry no functional timing, keep 40%.
export SLEW_MARGIN      = 20
export CAP_MARGIN       = 10
export SCAN_SLEW_MARGIN = 40
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/arb_region.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# The improvement step runs in the hook above, around the arbiter's group.
export ENABLE_DPO = 0

# =============================================================================
# Corners
# =============================================================================
# Repair sees setup at SS and hold at SS and FF. The SRAM views are typical
# alone, and serve both corners.
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 15

# =============================================================================
# Clock tree
# =============================================================================
# Leaves are clustered by the tree builder, with BUFx12f above them and
# BUFx16f at the root. The stock step's repair is skipped, because the port
# budgets move with the tree and are read again in the POST hook first.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L

# Reordering the scan chains along the built tree, before hold repair, cut
# the hold buffers on scan paths from 2,389 to 255 on run r10's placed
# database. All hold buffers of the stage fell from 5,837 to 4,031, since
# the others serve SRAM pins and functional paths.
export SCAN_REORDER           = 1

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC            = $(PROJECT_DIR)/constraints/sumbing_mc_flow.sdc

# =============================================================================
# Routing
# =============================================================================
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_pre.tcl

# The kit has no antenna diode cell, so the repair steps have nothing to
# insert. On the r02 database the step after global routing ran for over
# half an hour without a change. The check after detailed routing remains.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# =============================================================================
# Route repair
# =============================================================================
# The flow's extraction read the same setup and hold misses as sign-off on
# run r08's routed database (-6.4 ps at SS, -2.0 ps hold at FF, 54 setup
# and 3 hold endpoints), so a small setup margin serves here.
export ROUTE_SETUP_MARGIN   = 10

# Slew, load and hold are then repaired with new cells, which the router
# takes incrementally, on the same extraction. The router gets a few
# attempts when it finds a pin without access.
export ROUTE_HOLD_MARGIN    = 5

# Repair judges slew at SS alone, and the FF Liberty's input pins are about
# 17% larger. On run r11 a 60-load net in the descriptor intake read 300 ps
# at SS and 332 ps at FF, and on run r17 a net there still read 322.5 ps at
# FF with a margin of 15%, so repair keeps 20% below the limit at SS here.
export ROUTE_SLEW_MARGIN    = 20
export ROUTE_CAP_MARGIN     = 5
export ROUTE_ECO_ATTEMPTS   = 4

# Port registers further than this from the mean arrival are reported,
# with the leaf within the reach given whose arrival is nearest the mean.
# The figure is of late arrivals, 5% above sign-off's midway ones, so
# 36 ps stands for 34 ps against sign-off's 42 ps. A leaf is named for two
# registers at most.
export ROUTE_PORT_SKEW_PS   = 36
export ROUTE_PORT_LEAF_UM   = 40
export ROUTE_PORT_LEAF_ADDS = 2

# =============================================================================
# Finishing
# =============================================================================
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
