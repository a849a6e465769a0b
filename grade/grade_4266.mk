# SPEED GRADE LPDDR4X-4266: CLK_CORE AT 937.5 PS
# The 3200 grade's source with the grade's bench patches and stop on
# mismatch, before the replay mends, runs through the release flow rules with
# the grade's build folder and settings.
G4266 := build/g4266
G4266_SOURCE := $(G4266)/src
G4266_SETTINGS := grade/settings_4266.tcl
G4266_BENCH_PATCHES := grade/bench_4266.patch grade/bench_4266_clock_ratio.patch grade/bench_4266_dqsck.patch \
    grade/bench_4266_latency.patch
STOP_ON_MISMATCH_PATCHES := eco/stop_on_mismatch_rtl.patch eco/stop_on_mismatch_model.patch eco/stop_on_mismatch_bench.patch
# The grade as release 1.4 had it: the bench copies of the start-window check
# apply their RTL changes to this stack.
G4266_BASE_PATCHES = $(HOT_RATE_PATCHES) $(G4266_BENCH_PATCHES)
G4266_PATCHES = $(G4266_BASE_PATCHES) $(STOP_ON_MISMATCH_PATCHES) $(MEND_PATCHES)
G4266_RTL = $(addprefix $(G4266_SOURCE)/,$(RTL_FILES))
G4266_MAKE = $(MAKE) --no-print-directory BUILD=$(G4266)/flow FLOW_GRADE=$(G4266_SETTINGS) RTL="$(G4266_RTL)" \
    SIGNOFF_CONFIG=signoff/dre_top_4266.toml TREE_STAGE=7_spares SOURCE_RULE=

G4266_STAGES := synth floorplan scan global-place stitch place cts spares repair global-route detail-route eco finish \
    timing flow-checks early equivalence equivalence-final picture latency check-floorplan compare-views
.PHONY: g4266-source g4266-crowding g4266-picture-spares g4266-check-spares g4266-check-spares-bad g4266-check-spares-placed g4266-bench g4266-range-source g4266-bench-range g4266-sim-range g4266-jedec-source g4266-jedec-4s-source g4266-bench-jedec g4266-sim-jedec g4266-sim-jedec-miss g4266-event-rate g4266-sim-event-rate g4266-paths g4266-classes g4266-own-checks g4266-signoff g4266-handoff g4266-check-utilization g4266-function $(addprefix g4266-,$(G4266_STAGES))

g4266-source:
	@FLOW_BUILD=$(G4266)/flow $(STAGE) g4266-source "$(SOURCE_INPUTS) $(G4266_PATCHES)" "$(G4266_SOURCE)/design.json" \
	    env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh $(G4266_SOURCE) $(G4266_PATCHES)

$(addprefix g4266-,$(G4266_STAGES)): g4266-%: g4266-source
	@$(G4266_MAKE) $*

# Worst path of each clk_core path class, at placement and on the routed block.
g4266-classes: g4266-finish
	@env FLOW_BUILD=$(G4266)/flow FLOW_GRADE=$(G4266_SETTINGS) CLASS_STAGE=6_detail_place \
	    $(PNR_RUN) scripts/report_classes.tcl > $(G4266)/flow/logs/classes_placed.log 2>&1 \
	    || { tail -n 5 $(G4266)/flow/logs/classes_placed.log; exit 1; }
	@env FLOW_BUILD=$(G4266)/flow FLOW_GRADE=$(G4266_SETTINGS) CLASS_STAGE=11_eco CLASS_SPEF=$(G4266)/flow/final \
	    $(PNR_RUN) scripts/report_classes.tcl > $(G4266)/flow/logs/classes_routed.log 2>&1 \
	    || { tail -n 5 $(G4266)/flow/logs/classes_routed.log; exit 1; }
	@grep -h '^CLASS' $(G4266)/flow/logs/classes_placed.log $(G4266)/flow/logs/classes_routed.log

# Worst setup and hold path of each mode, the 3200 grade at 1250 ps and the
# 4266 grade at 937.5 ps, each on its own extraction.
g4266-paths: g4266-finish finish
	@mkdir -p $(G4266)/paths
	@PATHS_DB=$(BUILD)/final/dre_top PATHS_SPEF=$(BUILD)/final PATHS_OUT=$(G4266)/paths/grade_3200.txt PATHS_WHEN=3200 \
	    $(PNR_RUN) eco/report_paths.tcl > $(G4266)/paths/grade_3200.log 2>&1 || { tail -n 5 $(G4266)/paths/grade_3200.log; exit 1; }
	@FLOW_GRADE=$(G4266_SETTINGS) PATHS_DB=$(G4266)/flow/final/dre_top PATHS_SPEF=$(G4266)/flow/final \
	    PATHS_OUT=$(G4266)/paths/grade.txt PATHS_WHEN=4266 \
	    $(PNR_RUN) eco/report_paths.tcl > $(G4266)/paths/grade.log 2>&1 || { tail -n 5 $(G4266)/paths/grade.log; exit 1; }
	@cat $(G4266)/paths/grade_3200.txt $(G4266)/paths/grade.txt

# OWN CHECKS AND SIGN-OFF
# The release's own checks, on the grade's floorplan, layout, extraction,
# netlists and RTL, with the grade's settings.
G4266_CHECKS = FLOW_GRADE=$(G4266_SETTINGS) CHECK_DIR=$(G4266)/checks FLOORPLAN_DB=$(G4266)/flow/2_floorplan \
    LAYOUT_DB=$(G4266)/flow/final/dre_top CLOCK_DB=$(G4266)/flow/final/dre_top FLOW_PARASITICS=$(G4266)/flow/final \
    SCAN_NETLIST=$(G4266)/flow/final/dre_top.v SYNTH_NETLIST=$(G4266)/flow/synth/dre_top.v CHECK_RTL="$(G4266_RTL)" \
    SPARE_PREFIX=spare_

# Utilization at the floorplan, within the window of the 53% target.
g4266-check-utilization: g4266-floorplan
	$(MAKE) --no-print-directory check-utilization $(G4266_CHECKS)

# The twelve bench runs of the grade's copy in Verilator, at its clk_core period.
g4266-bench: g4266-source
	BENCH_DESIGN=$(G4266_SOURCE)/design.json BENCH_OUT=$(G4266)/bench scripts/bench.sh

# DIAGNOSTIC COPIES
# Each is the grade's copy with one more bench patch. The grade's own bench
# stays as it is.

# Register maxima: WRLAT 15, RDLAT 24 and the limits that follow.
g4266-range-source:
	env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh $(G4266)/range $(G4266_PATCHES) tests/cases/bench_latency_range.patch

g4266-bench-range: g4266-range-source
	BENCH_DESIGN=$(G4266)/range/design.json BENCH_OUT=$(G4266)/range_bench scripts/bench.sh

# The copies in the four-state simulator start with every flop unknown, so they
# hold the power-up reset for 600 ns, as the specification's 50 pclk cycles
# ask; the Verilator copies and the sign-off's bench start from zeros.
FOURSTATE_POWER_UP := tests/cases/bench_power_up_600ns.patch

g4266-sim-range:
	env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh $(G4266)/range_4s $(G4266_PATCHES) tests/cases/bench_latency_range.patch \
	    $(FOURSTATE_POWER_UP)
	BENCH_DESIGN=$(G4266)/range_4s/design.json BENCH_OUT=$(G4266)/range_sim $(BENCH_SIM)

# Every limit of the 4266 bin, from the JEDEC values at tCK 0.46875 ns.
# JEDEC_MEND=tests/cases/model_reopen_start.patch adds the model mend that
# restart needs in the simulator.
g4266-jedec-source:
	env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh $(G4266)/jedec $(G4266_PATCHES) tests/cases/bench_limits_jedec_4266.patch \
	    $(JEDEC_MEND)

g4266-bench-jedec: g4266-jedec-source
	BENCH_DESIGN=$(G4266)/jedec/design.json BENCH_OUT=$(G4266)/jedec_bench scripts/bench.sh

g4266-jedec-4s-source:
	env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh $(G4266)/jedec_4s $(G4266_PATCHES) tests/cases/bench_limits_jedec_4266.patch \
	    $(JEDEC_MEND) $(FOURSTATE_POWER_UP)

g4266-sim-jedec: g4266-jedec-4s-source
	BENCH_DESIGN=$(G4266)/jedec_4s/design.json BENCH_OUT=$(G4266)/jedec_sim $(BENCH_SIM)

# The listed miss: without the mend, restart alone fails in the simulator, on
# the model's re-open flag. This target fails if anything else changes.
g4266-sim-jedec-miss: g4266-jedec-4s-source
	@status=0; BENCH_DESIGN=$(G4266)/jedec_4s/design.json BENCH_OUT=$(G4266)/jedec_sim $(BENCH_SIM) \
	    > $(G4266)/jedec_sim.log 2>&1 || status=$$?; cat $(G4266)/jedec_sim.log; \
	test $$status -ne 0 && grep -qx '11 passed, 1 failed' $(G4266)/jedec_sim.log \
	    && grep -q '^FAIL  +test=restart: .*REFab between a re-open ACT and its RD or WR' $(G4266)/jedec_sim.log \
	    || { echo "the JEDEC copy no longer fails exactly on the listed miss"; exit 1; }

# Event loss at the command peak with m_axis_tready high, at the grade's
# clk_core period and at 1.25 ns.
g4266-event-rate:
	EVENT_RATE_PATCHES="$(G4266_PATCHES)" grade/bench_event_rate.sh

g4266-sim-event-rate:
	EVENT_RATE_PATCHES="$(G4266_PATCHES) $(FOURSTATE_POWER_UP)" BENCH_RUNNER=$(BENCH_SIM) EVENT_RATE_OUT=$(G4266)/event_rate_sim \
	    grade/bench_event_rate.sh

# The grade's lock, design and bench, as the sign-off runs them.
g4266-function: g4266-source
	$(SIGNOFF) run signoff/dre_top_4266.toml --only lock,design,bench -j $(THREADS) --out build/signoff/g4266_function

g4266-own-checks: g4266-finish
	$(MAKE) --no-print-directory own-checks $(G4266_CHECKS)
	$(MAKE) --no-print-directory check-spares $(G4266_CHECKS)
	$(MAKE) --no-print-directory g4266-check-floorplan

# The spare cells on the routed layout, and on a copy that lost one group and
# one tie connection, which must fail.
g4266-check-spares: g4266-finish
	$(MAKE) --no-print-directory check-spares $(G4266_CHECKS)

g4266-check-spares-bad: g4266-finish
	$(MAKE) --no-print-directory check-spares-bad $(G4266_CHECKS)

# The floorplan and utilization checks must fail on each settings file that
# departs from the specification, read after the grade's.
.PHONY: g4266-check-settings-bad
g4266-check-settings-bad: g4266-floorplan
	$(MAKE) --no-print-directory check-floorplan-settings-bad check-utilization-settings-bad $(G4266_CHECKS)

own-checks-bad: g4266-check-spares-bad

# The same two once the spares are in, for CI.
g4266-check-spares-placed: g4266-spares
	$(MAKE) --no-print-directory check-spares check-spares-bad $(G4266_CHECKS) LAYOUT_DB=$(G4266)/flow/7_spares \
	    CHECK_DIR=$(G4266)/checks_placed

# The own checks come first, since the command's verdict on the grade is
# open while its bench items are.
g4266-signoff: g4266-finish
	$(MAKE) --no-print-directory g4266-equivalence-final g4266-own-checks
	$(SIGNOFF) run signoff/dre_top_4266.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Cell density in the issue loop of each channel and at the DFI port
# registers: before the spares (7_cts), with them (7_spares) and routed. A
# report, not a check: it fails only when it cannot find a box.
G4266_CROWDING_DEFS ?= $(G4266)/flow/7_cts.def $(G4266)/flow/7_spares.def $(G4266)/flow/final/dre_top.def
g4266-crowding: g4266-finish
	@mkdir -p $(G4266)/checks
	@for def in $(G4266_CROWDING_DEFS); do \
	    echo "== $$def"; \
	    env CHECK_DEF=$$def FLOW_GRADE=$(G4266_SETTINGS) $(LAYOUT_RUN) scripts/spare_crowding.tcl \
	        > $(G4266)/checks/crowding.log 2>&1 || { tail -n 5 $(G4266)/checks/crowding.log; exit 1; }; \
	    grep -E '^(REGION|FIGURE)' $(G4266)/checks/crowding.log; \
	done

# HAND-OFF VIEWS
g4266-handoff: g4266-finish
	@$(G4266_MAKE) handoff-views

# Cell density of the routed grade with its spare groups marked.
G4266_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef fakeregfile_32x46.lef fakeram_256x64.lef)
g4266-picture-spares: g4266-finish
	python3 scripts/picture_density.py --mark spare_ $(G4266)/flow/final/dre_top.def $(G4266)/flow/final/dre_top_spares.png $(G4266_LEFS)
