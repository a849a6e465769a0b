# SPARE CELLS OF ECO 2
# The spares on the changed layout, read against the change's map, and a copy
# with one taken pin left open and one free spare on a signal net, which must
# fail. LAYOUT_DB, CHECK_DIR and SPARE_MAP may be given on the command line.
.PHONY: eco2-check-spares eco2-check-spares-bad eco2-check-hold-buffers

eco2-check-spares eco2-check-spares-bad eco2-check-hold-buffers: LAYOUT_DB = build/eco2/flow/final/dre_top
eco2-check-spares eco2-check-spares-bad eco2-check-hold-buffers: CHECK_DIR = build/eco2/checks
eco2-check-spares eco2-check-spares-bad eco2-check-hold-buffers: SPARE_MAP = eco/stop_on_mismatch_map.txt

ECO2_CHECK_ENV = CHECK_DEF=$(LAYOUT_DB).def FLOW_GRADE=$(G4266_SETTINGS) SPARE_MAP=$(SPARE_MAP)

eco2-check-spares:
	$(call run_check,spares,env $(ECO2_CHECK_ENV) $(LAYOUT_RUN) scripts/check_spares.tcl)

eco2-check-spares-bad:
	$(call expect_miss,spares_bad,env $(ECO2_CHECK_ENV) CHECK_DAMAGE=tests/cases/spares_taken_damaged.tcl \
	    $(LAYOUT_RUN) scripts/check_spares.tcl)

# Spare buffers and delay cells that the map takes for hold count as hold
# buffers.
eco2-check-hold-buffers:
	$(call run_check,hold_buffers,env $(ECO2_CHECK_ENV) $(LAYOUT_RUN) scripts/check_hold_buffers.tcl)
