include tools/tools.mk
include scripts/checks.mk
include grade/grade_4266.mk
include scripts/start_window.mk
include north/north.mk
include mend/mend.mk

PYTHON ?= python3
BUILD := build/flow
STAGE := scripts/stage.sh

# A speed grade runs these rules with its own build folder, settings and RTL.
FLOW_GRADE ?=
export FLOW_BUILD := $(BUILD)
export FLOW_GRADE
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif

# SOURCES
# Every configuration is built from a patched copy of the RTL, bench and model
# (eco/make_source.sh). The 3200 grade takes the quarter refresh rate and the
# replay mends; the 4266 grade adds its bench patches and stop on mismatch
# before the mends (grade/grade_4266.mk). A grade's rules are run with
# SOURCE_RULE empty, since they make their own copy first.
HOT_RATE_PATCHES := eco/hot_rate_rtl.patch eco/hot_rate_model.patch eco/hot_rate_bench.patch
MEND_RTL_PATCHES := mend/ingest_rtl.patch mend/refresh_rtl.patch mend/cke_rtl.patch mend/cke_reset_rtl.patch \
    mend/refresh_rounds_rtl.patch mend/cke_reset_all_rtl.patch mend/cke_reset_all_clear_rtl.patch \
    mend/cke_reset_hold_limits_rtl.patch
MEND_BENCH_PATCHES := mend/replay_model.patch mend/replay_bench.patch mend/cke_reset_bench.patch \
    mend/refresh_rounds_bench.patch mend/cke_reset_all_bench.patch mend/cke_reset_all_clear_bench.patch \
    mend/cke_reset_hold_limits_bench.patch
MEND_PATCHES := $(MEND_RTL_PATCHES) $(MEND_BENCH_PATCHES)
SOURCE := build/src
SOURCE_PATCHES := $(HOT_RATE_PATCHES) $(MEND_PATCHES)
SOURCE_INPUTS := $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.sv) model/dre_model.sv design.json eco/make_source.sh
SOURCE_RULE ?= source
RTL := $(addprefix $(SOURCE)/,$(RTL_FILES))
SETTINGS := flow/settings.tcl constraints/dre_top_func.sdc $(FLOW_GRADE)
# The scripts that place the macros and pins, as the settings name them.
FLOORPLAN_PLAN ?= flow/floorplan_macros.tcl flow/floorplan_pins.tcl
# The database that repair starts from: 7_spares where a grade places spare cells.
TREE_STAGE ?= 7_cts
SIGNOFF_CONFIG ?= signoff/dre_top.toml
# Extra arguments of the whole sign-offs of make signoff, such as --release.
SIGNOFF_FLAGS ?=

.PHONY: handoff handoff-views bench model signoff synth floorplan scan global-place stitch place cts spares repair global-route detail-route eco finish timing check-floorplan check-floorplan-bad eco-bad \
        flow-checks early equivalence equivalence-final picture ci clean

# FLOW STAGES
.PHONY: source
source:
	@$(STAGE) source "$(SOURCE_INPUTS) $(SOURCE_PATCHES)" "$(SOURCE)/design.json" \
	    sh eco/make_source.sh $(SOURCE) $(SOURCE_PATCHES)

synth: $(SOURCE_RULE)
	@$(STAGE) synth "$(RTL) $(SYNTH_SCRIPT) $(SETTINGS)" "$(BUILD)/synth/dre_top.v" \
	    $(SYNTH_RUN) $(BUILD)/synth constraints/dre_top_func.sdc $(RTL)
	@cat $(BUILD)/synth/units.txt

floorplan: synth
	@$(STAGE) floorplan "$(BUILD)/synth/dre_top.v flow/floorplan.tcl $(FLOORPLAN_PLAN) $(SETTINGS)" "$(BUILD)/2_floorplan.odb" \
	    $(PNR_RUN) flow/floorplan.tcl
	@grep -E "^(OUTLINE|MACRO)" $(BUILD)/logs/floorplan.log

scan: floorplan
	@$(STAGE) scan "$(BUILD)/2_floorplan.odb flow/scan_swap.tcl $(SETTINGS)" "$(BUILD)/3_scan.odb" \
	    $(PNR_RUN) flow/scan_swap.tcl

global-place: scan
	@$(STAGE) global-place "$(BUILD)/3_scan.odb flow/global_place.tcl $(SETTINGS)" "$(BUILD)/4_global_place.odb" \
	    $(PNR_RUN) flow/global_place.tcl

stitch: global-place
	@$(STAGE) stitch "$(BUILD)/4_global_place.odb flow/scan_stitch.tcl $(SETTINGS)" "$(BUILD)/5_scan_stitch.odb" \
	    $(PNR_RUN) flow/scan_stitch.tcl

place: stitch
	@$(STAGE) place "$(BUILD)/5_scan_stitch.odb flow/detail_place.tcl $(SETTINGS)" "$(BUILD)/6_detail_place.odb" \
	    $(PNR_RUN) flow/detail_place.tcl

cts: place
	@$(STAGE) cts "$(BUILD)/6_detail_place.odb flow/cts.tcl $(SETTINGS)" "$(BUILD)/7_cts.odb" \
	    $(PNR_RUN) flow/cts.tcl

# A grade with spare cells adds them once the trees are built, with every
# placed cell locked, so that its trees stay those of the same placement
# without spares. Repair then starts from that database.
spares: cts
	@test "$(TREE_STAGE)" = 7_spares || { echo "spares: this configuration has no spare cells"; exit 1; }
	@$(STAGE) spares "$(BUILD)/7_cts.odb flow/spares.tcl $(SETTINGS)" "$(BUILD)/7_spares.odb" \
	    $(PNR_RUN) flow/spares.tcl
	@grep -E "^SPARES [0-9]+ groups" $(BUILD)/logs/spares.log

repair: $(if $(filter 7_spares,$(TREE_STAGE)),spares,cts)
	@$(STAGE) repair "$(BUILD)/$(TREE_STAGE).odb flow/repair.tcl $(SETTINGS) constraints/dre_top_shift.sdc" "$(BUILD)/8_repair.odb" \
	    $(PNR_RUN) flow/repair.tcl

global-route: repair
	@$(STAGE) global-route "$(BUILD)/8_repair.odb flow/global_route.tcl $(SETTINGS) constraints/dre_top_shift.sdc" "$(BUILD)/9_global_route.odb" \
	    $(PNR_RUN) flow/global_route.tcl

detail-route: global-route
	@$(STAGE) detail-route "$(BUILD)/9_global_route.odb flow/detail_route.tcl $(SETTINGS)" "$(BUILD)/10_detail_route.odb" \
	    $(PNR_RUN) flow/detail_route.tcl

eco: detail-route
	@$(STAGE) eco "$(BUILD)/10_detail_route.odb flow/eco.tcl flow/extract.tcl $(SETTINGS) constraints/dre_top_shift.sdc" "$(BUILD)/11_eco.odb" \
	    $(PNR_RUN) flow/eco.tcl
	@grep -E "^ECO: " $(BUILD)/logs/eco.log

finish: eco
	@$(STAGE) finish "$(BUILD)/11_eco.odb flow/finish.tcl flow/extract.tcl flow/stream_gds.py $(SETTINGS) constraints/dre_top_shift.sdc" \
	    "$(BUILD)/final/dre_top.odb $(BUILD)/final/dre_top.def $(BUILD)/final/dre_top.gds $(BUILD)/final/dre_top_SS.spef" \
	    $(PNR_RUN) flow/finish.tcl

timing: place
	@$(STAGE) timing-func "$(BUILD)/6_detail_place.odb flow/report_timing.tcl $(SETTINGS)" "" \
	    env STAGE=6_detail_place MODE=func $(PNR_RUN) flow/report_timing.tcl
	@$(STAGE) timing-shift "$(BUILD)/6_detail_place.odb flow/report_timing.tcl flow/settings.tcl constraints/dre_top_shift.sdc" "" \
	    env STAGE=6_detail_place MODE=shift $(PNR_RUN) flow/report_timing.tcl
	@cat $(BUILD)/reports/6_detail_place_func.txt $(BUILD)/reports/6_detail_place_shift.txt

# CHECKS
check-floorplan: place
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/2_floorplan.def $(PNR_RUN) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(BUILD)/6_detail_place.def $(PNR_RUN) scripts/check_floorplan.tcl

# The check must fail on a floorplan whose rows and a tap run through the keep-out.
check-floorplan-bad: floorplan
	@if CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/2_floorplan.def CHECK_DAMAGE=tests/cases/keepout_rows_uncut.tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/logs/check-floorplan-bad.log 2>&1; then \
	    echo "the check passed a floorplan with rows in the keep-out"; exit 1; fi
	@grep -E "^(MISS|CHECK)" $(BUILD)/logs/check-floorplan-bad.log

# The ECO must find the hold misses of a routed database that lost sixteen
# hold buffers, mend them, and route clean. It writes to $(BUILD)/eco_bad and
# leaves the flow's 11_eco alone.
eco-bad: detail-route
	@mkdir -p $(BUILD)/eco_bad
	@ECO_DAMAGE=tests/cases/hold_buffers_removed.tcl ECO_DIR=$(BUILD)/eco_bad $(PNR_RUN) flow/eco.tcl \
	    > $(BUILD)/eco_bad/eco.log 2>&1 || { tail -n 20 $(BUILD)/eco_bad/eco.log; echo "eco-bad: the ECO failed, log in $(BUILD)/eco_bad/eco.log"; exit 1; }
	@grep -E "^(DAMAGE|ECO: |ECO miss|ECO left)" $(BUILD)/eco_bad/eco.log
	@grep -q "^ECO: repairing" $(BUILD)/eco_bad/eco.log || { echo "eco-bad: the ECO found no misses"; exit 1; }
	@grep -q "^ECO: router DRC after the ECO, 0 markers" $(BUILD)/eco_bad/eco.log || { echo "eco-bad: no clean route after the ECO"; exit 1; }
	@grep -q "^ECO: no misses left" $(BUILD)/eco_bad/eco.log || { echo "eco-bad: misses are left after the ECO"; exit 1; }

flow-checks: place
	STAGE=6_detail_place MODE=func $(PNR_RUN) flow/check_design.tcl
	STAGE=6_detail_place MODE=shift $(PNR_RUN) flow/check_design.tcl

early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/6_detail_place.def --out $(BUILD)/signoff_early

equivalence: place
	@$(STAGE) equivalence "$(BUILD)/6_detail_place.v $(BUILD)/synth/dre_top.v $(RTL) $(EQUIV_SCRIPT)" "" \
	    $(EQUIV_RUN) $(BUILD)/6_detail_place.v $(BUILD)/synth $(BUILD)/equivalence $(RTL)
	@tail -n 5 $(BUILD)/logs/equivalence.log

# Layout picture of the routed block, drawn offscreen.
picture: finish
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/dre_top.def PICTURE=$(BUILD)/final/dre_top.png \
	    openroad -threads 1 -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	@ls -l $(BUILD)/final/dre_top.png

equivalence-final: finish
	@$(STAGE) equivalence-final "$(BUILD)/final/dre_top.v $(BUILD)/synth/dre_top.v $(RTL) $(EQUIV_SCRIPT)" "" \
	    $(EQUIV_RUN) $(BUILD)/final/dre_top.v $(BUILD)/synth $(BUILD)/equivalence-final $(RTL)
	@tail -n 5 $(BUILD)/logs/equivalence-final.log

# HAND-OFF VIEWS
# The 3200 grade in build/flow/handoff, the 4266 grade in
# build/g4266/flow/handoff and the north-edge derivative in
# build/north/flow/handoff.
# Routed database, GDS, abstract LEF and netlists of the routed block, a
# Liberty view and SPEF for each corner (one session each, so no corner
# borrows another's delays), and the constraints of both modes as the timer
# resolves them.
handoff: handoff-views
	@$(MAKE) --no-print-directory g4266-handoff
	@$(MAKE) --no-print-directory north-handoff

handoff-views: finish
	@for corner in SS TT FF; do CORNER=$$corner $(PNR_RUN) flow/handoff.tcl > $(BUILD)/logs/handoff_$$corner.log 2>&1 \
	    || { grep -E '^(MISS|ABSTRACT)' $(BUILD)/logs/handoff_$$corner.log; tail -n 5 $(BUILD)/logs/handoff_$$corner.log; exit 1; }; done
	@for mode in func shift; do MODE=$$mode $(PNR_RUN) flow/write_constraints.tcl > $(BUILD)/logs/handoff_$$mode.log 2>&1 \
	    || { grep -E '^(MISS|SDC)' $(BUILD)/logs/handoff_$$mode.log; tail -n 5 $(BUILD)/logs/handoff_$$mode.log; exit 1; }; done
	@grep -hE '^(VIEW|NETLIST|PIN|OBS|ABSTRACT|SDC)' $(BUILD)/logs/handoff_SS.log $(BUILD)/logs/handoff_TT.log \
	    $(BUILD)/logs/handoff_FF.log $(BUILD)/logs/handoff_func.log $(BUILD)/logs/handoff_shift.log
	@ls -l $(BUILD)/handoff

.PHONY: compare-views compare-views-bad latency

# Each Liberty view against flat timing of the routed block at its corner.
compare-views: handoff-views
	env SESSION="$(PNR_RUN)" tclsh scripts/compare_views.tcl

# The comparison must fail on a view written with ideal clocks.
compare-views-bad: finish
	@mkdir -p build/compare_views/bad
	CORNER=TT HANDOFF_DIR=build/compare_views/bad HANDOFF_DAMAGE=tests/cases/view_ideal_clocks.tcl \
	    $(PNR_RUN) flow/handoff.tcl > build/compare_views/bad/handoff_TT.log 2>&1
	@if env SESSION="$(PNR_RUN)" VIEW_DIR=build/compare_views/bad COMPARE_DIR=build/compare_views/bad CORNERS=TT \
	    tclsh scripts/compare_views.tcl > build/compare_views/bad/compare.log 2>&1; then \
	    echo "the comparison passed a view with ideal clocks"; exit 1; fi
	@cat build/compare_views/bad/compare.log
	@grep -q ' FAIL$$' build/compare_views/bad/compare.log || { echo "the comparison failed without a row over the tolerance"; exit 1; }

# SIMULATION AND MODEL CHECKS
bench: source
	BENCH_DESIGN=$(SOURCE)/design.json BENCH_OUT=build/bench scripts/bench.sh

model:
	bash model/run.sh

# The whole sign-off of the 3200 grade, the 4266 grade and the north-edge
# derivative: every stage to GDS, the project's equivalence proof and own
# checks of what the command does not measure, then the command.
signoff: finish
	$(MAKE) --no-print-directory equivalence-final own-checks
	$(SIGNOFF) run signoff/dre_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) g4266-signoff
	$(MAKE) north-signoff

ci:
	scripts/ci_flow.sh

clean:
	rm -rf $(BUILD)

# Clock arrival at the port registers and the latest sink of each clock, at
# SS, TT and FF, one corner a session, for the integration notes.
latency: finish
	@for corner in SS TT FF; do \
	    LATENCY_DEF=$(BUILD)/final/dre_top.def LATENCY_SPEF=$(BUILD)/final/dre_top_$$corner.spef LATENCY_CORNER=$$corner \
	    LATENCY_OUT=$(BUILD)/reports/latency_$$corner.txt openroad -threads 2 -no_splash -exit scripts/report_latency.tcl \
	    > $(BUILD)/logs/latency_$$corner.log 2>&1 || { tail -n 5 $(BUILD)/logs/latency_$$corner.log; exit 1; }; \
	    grep -q '^PASS' $(BUILD)/logs/latency_$$corner.log || exit 1; cat $(BUILD)/reports/latency_$$corner.txt; done
