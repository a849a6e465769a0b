# FUNCTIONAL ECO 1: QUARTER REFRESH RATE (CONTROL.hot_rate), RELEASE 1.1
# The release 1.0 design stays as it is. The change is made on a patched
# copy of the sources and on the release database after its ECO stage, in
# build/eco1. The release's finish and hand-off scripts then run in a
# folder that sees the ECO database as build/flow.
ECO1 := build/eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_DB := $(ECO1)/flow
ECO1_RUN_DIR := $(ECO1)/run
ECO1_PATCHES := eco/hot_rate_rtl.patch $(wildcard eco/hot_rate_model.patch eco/hot_rate_bench.patch)
ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(RTL))
ECO1_SOURCES := $(RTL) $(wildcard tb/*.sv tb/macros/*.sv) model/dre_model.sv design.json
ECO1_IN_RUN_DIR = sh -c 'cd $(ECO1_RUN_DIR) && $(PNR_RUN) $$0' 

.PHONY: eco1-source eco1-synth eco1-change eco1-eco eco1-finish eco1-run-dir eco1-equivalence eco1-own-checks eco1-floorplan-bad \
        eco1-signoff eco1-handoff eco1-compare-views eco1-latency eco1-bench-release eco1-picture

eco1-source:
	@$(STAGE) eco1-source "$(ECO1_SOURCES) $(ECO1_PATCHES) eco/make_source.sh" "$(ECO1_SOURCE)/design.json" \
	    sh eco/make_source.sh $(ECO1_SOURCE) $(ECO1_PATCHES)

# Synthesis of the patched RTL with the release flow's own script and settings.
eco1-synth: eco1-source
	@$(STAGE) eco1-synth "$(ECO1_RTL) $(SYNTH_SCRIPT) $(SETTINGS)" "$(ECO1)/synth/dre_top.v" \
	    $(SYNTH_RUN) $(ECO1)/synth constraints/dre_top_func.sdc $(ECO1_RTL)
	@tail -n 1 $(ECO1)/synth/units.txt

eco1-run-dir:
	@mkdir -p $(ECO1_RUN_DIR)/build $(ECO1_DB)/logs
	@for name in flow constraints scripts tools eco; do ln -sfn $(CURDIR)/$$name $(ECO1_RUN_DIR)/$$name; done
	@ln -sfn $(abspath $(ECO1_DB)) $(ECO1_RUN_DIR)/build/flow

# The netlist change, placed and routed on the release database.
eco1-change: eco eco1-run-dir
	@$(STAGE) eco1-change "$(BUILD)/11_eco.odb eco/hot_rate.tcl $(SETTINGS)" "$(ECO1_DB)/10_detail_route.odb" \
	    $(PNR_RUN) eco/hot_rate.tcl
	@grep -E "^ECO1: " $(BUILD)/logs/eco1-change.log

# The release's timing ECO stage, fill and GDS on the changed database.
eco1-eco: eco1-change
	@$(STAGE) eco1-eco "$(ECO1_DB)/10_detail_route.odb flow/eco.tcl flow/extract.tcl $(SETTINGS) constraints/dre_top_shift.sdc" \
	    "$(ECO1_DB)/11_eco.odb" $(ECO1_IN_RUN_DIR) flow/eco.tcl
	@grep -E "^ECO: " $(BUILD)/logs/eco1-eco.log

eco1-finish: eco1-eco
	@$(STAGE) eco1-finish "$(ECO1_DB)/11_eco.odb flow/finish.tcl flow/extract.tcl flow/stream_gds.py $(SETTINGS) constraints/dre_top_shift.sdc" \
	    "$(ECO1_DB)/final/dre_top.odb $(ECO1_DB)/final/dre_top.def $(ECO1_DB)/final/dre_top.gds $(ECO1_DB)/final/dre_top_SS.spef" \
	    $(ECO1_IN_RUN_DIR) flow/finish.tcl

# CHECKS OF THE ECO
# Worst setup and hold path of each mode, release 1.0 against the ECO, each
# timed on its own extraction; for the ECO also the worst paths through its
# new cells.
ECO1_NEW_CELLS := refresh_* u_regs.hot_rate_* u_regs.read_data* u_regs.id_* u_regs.address_* \
    u_regs.control\[2\]* u_regs.u_core.u_sync_hot.*3*
eco1-paths: finish eco1-finish
	@mkdir -p $(ECO1)/paths
	@PATHS_DB=$(BUILD)/final/dre_top PATHS_SPEF=$(BUILD)/final PATHS_OUT=$(ECO1)/paths/before.txt PATHS_WHEN=before \
	    $(PNR_RUN) eco/report_paths.tcl > $(ECO1)/paths/before.log 2>&1 || { tail -n 5 $(ECO1)/paths/before.log; exit 1; }
	@PATHS_DB=$(ECO1_DB)/final/dre_top PATHS_SPEF=$(ECO1_DB)/final PATHS_OUT=$(ECO1)/paths/after.txt PATHS_WHEN=after \
	    PATHS_THROUGH="$(ECO1_NEW_CELLS)" \
	    $(PNR_RUN) eco/report_paths.tcl > $(ECO1)/paths/after.log 2>&1 || { tail -n 5 $(ECO1)/paths/after.log; exit 1; }
	@cat $(ECO1)/paths/before.txt $(ECO1)/paths/after.txt

eco1-equivalence: eco1-finish eco1-synth
	@$(STAGE) eco1-equivalence "$(ECO1_DB)/final/dre_top.v $(ECO1)/synth/dre_top.v $(ECO1_RTL) $(EQUIV_SCRIPT)" "" \
	    $(EQUIV_RUN) $(ECO1_DB)/final/dre_top.v $(ECO1)/synth $(ECO1)/equivalence $(ECO1_RTL)
	@tail -n 2 $(BUILD)/logs/eco1-equivalence.log

# The same own checks as release 1.0, on the ECO database, its extraction,
# its netlist and the patched RTL. The ECO keeps the release floorplan, whose
# utilization the utilization check reads.
ECO1_CHECKS = CHECK_DIR=$(ECO1)/checks LAYOUT_DB=$(ECO1_DB)/final/dre_top CLOCK_DB=$(ECO1_DB)/final/dre_top \
    FLOW_PARASITICS=$(ECO1_DB)/final SCAN_NETLIST=$(ECO1_DB)/final/dre_top.v SYNTH_NETLIST=$(ECO1_DB)/final/dre_top.v \
    CHECK_RTL="$(ECO1_RTL)"

# The floorplan and scan rules of the placed design hold the ECO database to
# the release's routed one: the ECO may add no miss.
ECO1_FLOORPLAN = env PNR_RUN="$(PNR_RUN)" sh eco/compare_floorplan.sh $(BUILD)/final/dre_top.def $(ECO1_DB)/final/dre_top.def

eco1-own-checks: finish eco1-finish eco1-synth
	$(MAKE) --no-print-directory own-checks $(ECO1_CHECKS)
	$(call run_check,floorplan,$(ECO1_FLOORPLAN) $(ECO1)/checks/floorplan)

# The comparison must fail on an ECO database whose new pclk flop lost its
# scan input.
eco1-floorplan-bad: finish eco1-finish
	$(call expect_miss,floorplan_bad,env ECO_DAMAGE=tests/cases/eco_chain_cut.tcl $(ECO1_FLOORPLAN) $(ECO1)/checks/floorplan_bad)

# The patched testbench must fail on the release 1.0 RTL.
eco1-bench-release: eco1-source
	sh eco/bench_on_release.sh

eco1-signoff: eco1-finish eco1-synth
	$(SIGNOFF) run signoff/dre_top_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco1-equivalence eco1-own-checks eco1-paths

# HAND-OFF VIEWS OF RELEASE 1.1
# The release scripts, run in the folder that sees the ECO database as
# build/flow; the views land in build/eco1/flow/handoff.
eco1-handoff: eco1-finish eco1-run-dir
	@for corner in SS TT FF; do (cd $(ECO1_RUN_DIR) && CORNER=$$corner $(PNR_RUN) flow/handoff.tcl) > $(ECO1)/handoff_$$corner.log 2>&1 \
	    || { grep -E '^(MISS|ABSTRACT)' $(ECO1)/handoff_$$corner.log; tail -n 5 $(ECO1)/handoff_$$corner.log; exit 1; }; done
	@for mode in func shift; do (cd $(ECO1_RUN_DIR) && MODE=$$mode $(PNR_RUN) flow/write_constraints.tcl) > $(ECO1)/handoff_$$mode.log 2>&1 \
	    || { grep -E '^(MISS|SDC)' $(ECO1)/handoff_$$mode.log; tail -n 5 $(ECO1)/handoff_$$mode.log; exit 1; }; done
	@grep -hE '^(VIEW|NETLIST|PIN|OBS|ABSTRACT|SDC)' $(ECO1)/handoff_SS.log $(ECO1)/handoff_TT.log \
	    $(ECO1)/handoff_FF.log $(ECO1)/handoff_func.log $(ECO1)/handoff_shift.log
	@ls -l $(ECO1_DB)/handoff

eco1-compare-views: eco1-handoff
	cd $(ECO1_RUN_DIR) && env SESSION="$(PNR_RUN)" tclsh scripts/compare_views.tcl

eco1-latency: eco1-finish
	@for corner in SS TT FF; do \
	    LATENCY_DEF=$(ECO1_DB)/final/dre_top.def LATENCY_SPEF=$(ECO1_DB)/final/dre_top_$$corner.spef LATENCY_CORNER=$$corner \
	    LATENCY_OUT=$(ECO1)/latency_$$corner.txt openroad -threads 2 -no_splash -exit scripts/report_latency.tcl \
	    > $(ECO1)/latency_$$corner.log 2>&1 || { tail -n 5 $(ECO1)/latency_$$corner.log; exit 1; }; \
	    grep -q '^PASS' $(ECO1)/latency_$$corner.log || exit 1; cat $(ECO1)/latency_$$corner.txt; done

# The routed block, and a close view of the ECO's cells, drawn offscreen.
eco1-picture: eco1-finish
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_DB)/final/dre_top.def PICTURE=$(ECO1_DB)/final/dre_top.png \
	    openroad -threads 1 -no_splash -exit flow/picture.tcl > $(ECO1)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_DB)/final/dre_top.def PICTURE_DIR=$(ECO1_DB)/final \
	    PICTURE_LOG=$(BUILD)/logs/eco1-change.log openroad -gui -threads 1 -no_splash -exit eco/picture_cells.tcl > $(ECO1)/picture_cells.log 2>&1
	@ls -l $(ECO1_DB)/final/*.png
