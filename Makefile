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

.PHONY: synth floorplan place cts route final gds eco clock-eco setup-eco strap-eco names seal review ir picture \
        ci check-cases tm2-floorplan signoff signoff-checks antenna-gds pad-ring-drc tm2-gds views views-check timing-summary \
        ir-maps clean-flow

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

# Nets that share their driver's instance name, left by trees built before
# the clock scripts named their nets apart, are renamed on the routed
# database; the layout is unchanged.
names:
	ODB_IN=$(RESULTS)/6_final.odb ODB_OUT=$(RESULTS)/6_final_named.odb \
	  VERILOG_OUT=$(RESULTS)/6_final_named.v openroad -no_init -exit flow/eco_names.tcl

# Seal ring, keep-out marks and fill on the final GDS
SEALED = build/finish/blida_tpe.gds

seal:
	mkdir -p $(dir $(SEALED))
	die="$$($(ORFS) -s print-DIE_AREA | sed 's/^[^:]*: *//')"; \
	core="$$($(ORFS) -s print-CORE_AREA | sed 's/^[^:]*: *//')"; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/seal_fill.py \
	  -rd input_gds=$(RESULTS)/6_final.gds -rd output_gds=$(SEALED) \
	  -rd die="$$die" -rd core="$$core" -rd keepout=300 -rd threads=4

# ----------------------------------------------------------------------------
# Routed-chip repair
# ----------------------------------------------------------------------------
# Slew, capacitance, setup and test-mode hold repaired on the renamed routed
# chip with extracted parasitics. The repaired database takes the place of the
# fill stage's output, and the final report and GDS are written again. The
# stage writes nothing, and exits 1, if functional setup would fall.
REPAIR_WORK = $(WORK_HOME)/eco_repair

eco: $(PAD_CELLS) names
	cp $(RESULTS)/6_final_named.odb $(RESULTS)/6_final_routed.odb
	ECO_INPUT=$(RESULTS)/6_final_routed.odb ECO_OUTPUT=$(RESULTS)/6_1_fill.odb \
	  ECO_WORK=$(REPAIR_WORK) THREADS=$(NUM_CORES) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco_repair.tcl
	$(ORFS) do-6_report do-gds

# Clock pin moves on the repaired chip (flow/clock_moves.txt), each moved
# net routed again, then the final report and GDS once more
CLOCK_ECO_WORK = $(WORK_HOME)/clock_eco

clock-eco: $(PAD_CELLS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final_repaired.odb
	ECO_INPUT=$(RESULTS)/6_final_repaired.odb ECO_OUTPUT=$(RESULTS)/6_1_fill.odb \
	  MOVES=flow/clock_moves.txt ECO_WORK=$(CLOCK_ECO_WORK) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/clock_eco.tcl \
	  > $(CLOCK_ECO_WORK).log 2>&1 || { tail -n 20 $(CLOCK_ECO_WORK).log; exit 1; }
	$(ORFS) do-6_report do-gds

# Setup paths strengthened on the extraction of the repaired chip (the setup
# stage of flow/eco_repair.tcl), each changed net routed again, then the
# final report and GDS once more. The stage writes nothing, and exits 1, if
# functional setup does not rise or a hold figure falls below 0.
SETUP_ECO_WORK = $(WORK_HOME)/setup_eco

setup-eco: $(PAD_CELLS) names
	cp $(RESULTS)/6_final_named.odb $(RESULTS)/6_final_clocked.odb
	ECO_MODE=setup ECO_INPUT=$(RESULTS)/6_final_clocked.odb ECO_OUTPUT=$(RESULTS)/6_1_fill.odb \
	  ECO_WORK=$(SETUP_ECO_WORK) THREADS=$(NUM_CORES) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco_repair.tcl
	$(ORFS) do-6_report do-gds

# TopMetal2 gaps under the kit's 2.0 um space (TM2.b) between a pad strap
# and a grid stripe of its own net filled on the chip after the setup stage
# (flow/strap_gaps.tcl), then the final report and GDS once more. The stage
# writes nothing, and exits 1, where two nets or two corners stand closer.
strap-eco: $(PAD_CELLS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final_setup.odb
	ECO_INPUT=$(RESULTS)/6_final_setup.odb ECO_OUTPUT=$(RESULTS)/6_1_fill.odb \
	  openroad -no_init -no_splash -exit flow/strap_gaps.tcl
	$(ORFS) do-6_report do-gds

# ----------------------------------------------------------------------------
# Reviews
# ----------------------------------------------------------------------------
# Timing, utilization and congestion of the placed design
review: $(PAD_CELLS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/review_place.tcl RUN_LOG_NAME_STEM=review_place

# Static IR drop of a placed grid (the placed database unless ODB is given)
# and its map; HEAT_MV gives maps of several runs one full scale.
ODB     ?= $(RESULTS)/3_place.odb
PICTURE ?= place

ir:
	mkdir -p $(REVIEW)
	ODB=$(ODB) OUT=$(REVIEW)/ir $(if $(HEAT_MV),HEAT_MV=$(HEAT_MV)) \
	  $(if $(POWER_FILE),POWER_FILE=$(POWER_FILE)) $(if $(POWER_SCALE),POWER_SCALE=$(POWER_SCALE)) \
	  $(if $(SOURCES),SOURCES=$(SOURCES)) $(if $(LAYER_RESISTANCE),LAYER_RESISTANCE=$(LAYER_RESISTANCE)) \
	  openroad -no_init -exit flow/ir.tcl > $(REVIEW)/ir.log 2>&1
	$(MAKE) picture ODB=$(ODB) HEATMAP=$(REVIEW)/ir/VDD.heat PICTURE=ir_vdd
	$(MAKE) picture ODB=$(ODB) HEATMAP=$(REVIEW)/ir/VSS.heat PICTURE=ir_vss

picture:
	mkdir -p $(REVIEW)
	ODB=$(ODB) BOXES=$(REVIEW)/$(PICTURE).boxes HEATMAP=$(HEATMAP) \
	  openroad -no_init -exit flow/picture.tcl > $(REVIEW)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture.py \
	  -rd boxes=$(REVIEW)/$(PICTURE).boxes -rd png=$(REVIEW)/$(PICTURE).png -rd width=800

# ----------------------------------------------------------------------------
# Landing checks and sign-off
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci_checks.sh

check-cases: place
	ODB=$(RESULTS)/3_place.odb bash scripts/check_cases.sh

# The kit's wide-line TopMetal2 space on the grid of the floorplan
# (scripts/tm2_floorplan.sh)
tm2-floorplan: floorplan
	bash scripts/tm2_floorplan.sh $(RESULTS)/2_floorplan.odb build/tm2_floorplan

# The clock scripts read the sign-off parasitics as CORNER.spef.
SIGNOFF_OUT   = build/signoff/blida_tpe
SIGNOFF_CORES ?= 12
# The antenna and pad-ring decks run beside the sign-off run.
ANTENNA_THREADS ?= 3
PAD_RING_PARTS  ?= 3
SPEF_DIR    = $(WORK_HOME)/signoff_spef
SCAN_SIM    = $(wildcard scripts/scan_shift_sim.sh)
REPORTS     = $(WORK_HOME)/reports/ihp-sg13g2/blida_tpe/base
IO_LIB      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# Release run: every stage from a clean checkout to the sealed GDS, then
# the sign-off run and the project's own checks
signoff: $(PAD_CELLS)
	$(ORFS) clean_all
	$(ORFS) finish
	$(MAKE) eco
	$(MAKE) clock-eco
	$(MAKE) setup-eco
	$(MAKE) strap-eco
	$(MAKE) names seal
	$(MAKE) signoff-checks

# Sign-off and the own checks on the built chip, reporting all that failed,
# not only the first
signoff-checks: $(PAD_CELLS)
	@failed=""; \
	$(MAKE) --no-print-directory antenna-gds > $(REPORTS)/antenna_gds.log 2>&1 & antenna_pid=$$!; \
	$(MAKE) --no-print-directory pad-ring-drc > $(REPORTS)/pad_ring_drc.log 2>&1 & pad_ring_pid=$$!; \
	ODB=$(RESULTS)/6_final_named.odb OUT=$(REPORTS)/pad_order.txt openroad -no_init -exit \
	  scripts/pad_order.tcl && python3 scripts/pad_order_check.py $(REPORTS)/pad_order.txt \
	  --committed doc/pad_order.txt || failed="$$failed pad_order"; \
	mkdir -p $(SPEF_DIR); \
	signoff run signoff/blida_tpe.toml -j $(SIGNOFF_CORES) --record || failed="$$failed signoff"; \
	ln -sf $(CURDIR)/$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(SPEF_DIR)/slow.spef; \
	ln -sf $(CURDIR)/$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef $(SPEF_DIR)/fast.spef; \
	tclsh scripts/ir_scaled.tcl $(SIGNOFF_OUT)/report.json || failed="$$failed ir_scaled"; \
	ODB=$(RESULTS)/6_final_named.odb openroad -no_init -exit scripts/utilization.tcl \
	  > $(REPORTS)/utilization.txt 2>&1 || failed="$$failed utilization"; \
	cat $(REPORTS)/utilization.txt; \
	ODB=$(RESULTS)/3_place.odb openroad -no_init -exit scripts/floorplan_check.tcl \
	  || failed="$$failed floorplan"; \
	tclsh scripts/reset_sim.tcl $(RESULTS)/1_2_yosys.v || failed="$$failed reset_sim"; \
	python3 scripts/pad_load.py --netlist $(RESULTS)/1_2_yosys.v \
	  --sdc flow/sdc/blida_tpe_func.sdc flow/sdc/blida_tpe_shift.sdc \
	  --liberty $(foreach c,slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C fast_1p32V_3p6V_m40C,$(IO_LIB)/sg13g2_io_$(c).lib) \
	  || failed="$$failed pad_load"; \
	ODB=$(RESULTS)/6_final_named.odb openroad -no_init -exit scripts/signal_layers.tcl \
	  || failed="$$failed signal_layers"; \
	python3 scripts/keepout_gds.py --core "$$($(ORFS) -s print-CORE_AREA | sed 's/^[^:]*: *//')" \
	  --side 300 $(SEALED) || failed="$$failed keepout_gds"; \
	ODB=$(RESULTS)/6_final_named.odb SPEF_DIR=$(SPEF_DIR) openroad -no_init -exit \
	  scripts/clock_tree_report.tcl > $(REPORTS)/clock_tree.txt 2>&1 || failed="$$failed clock_tree"; \
	cat $(REPORTS)/clock_tree.txt; \
	ODB=$(RESULTS)/6_final_named.odb SPEF_DIR=$(SPEF_DIR) openroad -no_init -exit \
	  scripts/capture_timing.tcl > $(REPORTS)/capture_timing.txt 2>&1 || failed="$$failed capture_timing"; \
	cat $(REPORTS)/capture_timing.txt; \
	bash scripts/scan_shift_sim.sh $(RESULTS)/6_final_named.odb $(REPORTS)/scan_chains.txt \
	  $(WORK_HOME)/scan_shift || failed="$$failed scan_shift"; \
	ODB=$(RESULTS)/6_final_named.odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics openroad -no_init -exit \
	  scripts/timing_paths.tcl > $(REPORTS)/timing_paths.txt || failed="$$failed timing_paths"; \
	$(MAKE) --no-print-directory tm2-gds || failed="$$failed tm2_gds"; \
	wait $$antenna_pid || failed="$$failed antenna_gds"; \
	cat $(REPORTS)/antenna_gds.log; \
	wait $$pad_ring_pid || failed="$$failed pad_ring_drc"; \
	cat $(REPORTS)/pad_ring_drc.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# Antenna ratios of the sealed GDS with the memories' own metal and gates,
# each diode counted from the layer that joins it (scripts/antenna_gds.sh)
antenna-gds:
	THREADS=$(ANTENNA_THREADS) bash scripts/antenna_gds.sh $(SEALED) blida_tpe $(REPORTS)/antenna_gds

# The kit's main deck and extra rules on the pad ring, cut out of the sealed
# GDS with the pads' own cuts (scripts/pad_ring_drc.sh)
pad-ring-drc:
	bash scripts/pad_ring_drc.sh $(SEALED) blida_tpe \
	  "$$($(ORFS) -s print-CORE_AREA | sed 's/^[^:]*: *//')" $(REPORTS)/pad_ring_drc $(PAD_RING_PARTS)

# The kit's wide-line TopMetal2 space (TM2.bR) on the whole sealed GDS, the
# pads' and memories' own TopMetal2 included (scripts/tm2_wide_space.py)
tm2-gds:
	mkdir -p $(REPORTS)/tm2_gds
	klayout -b -r scripts/tm2_wide_space.py -rd input=$(abspath $(SEALED)) -rd topcell=blida_tpe \
	  -rd output=$(REPORTS)/tm2_gds/tm2_wide_space.lyrdb
	python3 scripts/drc_markers.py --places 10 -- $(REPORTS)/tm2_gds/tm2_wide_space.lyrdb

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Sealed GDS, abstract, netlists, SPEF and a Liberty model for each corner,
# each model written in a session of its own, and the constraints of both
# modes, from the renamed final database; then the port budgets of the
# models read back against flat timing
VIEWS = build/views

views:
	mkdir -p $(VIEWS)
	cp $(SEALED) $(VIEWS)/blida_tpe.gds
	cp flow/sdc/blida_tpe_func.sdc flow/sdc/blida_tpe_shift.sdc $(VIEWS)/
	ODB=$(RESULTS)/6_final_named.odb VIEWS=$(VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit flow/views.tcl
	$(MAKE) views-check
	VIEWS=$(VIEWS) KIND=compare sta -no_init -exit scripts/views_check.tcl

# Port budgets of the views, flat netlist with SPEF against the abstract
# with its Liberty model, at each corner
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

views-check:
	@for corner in $(VIEW_CORNERS); do \
	  VIEWS=$(VIEWS) CORNER=$$corner KIND=flat sta -no_init -exit scripts/views_check.tcl \
	    > $(VIEWS)/check_flat_$$corner.log 2>&1 || exit 1; \
	  VIEWS=$(VIEWS) CORNER=$$corner KIND=model openroad -no_init -no_splash -exit \
	    scripts/views_check.tcl > $(VIEWS)/check_model_$$corner.log 2>&1 || exit 1; \
	  grep -h "^WORST\|^BUDGET" $(VIEWS)/check_flat_$$corner.log $(VIEWS)/check_model_$$corner.log \
	    | grep -q . || { echo "views-check: no figures for $$corner"; exit 1; }; \
	  echo "== $$corner (flat, then model)"; \
	  grep -h "^WORST\|^BUDGET" $(VIEWS)/check_flat_$$corner.log $(VIEWS)/check_model_$$corner.log; \
	done

# Timing summary and IR maps from the sign-off run of this checkout's make
# signoff-checks, whose own checks wrote the clock tree, capture and path
# reports. RUN names the run, COMMIT (default HEAD) its commit.
timing-summary:
	$(if $(RUN),,$(error name the sign-off run: make timing-summary RUN=signoff_N))
	python3 scripts/timing_summary.py --run $(RUN) --commit $(or $(COMMIT),HEAD) --signoff $(SIGNOFF_OUT) \
	  --config signoff/blida_tpe.toml \
	  --clock-tree $(REPORTS)/clock_tree.txt --capture $(REPORTS)/capture_timing.txt \
	  --paths $(REPORTS)/timing_paths.txt --output doc/timing_summary.rst

ir-maps:
	$(if $(RUN),,$(error name the sign-off run: make ir-maps RUN=signoff_N))
	FINAL_ONLY=1 STEM=ir_final_$(RUN) bash scripts/ir_maps.sh $(RESULTS)/6_final_named.odb \
	  $(SIGNOFF_OUT)/power/instances.tsv $(WORK_HOME)/ir_maps

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
clean-flow:
	$(ORFS) clean_all

# Any other target of the stock flow, e.g. make orfs-gui_floorplan
orfs-%: $(PAD_CELLS)
	$(ORFS) $*
