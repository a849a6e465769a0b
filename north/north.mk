# THE NORTH-EDGE DERIVATIVE OF THE 4266 GRADE
# The 4266 grade's source (build/g4266/src) through the release flow rules,
# on its own outline, floorplan and pins, with the grade's settings and its
# own after them, in build/north.
NORTH := build/north
NORTH_DB := $(NORTH)/flow
NORTH_SETTINGS := $(G4266_SETTINGS) north/settings.tcl
NORTH_PLAN := north/floorplan_macros.tcl north/floorplan_pins.tcl
NORTH_MAKE = $(MAKE) --no-print-directory BUILD=$(NORTH_DB) FLOW_GRADE="$(NORTH_SETTINGS)" RTL="$(G4266_RTL)" \
    SIGNOFF_CONFIG=signoff/dre_top_4266_north.toml TREE_STAGE=7_spares FLOORPLAN_PLAN="$(NORTH_PLAN)" SOURCE_RULE=

NORTH_STAGES := synth floorplan scan global-place stitch place cts spares repair global-route detail-route eco finish \
    timing flow-checks early equivalence equivalence-final picture latency compare-views
.PHONY: north-classes-placed north-classes $(addprefix north-,$(NORTH_STAGES))

$(addprefix north-,$(NORTH_STAGES)): north-%: g4266-source
	@$(NORTH_MAKE) $*

# Worst path of each clk_core path class at placement (ideal clocks) and,
# once routed, on the flow's extraction; the grade's placement beside it.
north-classes-placed: north-place
	@env FLOW_BUILD=$(NORTH_DB) FLOW_GRADE="$(NORTH_SETTINGS)" CLASS_STAGE=6_detail_place \
	    $(PNR_RUN) scripts/report_classes.tcl > $(NORTH_DB)/logs/classes_placed.log 2>&1 \
	    || { tail -n 5 $(NORTH_DB)/logs/classes_placed.log; exit 1; }
	@grep -h '^CLASS' $(NORTH_DB)/logs/classes_placed.log

north-classes: north-finish
	@$(MAKE) --no-print-directory north-classes-placed
	@env FLOW_BUILD=$(NORTH_DB) FLOW_GRADE="$(NORTH_SETTINGS)" CLASS_STAGE=11_eco CLASS_SPEF=$(NORTH_DB)/final \
	    $(PNR_RUN) scripts/report_classes.tcl > $(NORTH_DB)/logs/classes_routed.log 2>&1 \
	    || { tail -n 5 $(NORTH_DB)/logs/classes_routed.log; exit 1; }
	@grep -h '^CLASS' $(NORTH_DB)/logs/classes_routed.log

# FLOORPLAN CHECK
# The release's floorplan check with the derivative's settings, on the
# floorplan and on the placed design.
NORTH_CHECK = FLOW_BUILD=$(NORTH_DB) FLOW_GRADE="$(NORTH_SETTINGS)"
.PHONY: north-check-floorplan north-check-floorplan-bad
north-check-floorplan: north-place
	@mkdir -p $(NORTH)/checks
	@for stage in floorplan:2_floorplan placed:6_detail_place; do \
	    env $(NORTH_CHECK) CHECK_STAGE=$${stage%%:*} CHECK_DEF=$(NORTH_DB)/$${stage##*:}.def $(PNR_RUN) scripts/check_floorplan.tcl \
	        > $(NORTH)/checks/floorplan_$${stage%%:*}.log 2>&1; status=$$?; \
	    grep -E '^(ok|MISS|note|CHECK)' $(NORTH)/checks/floorplan_$${stage%%:*}.log; \
	    grep -q '^CHECK PASS' $(NORTH)/checks/floorplan_$${stage%%:*}.log && test $$status -eq 0 \
	        || { tail -n 5 $(NORTH)/checks/floorplan_$${stage%%:*}.log; exit 1; }; \
	done

# Each part of the check that the derivative changed must fail once: a pin
# on the wrong edge, a cell and an M3 shape in the northeast keep-out, and a
# macro facing away from its logic. Each damaged copy must fail with the
# named misses and no other.
NORTH_BAD_CASES := north_pin_wrong_edge:2_floorplan:floorplan:"pins on the north edge|dfi1_. to" \
    north_keepout_entered:6_detail_place:placed:"instances inside the keep-out|M1 to M4 shapes inside the keep-out" \
    north_macro_turned:6_detail_place:placed:"u_ch0.u_queue.u_rf.u_macro"
north-check-floorplan-bad: north-place
	@mkdir -p $(NORTH)/checks
	@for case in $(NORTH_BAD_CASES); do \
	    name=$${case%%:*}; rest=$${case#*:}; def=$${rest%%:*}; rest=$${rest#*:}; stage=$${rest%%:*}; expect=$${rest#*:}; \
	    log=$(NORTH)/checks/bad_$$name.log; \
	    if env $(NORTH_CHECK) CHECK_STAGE=$$stage CHECK_DEF=$(NORTH_DB)/$$def.def CHECK_DAMAGE=tests/cases/$$name.tcl \
	        $(PNR_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then echo "$$name: the check passed"; exit 1; fi; \
	    grep -q '^CHECK FAIL' $$log || { echo "$$name: the check ended without a verdict"; tail -n 5 $$log; exit 1; }; \
	    echo "== $$name"; grep '^MISS' $$log; \
	    if grep '^MISS' $$log | grep -vqE "$$expect"; then echo "$$name: a miss that the damage does not explain"; exit 1; fi; \
	    grep '^MISS' $$log | grep -qE "$$expect" || { echo "$$name: no miss of the damaged part"; exit 1; }; \
	done

# The floorplan and utilization checks must fail on each settings file that
# departs from the specification, read after the derivative's: its outline
# is turned and its keep-out at the northeast, but it keeps the 30 x 30 um
# keep-out, 53% and 1.5:1.
.PHONY: north-check-settings-bad
north-check-settings-bad: north-floorplan
	$(MAKE) --no-print-directory check-floorplan-settings-bad check-utilization-settings-bad $(NORTH_CHECKS)

# OWN CHECKS AND SIGN-OFF
# The release's own checks on the derivative's floorplan, layout,
# extraction, netlists and RTL, with its settings; its spare cells; its
# floorplan check.
NORTH_CHECKS = FLOW_GRADE="$(NORTH_SETTINGS)" CHECK_DIR=$(NORTH)/checks FLOORPLAN_DB=$(NORTH_DB)/2_floorplan \
    LAYOUT_DB=$(NORTH_DB)/final/dre_top CLOCK_DB=$(NORTH_DB)/final/dre_top FLOW_PARASITICS=$(NORTH_DB)/final \
    SCAN_NETLIST=$(NORTH_DB)/final/dre_top.v SYNTH_NETLIST=$(NORTH_DB)/synth/dre_top.v CHECK_RTL="$(G4266_RTL)" \
    SPARE_PREFIX=spare_
.PHONY: north-own-checks north-check-spares north-check-spares-bad north-check-spares-placed north-signoff north-handoff \
    north-port-hold north-function

north-own-checks: north-finish
	$(MAKE) --no-print-directory own-checks $(NORTH_CHECKS)
	$(MAKE) --no-print-directory check-spares $(NORTH_CHECKS)
	$(MAKE) --no-print-directory north-check-floorplan

north-check-spares: north-finish
	$(MAKE) --no-print-directory check-spares $(NORTH_CHECKS)

north-check-spares-bad: north-finish
	$(MAKE) --no-print-directory check-spares-bad $(NORTH_CHECKS)

# The spare checks once the spares are in, for CI.
north-check-spares-placed: north-spares
	$(MAKE) --no-print-directory check-spares check-spares-bad $(NORTH_CHECKS) LAYOUT_DB=$(NORTH_DB)/7_spares \
	    CHECK_DIR=$(NORTH)/checks_placed

# Lock, design and bench as the sign-off runs them: the 4266 grade's source.
north-function: g4266-source
	$(SIGNOFF) run signoff/dre_top_4266_north.toml --only lock,design,bench -j $(THREADS) --out build/signoff/north_function

north-signoff: north-finish
	$(MAKE) --no-print-directory north-equivalence-final north-own-checks
	$(SIGNOFF) run signoff/dre_top_4266_north.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# HAND-OFF VIEWS
north-handoff: north-finish
	@$(NORTH_MAKE) handoff-views

# Func hold at FF on every DFI port, and the DFI registers' clock arrival
# against the mean, at each corner, one corner a session.
north-port-hold: north-finish
	@for corner in FF SS; do \
	    HOLD_DEF=$(NORTH_DB)/final/dre_top.def HOLD_SPEF=$(NORTH_DB)/final/dre_top_$$corner.spef HOLD_CORNER=$$corner \
	    HOLD_OUT=$(NORTH)/port_hold_$$corner.txt HOLD_PORTS='dfi*' FLOW_GRADE="$(NORTH_SETTINGS)" \
	    openroad -threads 2 -no_splash -exit scripts/report_port_hold.tcl > $(NORTH)/port_hold_$$corner.log 2>&1 \
	        || { tail -n 5 $(NORTH)/port_hold_$$corner.log; exit 1; }; \
	    grep -q '^PASS' $(NORTH)/port_hold_$$corner.log || exit 1; echo "== $$corner"; grep '^FIGURE' $(NORTH)/port_hold_$$corner.log; done

# PICTURES
# Cell density at placement, the global router's demand over the whole block
# and near the northeast corner (x from 100 um, y from 60 um), and the
# routed layout.
NORTH_LEFS = $(G4266_LEFS)
.PHONY: north-pictures
north-pictures: north-finish
	python3 scripts/picture_density.py $(NORTH_DB)/6_detail_place.def $(NORTH)/north_placed.png $(NORTH_LEFS)
	env FLOW_BUILD=$(NORTH_DB) FLOW_GRADE="$(NORTH_SETTINGS)" GUIDES_STAGE=9_global_route GUIDES_OUT=$(NORTH)/9_global_route.guides \
	    $(PNR_RUN) scripts/write_guides.tcl > $(NORTH)/guides.log 2>&1 || { tail -n 5 $(NORTH)/guides.log; exit 1; }
	python3 scripts/picture_congestion.py $(NORTH)/9_global_route.guides $(NORTH)/9_global_route.guides.def $(NORTH)/north_demand.png
	python3 scripts/picture_congestion.py $(NORTH)/9_global_route.guides $(NORTH)/9_global_route.guides.def \
	    $(NORTH)/north_demand_northeast.png 100 60 181.44 120.96
	@$(NORTH_MAKE) picture

# The derivative's abstract against the 4266 grade's: the same pins by name,
# direction and use. A copy with one pin renamed and one turned round must
# fail.
.PHONY: north-compare-pins
north-compare-pins: north-handoff g4266-handoff
	python3 scripts/compare_lef_pins.py $(G4266)/flow/handoff/dre_top.lef $(NORTH_DB)/handoff/dre_top.lef
	@sed -e 's/PIN tmon_hot/PIN tmon_hit/; s/END tmon_hot/END tmon_hit/' \
	    -e '/PIN clk_core/,/END clk_core/s/DIRECTION INPUT/DIRECTION OUTPUT/' \
	    $(NORTH_DB)/handoff/dre_top.lef > $(NORTH)/dre_top_damaged.lef
	@if python3 scripts/compare_lef_pins.py $(G4266)/flow/handoff/dre_top.lef $(NORTH)/dre_top_damaged.lef \
	    > $(NORTH)/compare_pins_bad.log; then echo "the comparison passed a renamed and a turned pin"; exit 1; fi
	@cat $(NORTH)/compare_pins_bad.log
