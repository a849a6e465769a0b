# START WINDOW AND STATUS.core_reset
# The locked bench holds the first command after a Start to its window and reads STATUS.core_reset
# in the cycles around its specified clear. It must pass on the RTL of every configuration and fail
# on each RTL copy below. The copies change the 4266 grade's RTL as it stood before stop on mismatch,
# whose register lines they touch. Each copy is also run with tests/cases/bench_start_window.patch
# reversed, which takes those checks out of the grade's bench, and must then pass.
START_WINDOW := build/start_window
START_WINDOW_CHECK := tests/cases/bench_start_window.patch
START_WINDOW_COPIES := start_early1_one_flop start_early2_no_pending start_early4_unsynchronized start_late2_two_stages \
    core_reset_at_p_stuck
START_WINDOW_BENCHES = grade_3200 g4266 $(START_WINDOW_COPIES) $(addsuffix _unchecked,$(START_WINDOW_COPIES))

# Every bench is pinned to the first THREADS processors, so that Verilator's own build jobs stay
# inside them too.
START_WINDOW_CPUS = $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:$(THREADS)])))')
START_WINDOW_PIN = $(if $(shell command -v taskset),taskset -c $(START_WINDOW_CPUS))

.PHONY: start-window start-window-sources

# One source folder per bench: the three configurations, and each copy on the grade with and
# without the checks.
start-window-sources:
	@rm -rf $(START_WINDOW)/src $(START_WINDOW)/bench $(START_WINDOW)/*.log $(START_WINDOW)/*.status
	@mkdir -p $(START_WINDOW)/src
	@sh eco/make_source.sh $(START_WINDOW)/src/grade_3200 $(SOURCE_PATCHES) > /dev/null
	@env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh $(START_WINDOW)/src/g4266 $(G4266_PATCHES) > /dev/null
	@for copy in $(START_WINDOW_COPIES); do \
	    env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh $(START_WINDOW)/src/$$copy $(G4266_BASE_PATCHES) \
	        tests/cases/rtl_$$copy.patch > /dev/null || exit 1; \
	    env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh $(START_WINDOW)/src/$${copy}_unchecked $(G4266_BASE_PATCHES) \
	        tests/cases/rtl_$$copy.patch > /dev/null || exit 1; \
	    patch -d $(START_WINDOW)/src/$${copy}_unchecked -p1 -R --forward --no-backup-if-mismatch --quiet \
	        < $(START_WINDOW_CHECK) || exit 1; \
	done

# All twelve runs of every bench in Verilator, THREADS benches at a time. A configuration must
# pass every run. A copy must fail at least one run on its own check and every failing run on a
# check of the bench, never on the build, a crash or a time-out. Without the checks it passes.
start-window: start-window-sources
	@start=$$(date +%s); \
	printf '%s\n' $(START_WINDOW_BENCHES) | xargs -P $(THREADS) -I{} sh -c \
	    '$(START_WINDOW_PIN) env BENCH_DESIGN=$(START_WINDOW)/src/{}/design.json BENCH_OUT=$(START_WINDOW)/bench/{} \
	    scripts/bench.sh > $(START_WINDOW)/{}.log 2>&1; echo $$? > $(START_WINDOW)/{}.status'; \
	echo "benches ran in $$(( $$(date +%s) - start )) s"
	@status=0; \
	for name in grade_3200 g4266 $(addsuffix _unchecked,$(START_WINDOW_COPIES)); do \
	    log=$(START_WINDOW)/$$name.log; \
	    if [ "$$(cat $(START_WINDOW)/$$name.status)" = 0 ] && grep -qx '12 passed, 0 failed' $$log; then \
	        echo "pass  $$name: 12 passed"; \
	    else \
	        echo "FAIL  $$name: $$(tail -n 1 $$log)"; grep '^FAIL' $$log; status=1; \
	    fi; \
	done; \
	for copy in $(START_WINDOW_COPIES); do \
	    log=$(START_WINDOW)/$$copy.log; \
	    case $$copy in \
	        core_reset*) expected='STATUS.core_reset [01] in pclk cycle' ;; \
	        start_late*) expected="after the Start's latest cycle" ;; \
	        *) expected='before the Start can act at' ;; \
	    esac; \
	    if grep -q 'bench build failed' $$log || ! grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	        echo "FAIL  $$copy: not killed, $$(tail -n 1 $$log)"; status=1; \
	    elif grep '^FAIL' $$log | grep -v 'Assertion failed' | grep -q . || grep '^FAIL' $$log | grep -q watchdog; then \
	        echo "FAIL  $$copy: a run failed outside the bench's checks"; grep '^FAIL' $$log; status=1; \
	    elif ! grep '^FAIL' $$log | grep -q "$$expected"; then \
	        echo "FAIL  $$copy: no run failed on the expected check"; grep '^FAIL' $$log; status=1; \
	    else \
	        echo "pass  $$copy: killed, $$(tail -n 1 $$log)"; grep '^FAIL' $$log | cut -c1-200; \
	    fi; \
	done; \
	exit $$status

# THE RE-OPEN MEND ON THE SIGN-OFF BENCHES
# Whether tests/cases/model_reopen_start.patch changes any run of the two grades' benches: each
# configuration's bench is built with and without it, and every run's verdict and printed figures
# must be the same in both. A bench that fails to build or prints no verdict fails the target. It
# fails on a mend that does change a run: make start-reopen REOPEN=build/start_reopen_bad
# REOPEN_MEND=tests/cases/bench_reset_status_dropped.patch, whose registers run is shorter.
REOPEN ?= build/start_reopen
REOPEN_MEND ?= tests/cases/model_reopen_start.patch
REOPEN_CONFIGS := grade_3200 g4266
REOPEN_BENCHES = $(REOPEN_CONFIGS) $(addsuffix _mended,$(REOPEN_CONFIGS))

.PHONY: start-reopen
start-reopen:
	@rm -rf $(REOPEN) && mkdir -p $(REOPEN)/src
	@sh eco/make_source.sh $(REOPEN)/src/grade_3200 $(SOURCE_PATCHES) > /dev/null
	@sh eco/make_source.sh $(REOPEN)/src/grade_3200_mended $(SOURCE_PATCHES) $(REOPEN_MEND) > /dev/null
	@env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh $(REOPEN)/src/g4266 $(G4266_PATCHES) > /dev/null
	@env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh $(REOPEN)/src/g4266_mended $(G4266_PATCHES) \
	    $(REOPEN_MEND) > /dev/null
	@printf '%s\n' $(REOPEN_BENCHES) | xargs -P $(THREADS) -I{} sh -c \
	    '$(START_WINDOW_PIN) env BENCH_DESIGN=$(REOPEN)/src/{}/design.json BENCH_OUT=$(REOPEN)/bench/{} \
	    scripts/bench.sh > $(REOPEN)/{}.log 2>&1; echo $$? > $(REOPEN)/{}.status'
	@status=0; \
	for name in $(REOPEN_CONFIGS); do \
	    for log in $(REOPEN)/$$name.log $(REOPEN)/$${name}_mended.log; do \
	        grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $$log || { echo "FAIL  $$log: no verdict, $$(tail -n 1 $$log)"; status=1; }; \
	    done; \
	    if diff $(REOPEN)/$$name.log $(REOPEN)/$${name}_mended.log > $(REOPEN)/$$name.diff; then \
	        echo "same  $$name: $$(tail -n 1 $(REOPEN)/$$name.log), $$(grep -c '^FIGURE' $(REOPEN)/$$name.log) figures alike"; \
	    else \
	        echo "DIFF  $$name: the mend changes a run"; cat $(REOPEN)/$$name.diff; status=1; \
	    fi; \
	done; \
	exit $$status
