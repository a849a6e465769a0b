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

.PHONY: eco1-source eco1-synth eco1-change eco1-eco eco1-finish eco1-run-dir eco1-equivalence eco1-own-checks \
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
	@mkdir -p $(ECO1_RUN_DIR)/build $(ECO1_DB)
	@for name in flow constraints scripts tools; do ln -sfn $(CURDIR)/$$name $(ECO1_RUN_DIR)/$$name; done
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
