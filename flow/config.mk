# ============================================================================
# config.mk    OpenROAD flow settings for the blida_tpe chip
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = blida_tpe
export DESIGN_NICKNAME = blida_tpe
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/tpe_pkg.sv \
                        $(filter-out %/tpe_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES += $(WORK_HOME)/pad_cells.v

# The flow reads one SDC. Scan ports are left free in it, so that the shift
# paths also get hold repair; the mode SDCs are for sign-off.
export SDC_FILE ?= $(firstword $(wildcard $(FLOW_DIR)/sdc/blida_tpe_flow.sdc \
                                          $(FLOW_DIR)/sdc/blida_tpe_func.sdc) \
                               $(WORK_HOME)/private.sdc)

# ----------------------------------------------------------------------------
# Macros and pads
# ----------------------------------------------------------------------------
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_1P_1024x64_c2_bm_bist \
        RM_IHPSG13_2P_1024x32_c2_bm_bist

export ADDITIONAL_LEFS      += $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       += $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Input pads must never be picked as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 10000
export REMOVE_ABC_BUFFERS      = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core side from 53% utilization over the core less the keep-out, counted
# on the floorplan with scan flip-flops, and a 360 um pad ring allowance on
# each side (derived in the run records). The side is a multiple of both
# cell grids (0.48 and 0.42 um).
CORE_SIDE   ?= 2432.64
CORE_OFFSET  = 362.88
DIE_SIDE     = $(shell echo "$(CORE_SIDE) + 2 * $(CORE_OFFSET)" | bc)

export DIE_AREA  = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(CORE_OFFSET) $(CORE_OFFSET) \
                   $(shell echo "$(CORE_OFFSET) + $(CORE_SIDE)" | bc) \
                   $(shell echo "$(CORE_OFFSET) + $(CORE_SIDE)" | bc)

export KEEPOUT_SIZE  = 300
export MACRO_CHANNEL = 40
export MID_CHANNEL   = 200
export SPINE_WIDTH   = 420

export FOOTPRINT_TCL      = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_HALO         = 20
export MACRO_PLACE_HALO   = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/pad_straps.tcl
export DONT_BUFFER_PORTS  = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing-driven placement stays off for the scan flow.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60

# The placement improver assigns the pad ring's fixed cells to the core's
# row segments and stops with a crash; legalization alone is clean.
export ENABLE_DPO = 0

# Setup is repaired after global placement, ahead of legalization.
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/drop_regions.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Flip-flops become scan flip-flops ahead of the power grid, and the eight
# chains are stitched from the global placement.
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The upper levels of each tree are built by cts.tcl, which appends the leaf
# nets to CTS_ARGS. The flags repeat the cluster size of 8 that the kit's
# fanout limit needs, since CTS_ARGS replaces the flow's own. Timing repair
# runs in post_cts.tcl, after the SDC is read again on the built tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 8 \
                                -distance_between_buffers 250 -repair_clock_nets \
                                -apply_ndr none

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(FLOW_DIR)/fastroute.tcl

# Thirty extra rounds left three single-track overflows over the banks'
# Metal5 straps, and 46 cleared them. The step still stops on overflow, so
# that no detailed route starts on a congested design.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# Each memory input and each gate that a memory output drives gets its own
# antenna diode ahead of the router's first pass (antenna_diodes.tcl).
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/antenna_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/supplies.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/supplies.tcl
export POST_FILLCELL_TCL     = $(FLOW_DIR)/supplies.tcl
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/supplies.tcl

# The wider fill cells carry GatPoly, which the chip needs for the kit's 15%
# poly density, since front-end fill goes only outside the rows.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export HOLD_SLACK_MARGIN  = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Repair keeps a fifth of every slew and capacitance limit in hand, since
# nets that the router takes round the banks come out longer than placed.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
