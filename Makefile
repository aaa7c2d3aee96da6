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

.PHONY: synth floorplan place cts route final gds eco names seal review ir picture \
        eco-sources eco-synth eco-patch eco-signoff views-eco timing-summary-eco ir-maps-eco \
        eco12-sources eco12-synth eco12-patch eco12-signoff eco12-listings eco12-compare \
        views-eco12 timing-summary-eco12 ir-maps-eco12 \
        ci check-cases signoff signoff-1-1 views views-check timing-summary ir-maps clean-flow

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

# Static IR maps of the final chip at sign-off's workload power, and of the
# grid changes
ir-maps:
	bash scripts/ir_maps.sh $(RESULTS)/6_final_named.odb $(SIGNOFF_OUT)/power/instances.tsv $(WORK_HOME)/ir_maps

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

# The clock scripts read the sign-off parasitics as CORNER.spef.
SIGNOFF_OUT   = build/signoff/blida_tpe
SIGNOFF_CORES ?= 12
SPEF_DIR    = $(WORK_HOME)/signoff_spef
SCAN_SIM    = $(wildcard scripts/scan_shift_sim.sh)
REPORTS     = $(WORK_HOME)/reports/ihp-sg13g2/blida_tpe/base
IO_LIB      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# Release run of release 1.2. Release 1.0 is rebuilt from its sources and
# signed off only as far as the 1.1 patch reads (extraction and worst
# slacks), release 1.1 is patched on it, held to its released digest and
# extracted, and release 1.2 is patched on the 1.1 chip and signed off with
# every own check.
signoff: $(PAD_CELLS)
	$(ORFS) clean_all
	$(ORFS) finish
	$(MAKE) eco
	$(MAKE) names
	signoff run signoff/blida_tpe.toml -j $(SIGNOFF_CORES) --only parasitics,slack
	$(MAKE) eco-synth eco-patch
	bash scripts/def_digest.sh $(ECO_RESULTS)/6_final.def eco/release_1_1.digest
	signoff run signoff/blida_tpe_eco.toml -j $(SIGNOFF_CORES) --only parasitics,clocks
	$(MAKE) eco12-synth eco12-patch
	$(MAKE) eco12-signoff

# Rebuilds release 1.0 from its sources and release 1.1 by its ECO on the
# 1.0 database, then runs every check of both, one sign-off run after the
# other, and reports all that failed, not only the first (release run
# signoff_5).
signoff-1-1: $(PAD_CELLS)
	$(ORFS) clean_all
	$(ORFS) finish
	@failed=""; \
	$(MAKE) eco || failed="$$failed eco"; \
	$(MAKE) names seal || { echo "make signoff: no named or sealed database"; exit 1; }; \
	ODB=$(RESULTS)/6_final_named.odb OUT=$(REPORTS)/pad_order.txt openroad -no_init -exit \
	  scripts/pad_order.tcl && python3 scripts/pad_order_check.py $(REPORTS)/pad_order.txt \
	  --committed doc/pad_order.txt || failed="$$failed pad_order"; \
	mkdir -p $(SPEF_DIR); \
	signoff run signoff/blida_tpe.toml -j $(SIGNOFF_CORES) --record || failed="$$failed signoff"; \
	ln -sf $(CURDIR)/$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(SPEF_DIR)/slow.spef; \
	ln -sf $(CURDIR)/$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef $(SPEF_DIR)/fast.spef; \
	tclsh scripts/ir_scaled.tcl $(SIGNOFF_OUT)/report.json || failed="$$failed ir_scaled"; \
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
	$(if $(SCAN_SIM),bash $(SCAN_SIM) $(RESULTS)/6_final_named.odb $(REPORTS)/scan_chains.txt \
	  $(WORK_HOME)/scan_shift || failed="$$failed scan_shift";) \
	$(MAKE) eco-synth eco-patch || failed="$$failed eco_build"; \
	$(MAKE) eco-signoff || failed="$$failed eco_signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Sealed GDS, abstract, netlists, SPEF and a Liberty model for each corner,
# and the constraints of both modes, from the renamed final database
VIEWS = build/views

views:
	mkdir -p $(VIEWS)
	cp $(SEALED) $(VIEWS)/blida_tpe.gds
	cp flow/sdc/blida_tpe_func.sdc flow/sdc/blida_tpe_shift.sdc $(VIEWS)/
	ODB=$(RESULTS)/6_final_named.odb VIEWS=$(VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit flow/views.tcl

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

# Views of release 1.1 from its own writer, which adds the derates, the
# clock latency and the DQ arcs that the model writer leaves out, and the
# model read against flat timing
VIEWS_ECO = build/views_eco

views-eco:
	mkdir -p $(VIEWS_ECO)
	cp $(ECO_SEALED) $(VIEWS_ECO)/blida_tpe.gds
	cp flow/sdc/blida_tpe_func.sdc flow/sdc/blida_tpe_shift.sdc $(VIEWS_ECO)/
	ODB=$(ECO_RESULTS)/6_final.odb VIEWS=$(VIEWS_ECO) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit eco/views.tcl
	$(MAKE) views-check VIEWS=$(VIEWS_ECO)
	VIEWS=$(VIEWS_ECO) KIND=compare sta -no_init -exit scripts/views_check.tcl

# Timing summary of a sign-off run of this checkout: the clock tree,
# capture and path sessions on the named database with sign-off's
# parasitics, then the document. RUN names the run.
SUMMARY_WORK = $(WORK_HOME)/timing_summary

timing-summary:
	$(if $(RUN),,$(error name the sign-off run: make timing-summary RUN=signoff_N))
	mkdir -p $(SUMMARY_WORK) $(SPEF_DIR)
	ln -sf $(abspath $(SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef $(SPEF_DIR)/slow.spef
	ln -sf $(abspath $(SIGNOFF_OUT))/parasitics/fast_1p32V_m40C.spef $(SPEF_DIR)/fast.spef
	-ODB=$(RESULTS)/6_final_named.odb SPEF_DIR=$(SPEF_DIR) openroad -no_init -exit \
	  scripts/clock_tree_report.tcl > $(SUMMARY_WORK)/clock_tree.txt
	-ODB=$(RESULTS)/6_final_named.odb SPEF_DIR=$(SPEF_DIR) openroad -no_init -exit \
	  scripts/capture_timing.tcl > $(SUMMARY_WORK)/capture_timing.txt
	ODB=$(RESULTS)/6_final_named.odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics openroad -no_init -exit \
	  scripts/timing_paths.tcl > $(SUMMARY_WORK)/timing_paths.txt
	python3 scripts/timing_summary.py --run $(RUN) --commit HEAD --signoff $(SIGNOFF_OUT) \
	  --clock-tree $(SUMMARY_WORK)/clock_tree.txt --capture $(SUMMARY_WORK)/capture_timing.txt \
	  --paths $(SUMMARY_WORK)/timing_paths.txt --output doc/timing_summary.rst

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------
# The 1.1 change to RTL, bench and model is a patch on a copy of the 1.0
# sources, so that the targets above still build release 1.0. The patched
# RTL is synthesized in a flow variant of its own, and its changed cones are
# patched into the routed 1.0 database.
ECO_BUILD   = build/eco
ECO_SRC     = $(ECO_BUILD)/src
ECO_RUNS    = halt_cause
ECO_VARIANT = eco
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/blida_tpe/$(ECO_VARIANT)
ECO_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/blida_tpe/$(ECO_VARIANT)
ECO_WORK    = $(WORK_HOME)/eco_patch
ECO_SEALED  = build/finish/blida_tpe_eco.gds
ECO_SIGNOFF = build/signoff/blida_tpe_eco
ECO_SPEF    = $(WORK_HOME)/signoff_spef_eco
ECO_THREADS ?= $(NUM_CORES)
STDCELL_TYP = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in eco/*.patch; do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py design.json --sources $(ECO_SRC) \
	  $(foreach run,$(ECO_RUNS),--run $(run)) > $(ECO_BUILD)/design.json

eco-synth: eco-sources $(PAD_CELLS)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) clean_all
	files="$(CURDIR)/$(ECO_SRC)/rtl/tpe_pkg.sv \
	  $$(ls $(CURDIR)/$(ECO_SRC)/rtl/*.sv | grep -v /tpe_pkg.sv | LC_ALL=C sort | tr "\n" " ") $(PAD_CELLS)"; \
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) VERILOG_FILES="$$files" synth

# The patch, on the renamed routed 1.0 database with the 1.0 sign-off
# extraction for clock arrivals, then the ECO repair, the final report and
# GDS of the variant, and seal ring and fill
eco-patch:
	mkdir -p $(ECO_WORK) $(ECO_REPORTS)
	python3 eco/cones.py --old $(RESULTS)/1_2_yosys.v --new $(ECO_RESULTS)/1_2_yosys.v \
	  --module 'tpe_capacity$$' --liberty $(STDCELL_TYP) --output $(ECO_WORK)/cones.tcl
	ECO_START=$(RESULTS)/6_final_named.odb ECO_CONES=$(ECO_WORK)/cones.tcl \
	  ECO_OUTPUT=$(ECO_WORK)/patched.odb ECO_WORK=$(ECO_WORK) \
	  CHAINS=$(REPORTS)/scan_chains.txt SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  openroad -no_init -no_splash -exit -threads $(ECO_THREADS) eco/eco_patch.tcl \
	  > $(ECO_WORK)/patch.log 2>&1 || { tail -n 20 $(ECO_WORK)/patch.log; exit 1; }
	cp $(ECO_WORK)/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
	ECO_INPUT=$(ECO_WORK)/patched.odb ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_WORK=$(ECO_WORK)/repair SYNTH=$(ECO_RESULTS)/1_2_yosys.v THREADS=$(ECO_THREADS) \
	  SETUP_TARGET=$$(python3 eco/figure.py $(SIGNOFF_OUT)/report.json setup_slack_ns) \
	  HOLD_TARGET=$$(python3 eco/figure.py $(SIGNOFF_OUT)/report.json hold_slack_ns) \
	  tclsh eco/repair.tcl
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	mkdir -p $(dir $(ECO_SEALED))
	die="$$($(ORFS) -s print-DIE_AREA | sed 's/^[^:]*: *//')"; \
	core="$$($(ORFS) -s print-CORE_AREA | sed 's/^[^:]*: *//')"; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/seal_fill.py \
	  -rd input_gds=$(ECO_RESULTS)/6_final.gds -rd output_gds=$(ECO_SEALED) \
	  -rd die="$$die" -rd core="$$core" -rd keepout=300 -rd threads=4

# Sign-off of release 1.1 and the project's own checks on its database,
# then release 1.1 held to release 1.0's figures, which are timed again on
# the 1.0 database of the same run
eco-signoff: $(PAD_CELLS)
	@failed=""; \
	ODB=$(ECO_RESULTS)/6_final.odb OUT=$(ECO_REPORTS)/pad_order.txt openroad -no_init -exit \
	  scripts/pad_order.tcl && python3 scripts/pad_order_check.py $(ECO_REPORTS)/pad_order.txt \
	  --committed doc/pad_order.txt || failed="$$failed pad_order"; \
	signoff run signoff/blida_tpe_eco.toml -j $(SIGNOFF_CORES) --record || failed="$$failed signoff"; \
	mkdir -p $(ECO_SPEF); \
	ln -sf $(CURDIR)/$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(ECO_SPEF)/slow.spef; \
	ln -sf $(CURDIR)/$(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef $(ECO_SPEF)/fast.spef; \
	tclsh scripts/ir_scaled.tcl $(ECO_SIGNOFF)/report.json || failed="$$failed ir_scaled"; \
	ODB=$(ECO_RESULTS)/6_final.odb SPARES='spare_*' openroad -no_init -exit scripts/utilization.tcl \
	  > $(ECO_REPORTS)/utilization.txt 2>&1 || failed="$$failed utilization"; \
	cat $(ECO_REPORTS)/utilization.txt; \
	ODB=$(ECO_RESULTS)/6_final.odb FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb SCAN_EXCLUDE='spare_*' \
	  openroad -no_init -exit scripts/floorplan_check.tcl || failed="$$failed floorplan"; \
	tclsh scripts/reset_sim.tcl $(ECO_RESULTS)/1_2_yosys.v || failed="$$failed reset_sim"; \
	python3 scripts/pad_load.py --netlist $(ECO_RESULTS)/1_2_yosys.v \
	  --sdc flow/sdc/blida_tpe_func.sdc flow/sdc/blida_tpe_shift.sdc \
	  --liberty $(foreach c,slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C fast_1p32V_3p6V_m40C,$(IO_LIB)/sg13g2_io_$(c).lib) \
	  || failed="$$failed pad_load"; \
	ODB=$(ECO_RESULTS)/6_final.odb openroad -no_init -exit scripts/signal_layers.tcl \
	  || failed="$$failed signal_layers"; \
	python3 scripts/keepout_gds.py --core "$$($(ORFS) -s print-CORE_AREA | sed 's/^[^:]*: *//')" \
	  --side 300 $(ECO_SEALED) || failed="$$failed keepout_gds"; \
	ODB=$(ECO_RESULTS)/6_final.odb SPEF_DIR=$(ECO_SPEF) WATCH='*/halt_log_q* */halt_drain_q*' \
	  openroad -no_init -exit scripts/clock_tree_report.tcl > $(ECO_REPORTS)/clock_tree.txt 2>&1 \
	  || failed="$$failed clock_tree"; \
	cat $(ECO_REPORTS)/clock_tree.txt; \
	ODB=$(ECO_RESULTS)/6_final.odb SPEF_DIR=$(ECO_SPEF) openroad -no_init -exit \
	  scripts/capture_timing.tcl > $(ECO_REPORTS)/capture_timing.txt 2>&1 || failed="$$failed capture_timing"; \
	cat $(ECO_REPORTS)/capture_timing.txt; \
	bash scripts/scan_shift_sim.sh $(ECO_RESULTS)/6_final.odb $(ECO_REPORTS)/scan_chains.txt \
	  $(WORK_HOME)/scan_shift_eco || failed="$$failed scan_shift"; \
	ODB=$(RESULTS)/6_final_named.odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics openroad -no_init -exit \
	  scripts/timing_paths.tcl > $(REPORTS)/timing_paths.txt || failed="$$failed timing_paths_1.0"; \
	ODB=$(ECO_RESULTS)/6_final.odb SPEF_DIR=$(ECO_SIGNOFF)/parasitics openroad -no_init -exit \
	  scripts/timing_paths.tcl > $(ECO_REPORTS)/timing_paths.txt || failed="$$failed timing_paths"; \
	python3 scripts/release_compare.py \
	  --before $(SIGNOFF_OUT)/report.json $(REPORTS)/timing_paths.txt $(REPORTS)/clock_tree.txt \
	  --after $(ECO_SIGNOFF)/report.json $(ECO_REPORTS)/timing_paths.txt $(ECO_REPORTS)/clock_tree.txt \
	  --table $(ECO_REPORTS)/release_compare.txt || failed="$$failed release_compare"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "make eco-signoff: every check passed"

# Timing summary and IR maps of release 1.1 from the sign-off run of this
# checkout's make eco-signoff, whose own checks wrote the clock tree,
# capture and path reports. RUN names the run, COMMIT (default HEAD) its
# commit.
timing-summary-eco:
	$(if $(RUN),,$(error name the sign-off run: make timing-summary-eco RUN=signoff_N))
	python3 scripts/timing_summary.py --run $(RUN) --commit $(or $(COMMIT),HEAD) --signoff $(ECO_SIGNOFF) \
	  --config signoff/blida_tpe_eco.toml --release 1.1 \
	  --clock-tree $(ECO_REPORTS)/clock_tree.txt --capture $(ECO_REPORTS)/capture_timing.txt \
	  --paths $(ECO_REPORTS)/timing_paths.txt --output doc/timing_summary_1_1.rst

ir-maps-eco:
	$(if $(RUN),,$(error name the sign-off run: make ir-maps-eco RUN=signoff_N))
	FINAL_ONLY=1 STEM=ir_final_$(RUN)_1_1 bash scripts/ir_maps.sh $(ECO_RESULTS)/6_final.odb \
	  $(ECO_SIGNOFF)/power/instances.tsv $(WORK_HOME)/ir_maps_eco

# ----------------------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------------------
# The 1.2 change is a further patch, applied after release 1.1's to a copy
# of its own. Its patches stand in eco/release_1_2, out of the eco/*.patch
# glob that builds release 1.1. Sign-off allows twelve bench runs, and 1.1
# uses them all, so the two halt tests share one run and follow each other.
ECO12_BUILD   = build/eco12
ECO12_SRC     = $(ECO12_BUILD)/src
ECO12_RUNS    = halt_cause,halt_history
ECO12_VARIANT = eco12
ECO12_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/blida_tpe/$(ECO12_VARIANT)
ECO12_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/blida_tpe/$(ECO12_VARIANT)

eco12-sources:
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)
	cp -r rtl tb model $(ECO12_SRC)/
	for patch in eco/*.patch eco/release_1_2/*.patch; do \
	  patch -s -p1 -d $(ECO12_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py design.json --sources $(ECO12_SRC) \
	  $(foreach run,$(ECO12_RUNS),--run $(run)) > $(ECO12_BUILD)/design.json

# The 1.2 netlist is the reference of the equivalence check only: the
# patch itself wires spare cells by hand.
eco12-synth: eco12-sources $(PAD_CELLS)
	$(ORFS) FLOW_VARIANT=$(ECO12_VARIANT) clean_all
	files="$(CURDIR)/$(ECO12_SRC)/rtl/tpe_pkg.sv \
	  $$(ls $(CURDIR)/$(ECO12_SRC)/rtl/*.sv | grep -v /tpe_pkg.sv | LC_ALL=C sort | tr "\n" " ") $(PAD_CELLS)"; \
	$(ORFS) FLOW_VARIANT=$(ECO12_VARIANT) VERILOG_FILES="$$files" synth

ECO12_WORK    = $(WORK_HOME)/eco12_patch
ECO12_SEALED  = build/finish/blida_tpe_eco12.gds
ECO12_SIGNOFF = build/signoff/blida_tpe_eco12
ECO12_SPEF    = $(WORK_HOME)/signoff_spef_eco12
ECO12_USED    = $$(awk -F'\t' '$$1 == "used" { print $$2 }' $(ECO12_WORK)/patch.txt | tr '\n' ' ')
ECO12_FLOPS   = $$(awk -F'\t' '$$1 == "used" && $$3 ~ /^history_/ { print $$2 }' $(ECO12_WORK)/patch.txt | tr '\n' ' ')
RELEASE_LEFS  = $$($(ORFS) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[^:]*: *//' | tr '\n' ' ')

# The patch on the released 1.1 database, after its digest is checked, with
# 1.1's slow sign-off extraction for the clock arrivals and the paths to
# keep clear of; then the final report and GDS of the variant, seal ring and
# fill, with the released fill kept on every layer that the patch leaves
eco12-patch: $(PAD_CELLS)
	bash scripts/def_digest.sh $(ECO_RESULTS)/6_final.def eco/release_1_1.digest
	mkdir -p $(ECO12_WORK) $(ECO12_REPORTS) $(ECO12_RESULTS)
	ECO_START=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  CHAINS=$(ECO_REPORTS)/scan_chains.txt ECO_OUTPUT=$(ECO12_RESULTS)/6_1_fill.odb \
	  ECO_WORK=$(ECO12_WORK) ECO_LEFS="$(RELEASE_LEFS)" THREADS=$(ECO_THREADS) \
	  openroad -no_init -no_splash -exit eco/metal_patch.tcl \
	  > $(ECO12_WORK)/patch.log 2>&1 || { tail -n 20 $(ECO12_WORK)/patch.log; exit 1; }
	cp $(ECO12_WORK)/scan_chains.txt $(ECO12_REPORTS)/scan_chains.txt
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO12_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO12_VARIANT) do-6_report do-gds
	mkdir -p $(dir $(ECO12_SEALED))
	die="$$($(ORFS) -s print-DIE_AREA | sed 's/^[^:]*: *//')"; \
	core="$$($(ORFS) -s print-CORE_AREA | sed 's/^[^:]*: *//')"; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/seal_fill.py \
	  -rd input_gds=$(ECO12_RESULTS)/6_final.gds -rd output_gds=$(ECO12_WORK)/refilled.gds \
	  -rd die="$$die" -rd core="$$core" -rd keepout=300 -rd threads=4
	klayout -b -r eco/refill.py -rd filled=$(ECO12_WORK)/refilled.gds -rd released=$(ECO_SEALED) \
	  -rd output=$(ECO12_SEALED) -rd kept="1 5 67 126 134" > $(ECO12_WORK)/refill.log
	cat $(ECO12_WORK)/refill.log

# Sign-off of release 1.2 and the own checks on its database, then 1.2 held
# to release 1.1 endpoint by endpoint on each release's own extraction
eco12-signoff: $(PAD_CELLS)
	@failed=""; \
	ODB=$(ECO12_RESULTS)/6_final.odb OUT=$(ECO12_REPORTS)/pad_order.txt openroad -no_init -exit \
	  scripts/pad_order.tcl && python3 scripts/pad_order_check.py $(ECO12_REPORTS)/pad_order.txt \
	  --committed doc/pad_order.txt || failed="$$failed pad_order"; \
	signoff run signoff/blida_tpe_eco12.toml -j $(SIGNOFF_CORES) --record || failed="$$failed signoff"; \
	mkdir -p $(ECO12_SPEF); \
	ln -sf $(CURDIR)/$(ECO12_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(ECO12_SPEF)/slow.spef; \
	ln -sf $(CURDIR)/$(ECO12_SIGNOFF)/parasitics/fast_1p32V_m40C.spef $(ECO12_SPEF)/fast.spef; \
	tclsh scripts/ir_scaled.tcl $(ECO12_SIGNOFF)/report.json || failed="$$failed ir_scaled"; \
	used="$(ECO12_USED)"; test -n "$$used" || failed="$$failed used_spares"; \
	ODB=$(ECO12_RESULTS)/6_final.odb SPARES='spare_*' SPARES_USED="$$used" openroad -no_init -exit \
	  scripts/utilization.tcl > $(ECO12_REPORTS)/utilization.txt 2>&1 || failed="$$failed utilization"; \
	cat $(ECO12_REPORTS)/utilization.txt; \
	ODB=$(ECO12_RESULTS)/6_final.odb FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb SCAN_EXCLUDE='spare_*' \
	  SPARES_USED="$$used" openroad -no_init -exit scripts/floorplan_check.tcl || failed="$$failed floorplan"; \
	tclsh scripts/reset_sim.tcl $(ECO12_RESULTS)/1_2_yosys.v || failed="$$failed reset_sim"; \
	python3 scripts/pad_load.py --netlist $(ECO12_RESULTS)/1_2_yosys.v \
	  --sdc flow/sdc/blida_tpe_func.sdc flow/sdc/blida_tpe_shift.sdc \
	  --liberty $(foreach c,slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C fast_1p32V_3p6V_m40C,$(IO_LIB)/sg13g2_io_$(c).lib) \
	  || failed="$$failed pad_load"; \
	ODB=$(ECO12_RESULTS)/6_final.odb openroad -no_init -exit scripts/signal_layers.tcl \
	  || failed="$$failed signal_layers"; \
	python3 scripts/keepout_gds.py --core "$$($(ORFS) -s print-CORE_AREA | sed 's/^[^:]*: *//')" \
	  --side 300 $(ECO12_SEALED) || failed="$$failed keepout_gds"; \
	ODB=$(ECO12_RESULTS)/6_final.odb SPEF_DIR=$(ECO12_SPEF) WATCH="$(ECO12_FLOPS)" \
	  openroad -no_init -exit scripts/clock_tree_report.tcl > $(ECO12_REPORTS)/clock_tree.txt 2>&1 \
	  || failed="$$failed clock_tree"; \
	cat $(ECO12_REPORTS)/clock_tree.txt; \
	ODB=$(ECO12_RESULTS)/6_final.odb SPEF_DIR=$(ECO12_SPEF) openroad -no_init -exit \
	  scripts/capture_timing.tcl > $(ECO12_REPORTS)/capture_timing.txt 2>&1 || failed="$$failed capture_timing"; \
	cat $(ECO12_REPORTS)/capture_timing.txt; \
	bash scripts/scan_shift_sim.sh $(ECO12_RESULTS)/6_final.odb $(ECO12_REPORTS)/scan_chains.txt \
	  $(WORK_HOME)/scan_shift_eco12 || failed="$$failed scan_shift"; \
	ODB=$(ECO12_RESULTS)/6_final.odb SPEF_DIR=$(ECO12_SIGNOFF)/parasitics openroad -no_init -exit \
	  scripts/timing_paths.tcl > $(ECO12_REPORTS)/timing_paths.txt || failed="$$failed timing_paths"; \
	$(MAKE) eco12-compare || failed="$$failed endpoint_compare"; \
	if [ -n "$$failed" ]; then echo "make eco12-signoff: failed:$$failed"; exit 1; fi; \
	echo "make eco12-signoff: every check passed"

# Every endpoint of release 1.1 and 1.2 at each mode and corner, one session
# of two threads each, on each release's own sign-off extraction, then 1.2
# held to 1.1 endpoint by endpoint. The new endpoints are the history
# registers, which the patch chose among the spare flip-flops.
ENDPOINT_MODES   = func shift
ENDPOINT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ENDPOINTS_11     = $(WORK_HOME)/endpoints/1_1
ENDPOINTS_12     = $(WORK_HOME)/endpoints/1_2

endpoint_listings = $(foreach mode,$(ENDPOINT_MODES),$(foreach corner,$(ENDPOINT_CORNERS),$(1)/$(mode)_$(corner).txt))

define endpoint_rule
$(1)/$(4)_$(5).txt: $(2)
	@mkdir -p $(1)
	ODB=$(2) SPEF_DIR=$(3) MODE=$(4) CORNER=$(5) OUT=$$@ openroad -no_init -no_splash -exit \
	  -threads 2 scripts/endpoint_slacks.tcl > $(1)/$(4)_$(5).log 2>&1
endef
endpoint_rules = $(foreach mode,$(ENDPOINT_MODES),$(foreach corner,$(ENDPOINT_CORNERS), \
  $(eval $(call endpoint_rule,$(1),$(2),$(3),$(mode),$(corner)))))

$(call endpoint_rules,$(ENDPOINTS_11),$(ECO_RESULTS)/6_final.odb,$(ECO_SIGNOFF)/parasitics)
$(call endpoint_rules,$(ENDPOINTS_12),$(ECO12_RESULTS)/6_final.odb,$(ECO12_SIGNOFF)/parasitics)

eco12-listings: $(call endpoint_listings,$(ENDPOINTS_11)) $(call endpoint_listings,$(ENDPOINTS_12))

eco12-compare:
	mkdir -p $(ECO_SPEF)
	ln -sf $(CURDIR)/$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(ECO_SPEF)/slow.spef
	ln -sf $(CURDIR)/$(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef $(ECO_SPEF)/fast.spef
	ODB=$(ECO_RESULTS)/6_final.odb SPEF_DIR=$(ECO_SPEF) WATCH='*/halt_log_q* */halt_drain_q*' \
	  openroad -no_init -exit scripts/clock_tree_report.tcl > $(ECO_REPORTS)/clock_tree.txt 2>&1
	$(MAKE) -j $$(( $(NUM_CORES) / 2 )) eco12-listings
	python3 scripts/endpoint_compare.py \
	  --before $(ENDPOINTS_11) $(ECO_REPORTS)/clock_tree.txt $(ECO_SIGNOFF)/report.json \
	  --after $(ENDPOINTS_12) $(ECO12_REPORTS)/clock_tree.txt $(ECO12_SIGNOFF)/report.json \
	  --new $$(for flop in $(ECO12_FLOPS); do echo "$$flop/*"; done) --table $(ECO12_REPORTS)/endpoint_compare.txt

# Hand-off views, timing summary and IR maps of release 1.2 from the
# sign-off run of this checkout's make eco12-signoff. RUN names the run,
# COMMIT (default HEAD) its commit.
VIEWS_ECO12 = build/views_eco12

views-eco12:
	mkdir -p $(VIEWS_ECO12)
	cp $(ECO12_SEALED) $(VIEWS_ECO12)/blida_tpe.gds
	cp flow/sdc/blida_tpe_func.sdc flow/sdc/blida_tpe_shift.sdc $(VIEWS_ECO12)/
	ODB=$(ECO12_RESULTS)/6_final.odb VIEWS=$(VIEWS_ECO12) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit eco/views.tcl
	$(MAKE) views-check VIEWS=$(VIEWS_ECO12)
	VIEWS=$(VIEWS_ECO12) KIND=compare sta -no_init -exit scripts/views_check.tcl

timing-summary-eco12:
	$(if $(RUN),,$(error name the sign-off run: make timing-summary-eco12 RUN=name))
	python3 scripts/timing_summary.py --run $(RUN) --commit $(or $(COMMIT),HEAD) --signoff $(ECO12_SIGNOFF) \
	  --config signoff/blida_tpe_eco12.toml --release 1.2 \
	  --clock-tree $(ECO12_REPORTS)/clock_tree.txt --capture $(ECO12_REPORTS)/capture_timing.txt \
	  --paths $(ECO12_REPORTS)/timing_paths.txt --output doc/timing_summary_1_2.rst

ir-maps-eco12:
	$(if $(RUN),,$(error name the sign-off run: make ir-maps-eco12 RUN=name))
	FINAL_ONLY=1 STEM=ir_final_$(RUN)_1_2 bash scripts/ir_maps.sh $(ECO12_RESULTS)/6_final.odb \
	  $(ECO12_SIGNOFF)/power/instances.tsv $(WORK_HOME)/ir_maps_eco12

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
clean-flow:
	$(ORFS) clean_all

# Any other target of the stock flow, e.g. make orfs-gui_floorplan
orfs-%: $(PAD_CELLS)
	$(ORFS) $*
