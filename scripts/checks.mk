CHECK_DIR := build/checks
CHECK_THREADS ?= 2
OPENROAD ?= openroad
CHECK_RTL = $(RTL)

# Databases, as paths without extension: the scripts read their DEF.
FLOORPLAN_DB ?= build/flow/2_floorplan
LAYOUT_DB ?= build/flow/final/dre_top
CLOCK_DB ?= build/flow/final/dre_top
CLOCK_SPEF ?=
SYNTH_NETLIST ?= build/flow/synth/dre_top.v
SCAN_NETLIST ?= build/flow/final/dre_top.v

LAYOUT_RUN = $(OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit
# The flow's extraction of each corner, unless CLOCK_SPEF names another SPEF.
FLOW_PARASITICS ?= build/flow/final
spef_for = $(if $(CLOCK_SPEF),$(CLOCK_SPEF),$(FLOW_PARASITICS)/dre_top_$(1).spef)
TIMING_RUN = env CHECK_DEF=$(CLOCK_DB).def CHECK_SPEF=$(call spef_for,SS) $(LAYOUT_RUN)

.PHONY: own-checks own-checks-bad check-slvt check-clock check-offsets check-hold-buffers \
        check-utilization check-scan-shift check-fourstate check-slvt-bad check-clock-bad \
        check-offsets-bad check-hold-buffers-bad check-utilization-bad check-utilization-settings-bad \
        check-floorplan-settings-bad check-scan-shift-bad check-fourstate-bad check-spares check-spares-bad

# A check passes only when its script exits 0 and prints PASS; the log keeps
# the rest. $(1) names the log, $(2) is the command.
define run_check
@mkdir -p $(CHECK_DIR)
@status=0; $(2) > $(CHECK_DIR)/$(1).log 2>&1 || status=$$?; \
grep -E '^(FIGURE|MISS|ERROR|PASS|FAIL)' $(CHECK_DIR)/$(1).log; \
grep -q '^PASS' $(CHECK_DIR)/$(1).log || [ $$status -ne 0 ] || status=1; \
[ $$status -eq 0 ] || echo "$(1): failed ($$status), log in $(CHECK_DIR)/$(1).log"; \
exit $$status
endef

# A bad input passes when its script misses a target on it, not when the
# script cannot run.
define expect_miss
@mkdir -p $(CHECK_DIR)
@if $(2) > $(CHECK_DIR)/$(1).log 2>&1; then \
    echo "$(1): the check passed a bad input, log in $(CHECK_DIR)/$(1).log"; exit 1; fi; \
grep -E '^(MISS|FAIL|UNKNOWN)' $(CHECK_DIR)/$(1).log | head -n 8; \
grep -q '^MISS\|^UNKNOWN' $(CHECK_DIR)/$(1).log || { echo "$(1): failed without a miss, log in $(CHECK_DIR)/$(1).log"; exit 1; }
endef

own-checks: check-slvt check-clock check-offsets check-hold-buffers check-utilization \
            check-scan-shift check-fourstate

own-checks-bad: check-slvt-bad check-clock-bad check-offsets-bad check-hold-buffers-bad \
                check-utilization-bad check-utilization-settings-bad check-floorplan-settings-bad \
                check-scan-shift-bad check-fourstate-bad

# LAYOUT
check-slvt:
	$(call run_check,slvt,env CHECK_DEF=$(LAYOUT_DB).def $(LAYOUT_RUN) scripts/check_slvt.tcl)

check-hold-buffers:
	$(call run_check,hold_buffers,env CHECK_DEF=$(LAYOUT_DB).def $(LAYOUT_RUN) scripts/check_hold_buffers.tcl)

check-utilization:
	$(call run_check,utilization,env CHECK_DEF=$(FLOORPLAN_DB).def $(LAYOUT_RUN) scripts/check_utilization.tcl)

check-slvt-bad:
	$(call expect_miss,slvt_bad,env CHECK_DEF=$(LAYOUT_DB).def CHECK_DAMAGE=tests/cases/slvt_swap.tcl \
	    $(LAYOUT_RUN) scripts/check_slvt.tcl)

check-hold-buffers-bad:
	$(call expect_miss,hold_buffers_bad,env CHECK_DEF=$(LAYOUT_DB).def CHECK_DAMAGE=tests/cases/hold_buffers_added.tcl \
	    $(LAYOUT_RUN) scripts/check_hold_buffers.tcl)

check-utilization-bad:
	$(call expect_miss,utilization_bad,env CHECK_DEF=$(FLOORPLAN_DB).def CHECK_DAMAGE=tests/cases/core_rows_removed.tcl \
	    $(LAYOUT_RUN) scripts/check_utilization.tcl)

# SETTINGS AGAINST THE SPECIFICATION
# A settings file that departs from the specification's keep-out,
# utilization or outline ratio, read after the configuration's own, must
# fail each check on a good floorplan by that setting's name and no other.
SETTINGS_BAD_CASES := settings_keepout_29:keepout_size settings_utilization_55:utilization \
    settings_aspect_ratio_1_6:aspect_ratio

check-floorplan-settings-bad:
	@mkdir -p $(CHECK_DIR)
	@for case in $(SETTINGS_BAD_CASES); do \
	    name=$${case%%:*}; setting=$${case##*:}; log=$(CHECK_DIR)/floorplan_$$name.log; \
	    if env FLOW_GRADE="$(FLOW_GRADE) tests/cases/$$name.tcl" CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_DB).def \
	        $(PNR_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then echo "$$name: the check passed"; exit 1; fi; \
	    grep -q '^CHECK FAIL' $$log || { echo "$$name: the check ended without a verdict"; tail -n 5 $$log; exit 1; }; \
	    echo "== $$name"; grep '^MISS' $$log; \
	    if grep '^MISS' $$log | grep -vq "setting $$setting "; then echo "$$name: a miss that the setting does not explain"; exit 1; fi; \
	    grep '^MISS' $$log | grep -q "setting $$setting " || { echo "$$name: no miss of $$setting"; exit 1; }; \
	done

check-utilization-settings-bad:
	$(call expect_miss,utilization_settings_bad,env FLOW_GRADE="$(FLOW_GRADE) tests/cases/settings_utilization_55.tcl" \
	    CHECK_DEF=$(FLOORPLAN_DB).def $(LAYOUT_RUN) scripts/check_utilization.tcl)
	@if grep '^MISS' $(CHECK_DIR)/utilization_settings_bad.log | grep -vq '^MISS setting utilization '; then \
	    echo "utilization_settings_bad: a miss that the setting does not explain"; exit 1; fi

# Spare cells, for a configuration whose settings plan them.
check-spares:
	$(call run_check,spares,env CHECK_DEF=$(LAYOUT_DB).def $(LAYOUT_RUN) scripts/check_spares.tcl)

check-spares-bad:
	$(call expect_miss,spares_bad,env CHECK_DEF=$(LAYOUT_DB).def CHECK_DAMAGE=tests/cases/spares_damaged.tcl \
	    $(LAYOUT_RUN) scripts/check_spares.tcl)

# CLOCKS AT SS
check-clock:
	$(call run_check,clock,env CHECK_MODE=func CHECK_CORNER=ss $(TIMING_RUN) scripts/check_clock.tcl)

check-offsets:
	$(call run_check,offsets,env CHECK_MODE=func CHECK_CORNER=ss $(TIMING_RUN) scripts/check_offsets.tcl)

check-clock-bad:
	$(call expect_miss,clock_bad,env CHECK_MODE=func CHECK_CORNER=ss CHECK_DAMAGE=tests/cases/clock_pin_late.tcl \
	    DELAYED_PIN='u_ch0.dfi_cke_p0*/CLK' $(TIMING_RUN) scripts/check_clock.tcl)

check-offsets-bad:
	$(call expect_miss,offsets_bad,env CHECK_MODE=func CHECK_CORNER=ss CHECK_DAMAGE=tests/cases/clock_pin_late.tcl \
	    DELAYED_PIN='u_ch0.u_queue.u_rf.u_macro/rclk' $(TIMING_RUN) scripts/check_offsets.tcl)

# NETLISTS
check-scan-shift:
	$(call run_check,scan_shift,python3 scripts/scan_shift.py $(SCAN_NETLIST) $(CHECK_DIR)/scan --threads $(CHECK_THREADS) \
	    $(if $(SPARE_PREFIX),--spare-prefix $(SPARE_PREFIX)))

check-fourstate:
	$(call run_check,fourstate_rtl,tools/fourstate.sh $(CHECK_DIR)/fourstate_rtl rtl $(CHECK_RTL))
	$(call run_check,fourstate_synth,tools/fourstate.sh $(CHECK_DIR)/fourstate_synth netlist $(SYNTH_NETLIST))

check-scan-shift-bad:
	$(call expect_miss,scan_shift_bad,python3 scripts/scan_shift.py tests/cases/scan_enable_tied.v $(CHECK_DIR)/scan_bad)

check-fourstate-bad:
	$(call expect_miss,fourstate_bad,tools/fourstate.sh $(CHECK_DIR)/fourstate_bad rtl tests/cases/fourstate_unreset_ready.sv)
