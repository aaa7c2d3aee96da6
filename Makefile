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

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/blida_tpe/base
REVIEW  = $(WORK_HOME)/reports/ihp-sg13g2/blida_tpe/base/review
HEATMAP ?=

PAD_MODEL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
PAD_CELLS = $(WORK_HOME)/pad_cells.v

.PHONY: synth floorplan place cts route final gds review ir picture clean-flow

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
# Reviews
# ----------------------------------------------------------------------------
# Timing, utilization and congestion of the placed design
review: $(PAD_CELLS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/review_place.tcl RUN_LOG_NAME_STEM=review_place

# Static IR drop of the placed grid and a picture of the placed layout
ir:
	mkdir -p $(REVIEW)
	ODB=$(RESULTS)/3_place.odb OUT=$(REVIEW)/ir openroad -no_init -exit flow/ir.tcl \
	  > $(REVIEW)/ir.log 2>&1

picture:
	mkdir -p $(REVIEW)
	ODB=$(RESULTS)/3_place.odb BOXES=$(REVIEW)/place.boxes HEATMAP=$(HEATMAP) \
	  openroad -no_init -exit flow/picture.tcl > $(REVIEW)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture.py \
	  -rd boxes=$(REVIEW)/place.boxes -rd png=$(REVIEW)/place.png -rd width=1000

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
clean-flow:
	$(ORFS) clean_all

# Any other target of the stock flow, e.g. make orfs-gui_floorplan
orfs-%: $(PAD_CELLS)
	$(ORFS) $*
