# ============================================================================
# Makefile    Physical flow of the blida_tpe chip
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME ?= $(CURDIR)/build/flow

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(WORK_HOME) \
         NUM_CORES=$(NUM_CORES) \
         TMPDIR=/tmp

PAD_MODEL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
PAD_CELLS = $(WORK_HOME)/pad_cells.v

.PHONY: synth floorplan place cts route final gds clean-flow

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
synth: $(PAD_CELLS)
	$(ORFS) synth

floorplan: $(PAD_CELLS)
	$(ORFS) floorplan

place: $(PAD_CELLS)
	$(ORFS) place

cts: $(PAD_CELLS)
	$(ORFS) cts

route: $(PAD_CELLS)
	$(ORFS) route

final: $(PAD_CELLS)
	$(ORFS) finish

$(PAD_CELLS): flow/pad_cells.tcl $(PAD_MODEL)
	mkdir -p $(WORK_HOME)
	tclsh flow/pad_cells.tcl $(PAD_MODEL) $@

gds: final

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
clean-flow:
	$(ORFS) clean_all

# Any other target of the stock flow, e.g. make orfs-gui_floorplan
orfs-%: $(PAD_CELLS)
	$(ORFS) $*
