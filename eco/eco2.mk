# METAL-ONLY ECO 2: STOP ON MISMATCH (CONTROL.stop_on_mismatch), RELEASE 1.5
# The 4266 grade's copy with the change's RTL, model and bench patches after
# its own, in build/eco2. Release 1.4's make g4266-finish is untouched.
ECO2 := build/eco2
ECO2_SOURCE := $(ECO2)/src
ECO2_DB := $(ECO2)/flow
ECO2_PATCHES = $(G4266_PATCHES) eco/stop_on_mismatch_rtl.patch \
    $(wildcard eco/stop_on_mismatch_model.patch eco/stop_on_mismatch_bench.patch)
ECO2_RTL = $(addprefix $(ECO2_SOURCE)/,$(RTL))

.PHONY: eco2-source eco2-bench eco2-function eco2-synth eco2-finish eco2-trial eco2-trial-signoff eco2-paths \
        eco2-equivalence eco2-own-checks eco2-signoff eco2-handoff eco2-compare-views eco2-latency eco2-picture

eco2-source:
	@FLOW_BUILD=$(ECO2_DB) $(STAGE) eco2-source "$(ECO1_SOURCES) $(ECO2_PATCHES) eco/make_source.sh" "$(ECO2_SOURCE)/design.json" \
	    env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh $(ECO2_SOURCE) $(ECO2_PATCHES)

# The twelve bench runs of the changed copy in the simulator.
eco2-bench: eco2-source
	BENCH_DESIGN=$(ECO2_SOURCE)/design.json BENCH_OUT=$(ECO2)/bench scripts/bench.sh

# Lock, design and bench as the sign-off runs them.
eco2-function: eco2-source
	$(SIGNOFF) run signoff/dre_top_4266_eco2.toml --only lock,design,bench -j $(THREADS) --out build/signoff/eco2_function

# Synthesis of the changed RTL with the release flow's own script and the
# grade's settings: the sign-off's reference netlist for the equivalence check.
eco2-synth: eco2-source
	@FLOW_BUILD=$(ECO2_DB) $(STAGE) eco2-synth "$(ECO2_RTL) $(SYNTH_SCRIPT) $(SETTINGS) $(G4266_SETTINGS)" "$(ECO2)/synth/dre_top.v" \
	    env FLOW_GRADE=$(G4266_SETTINGS) $(SYNTH_RUN) $(ECO2)/synth constraints/dre_top_func.sdc $(ECO2_RTL)
	@tail -n 1 $(ECO2)/synth/units.txt

# THE CHANGE
# Spares taken and wired by the map on release 1.4's routed and filled
# database, the touched nets routed again, then views, extraction and timing.
# No fill and no repair run on it.
ECO2_START := $(G4266)/flow/final/dre_top.odb
ECO2_MAP := eco/stop_on_mismatch_map.txt
ECO2_RUN = env FLOW_GRADE=$(G4266_SETTINGS) ECO2_START=$(ECO2_START) ECO2_MAP=$(ECO2_MAP)

eco2-finish: g4266-finish
	@FLOW_BUILD=$(ECO2_DB) $(STAGE) eco2-finish "$(ECO2_START) $(ECO2_MAP) eco/stop_on_mismatch.tcl $(SETTINGS) $(G4266_SETTINGS) \
	    flow/extract.tcl flow/stream_gds.py constraints/dre_top_shift.sdc" \
	    "$(ECO2_DB)/final/dre_top.odb $(ECO2_DB)/final/dre_top.def $(ECO2_DB)/final/dre_top.gds $(ECO2_DB)/final/dre_top_SS.spef" \
	    $(ECO2_RUN) $(PNR_RUN) eco/stop_on_mismatch.tcl
	@grep -E "^ECO2(:| taken| timing)" $(ECO2_DB)/logs/eco2-finish.log

# The trial: one spare flop and one spare gate (the CONTROL register and its
# write logic) through the same stage, in build/eco2/trial.
ECO2_TRIAL_CELLS := spare_g16_flop_0 spare_g16_aoi22_0
eco2-trial: g4266-finish
	@FLOW_BUILD=$(ECO2)/trial $(STAGE) eco2-trial "$(ECO2_START) $(ECO2_MAP) eco/stop_on_mismatch.tcl $(SETTINGS) $(G4266_SETTINGS) \
	    flow/extract.tcl flow/stream_gds.py constraints/dre_top_shift.sdc" "$(ECO2)/trial/final/dre_top.def" \
	    $(ECO2_RUN) ECO2_CELLS="$(ECO2_TRIAL_CELLS)" $(PNR_RUN) eco/stop_on_mismatch.tcl
	@grep -E "^ECO2(:| taken| timing)" $(ECO2)/trial/logs/eco2-trial.log

eco2-trial-signoff: eco2-trial eco2-synth
	$(SIGNOFF) run signoff/dre_top_4266_eco2.toml -D layout=trial --only frozen,crossings,equiv,rtl -j $(THREADS) \
	    --out build/signoff/eco2_trial

# CHECKS OF THE CHANGE
# Worst setup and hold slack of every path that the change makes or
# lengthens, and the clock leaves it loads, before (release 1.4) and after.
ECO2_NEW_POINTS := new_control {through spare_g16_flop_0/QN} new_stage_1 {through spare_g19_flop_0/QN} \
    new_sync {through spare_g19_flop_1/QN} new_event_any {through spare_g19_nand2_0/Y} \
    new_stop {through spare_g19_aoi21_0/Y} new_read_3 {through spare_g16_oai21_0/Y} new_read_4 {through spare_g30_oai21_0/Y}
eco2-paths: eco2-finish
	@mkdir -p $(ECO2)/paths
	@env FLOW_GRADE=$(G4266_SETTINGS) PATHS_DB=$(G4266)/flow/final/dre_top PATHS_SPEF=$(G4266)/flow/final \
	    PATHS_OUT=$(ECO2)/paths/before.txt PATHS_WHEN=1.4 $(PNR_RUN) eco/stop_on_mismatch_paths.tcl \
	    > $(ECO2)/paths/before.log 2>&1 || { tail -n 5 $(ECO2)/paths/before.log; exit 1; }
	@env FLOW_GRADE=$(G4266_SETTINGS) PATHS_DB=$(ECO2_DB)/final/dre_top PATHS_SPEF=$(ECO2_DB)/final \
	    PATHS_OUT=$(ECO2)/paths/after.txt PATHS_WHEN=1.5 PATHS_NEW='$(ECO2_NEW_POINTS)' $(PNR_RUN) eco/stop_on_mismatch_paths.tcl \
	    > $(ECO2)/paths/after.log 2>&1 || { tail -n 5 $(ECO2)/paths/after.log; exit 1; }
	@cat $(ECO2)/paths/before.txt $(ECO2)/paths/after.txt

# The project's equivalence proof of the changed layout's netlist. The taken
# spare flops carry the names of the registers they stand for in the
# proof's copy; the CONTROL flop and the second synchronizer stage hold the
# complement of theirs, which the copy turns round with an inverter on each
# side.
eco2-equivalence: eco2-finish eco2-synth
	@FLOW_BUILD=$(ECO2_DB) $(STAGE) eco2-equivalence "$(ECO2_DB)/final/dre_top.v $(ECO2)/synth/dre_top.v $(ECO2_RTL) $(EQUIV_SCRIPT) \
	    eco/stop_on_mismatch_registers.txt" "" \
	    env EQUIV_REGISTERS=eco/stop_on_mismatch_registers.txt \
	    $(EQUIV_RUN) $(ECO2_DB)/final/dre_top.v $(ECO2)/synth $(ECO2)/equivalence $(ECO2_RTL)
	@tail -n 2 $(ECO2_DB)/logs/eco2-equivalence.log

# The grade's own checks on the changed layout. The floorplan is release
# 1.4's, so its utilization stands.
ECO2_CHECKS = FLOW_GRADE=$(G4266_SETTINGS) CHECK_DIR=$(ECO2)/checks FLOORPLAN_DB=$(G4266)/flow/2_floorplan \
    LAYOUT_DB=$(ECO2_DB)/final/dre_top CLOCK_DB=$(ECO2_DB)/final/dre_top FLOW_PARASITICS=$(ECO2_DB)/final \
    SCAN_NETLIST=$(ECO2_DB)/final/dre_top.v SYNTH_NETLIST=$(ECO2)/synth/dre_top.v CHECK_RTL="$(ECO2_RTL)" \
    SPARE_PREFIX=spare_ SPARE_MAP=$(ECO2_MAP)

eco2-own-checks: eco2-finish eco2-synth
	$(MAKE) --no-print-directory own-checks $(ECO2_CHECKS)
	$(MAKE) --no-print-directory eco2-check-spares $(ECO2_CHECKS)

eco2-signoff: eco2-finish eco2-synth
	$(MAKE) --no-print-directory eco2-equivalence eco2-own-checks
	$(SIGNOFF) run signoff/dre_top_4266_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# HAND-OFF VIEWS OF RELEASE 1.5
# The release scripts on the changed database, one corner a session.
ECO2_VIEWS = env FLOW_BUILD=$(ECO2_DB) FLOW_GRADE=$(G4266_SETTINGS)
eco2-handoff: eco2-finish
	@mkdir -p $(ECO2_DB)/logs
	@for corner in SS TT FF; do $(ECO2_VIEWS) CORNER=$$corner $(PNR_RUN) flow/handoff.tcl > $(ECO2_DB)/logs/handoff_$$corner.log 2>&1 \
	    || { grep -E '^(MISS|ABSTRACT)' $(ECO2_DB)/logs/handoff_$$corner.log; tail -n 5 $(ECO2_DB)/logs/handoff_$$corner.log; exit 1; }; done
	@for mode in func shift; do $(ECO2_VIEWS) MODE=$$mode $(PNR_RUN) flow/write_constraints.tcl > $(ECO2_DB)/logs/handoff_$$mode.log 2>&1 \
	    || { grep -E '^(MISS|SDC)' $(ECO2_DB)/logs/handoff_$$mode.log; tail -n 5 $(ECO2_DB)/logs/handoff_$$mode.log; exit 1; }; done
	@grep -hE '^(VIEW|NETLIST|PIN|OBS|ABSTRACT|SDC)' $(ECO2_DB)/logs/handoff_SS.log $(ECO2_DB)/logs/handoff_TT.log \
	    $(ECO2_DB)/logs/handoff_FF.log $(ECO2_DB)/logs/handoff_func.log $(ECO2_DB)/logs/handoff_shift.log
	@ls -l $(ECO2_DB)/handoff

eco2-compare-views: eco2-handoff
	$(ECO2_VIEWS) SESSION="$(PNR_RUN)" tclsh scripts/compare_views.tcl

# Clock arrival at the port registers and the latest sink of each clock, at
# SS, TT and FF, one corner a session, for the integration notes.
eco2-latency: eco2-finish
	@for corner in SS TT FF; do \
	    LATENCY_DEF=$(ECO2_DB)/final/dre_top.def LATENCY_SPEF=$(ECO2_DB)/final/dre_top_$$corner.spef LATENCY_CORNER=$$corner \
	    LATENCY_OUT=$(ECO2)/latency_$$corner.txt FLOW_GRADE=$(G4266_SETTINGS) openroad -threads 2 -no_splash -exit \
	    scripts/report_latency.tcl > $(ECO2)/latency_$$corner.log 2>&1 || { tail -n 5 $(ECO2)/latency_$$corner.log; exit 1; }; \
	    grep -q '^PASS' $(ECO2)/latency_$$corner.log || exit 1; cat $(ECO2)/latency_$$corner.txt; done

# The routed block and a close view of the taken spares and their new nets.
eco2-picture: eco2-finish
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_DB)/final/dre_top.def PICTURE=$(ECO2_DB)/final/eco2_spares.png \
	    PICTURE_LOG=$(ECO2_DB)/logs/eco2-finish.log openroad -gui -threads 1 -no_splash -exit eco/picture_spares.tcl \
	    > $(ECO2)/picture_spares.log 2>&1 || { tail -n 5 $(ECO2)/picture_spares.log; exit 1; }
	@grep '^PICTURE' $(ECO2)/picture_spares.log
