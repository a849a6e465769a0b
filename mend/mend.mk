# TESTS OF THE REPLAY MENDS
# Each test in mend/replay_bench.patch must pass on both grades, and fail on a
# copy that lacks the RTL patch of its fault (the second column of
# mend/expected_failures.txt) with the message that the third column gives.
# The tests are not among the twelve sign-off runs.
MEND := build/mend
MEND_EXPECTED ?= mend/expected_failures.txt
MEND_PARTS := ingest refresh cke cke_reset refresh_rounds cke_reset_all cke_reset_all_clear cke_reset_hold_limits
MEND_COPIES := $(foreach grade,grade_3200 g4266,$(grade) $(addprefix $(grade)_without_,$(MEND_PARTS)))

.PHONY: mend-tests mend-sources mend-tests-bad mend-fourstate-bad

# A part's patches build on those of every part whose name begins its own
# (mend/cke_reset_rtl.patch on mend/cke_rtl.patch), so the copy without a part
# lacks those that build on it too.
mend-sources:
	@rm -rf $(MEND)/src && mkdir -p $(MEND)/src
	@sh eco/make_source.sh $(MEND)/src/grade_3200 $(SOURCE_PATCHES) > /dev/null
	@env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh $(MEND)/src/g4266 $(G4266_PATCHES) > /dev/null
	@for part in $(MEND_PARTS); do \
	    rtl=$$(echo "$(MEND_RTL_PATCHES)" | tr ' ' '\n' | grep -v "^mend/$${part}_" | tr '\n' ' '); \
	    sh eco/make_source.sh $(MEND)/src/grade_3200_without_$$part $(HOT_RATE_PATCHES) $$rtl $(MEND_BENCH_PATCHES) \
	        > /dev/null || exit 1; \
	    env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh $(MEND)/src/g4266_without_$$part $(G4266_BASE_PATCHES) \
	        $(STOP_ON_MISMATCH_PATCHES) $$rtl $(MEND_BENCH_PATCHES) > /dev/null || exit 1; \
	done
	@for part in $(MEND_PARTS); do \
	    test -n "$$(awk -v part=$$part '$$2 == part' $(MEND_EXPECTED))" || { echo "no test for mend/$${part}_rtl.patch"; exit 1; }; \
	done

# A full copy runs every test, a copy without one part only the tests of its
# fault; four copies at a time in Verilator. Then each test's verdict.
mend-tests: mend-sources
	@rm -rf $(MEND)/bench $(MEND)/*.log $(MEND)/*.status
	@for copy in $(MEND_COPIES); do \
	    case $$copy in \
	        *_without_*) part=$${copy##*_without_}; runs=$$(awk -v part=$$part '$$2 == part { printf "%s+test=%s", sep, $$1; sep=";" }' $(MEND_EXPECTED)) ;; \
	        *) runs=$$(awk '{ printf "%s+test=%s", sep, $$1; sep=";" }' $(MEND_EXPECTED)) ;; \
	    esac; \
	    echo "$$copy $$runs"; \
	done > $(MEND)/copies.txt
	@xargs -P 4 -L 1 sh -c 'env BENCH_RUNS="$$1" BENCH_DESIGN=$(MEND)/src/$$0/design.json BENCH_OUT=$(MEND)/bench/$$0 \
	    scripts/bench.sh > $(MEND)/$$0.log 2>&1; echo $$? > $(MEND)/$$0.status' < $(MEND)/copies.txt
	@sh mend/judge_tests.sh $(MEND) $(MEND_EXPECTED)

# The judgement must fail when a test's expected message is not the one that
# the copy without its mend gives.
mend-tests-bad: mend-tests
	@sed 's/before tRDPDEN/before tWRPDEN/' $(MEND_EXPECTED) > $(MEND)/expected_damaged.txt
	@if sh mend/judge_tests.sh $(MEND) $(MEND)/expected_damaged.txt > $(MEND)/judge_bad.log 2>&1; then \
	    echo "the judgement passed a test that failed on another message"; exit 1; fi
	@grep '^FAIL' $(MEND)/judge_bad.log

# With the CKE clear cut off, the CKE state stays unknown after power-up. The
# bench starts from zeros and misses it, so the four-state check must fail on
# it.
mend-fourstate-bad:
	@sh eco/make_source.sh $(MEND)/src/cke_clear_cut $(SOURCE_PATCHES) tests/cases/rtl_cke_clear_cut.patch > /dev/null
	@if tools/fourstate.sh $(MEND)/fourstate_bad rtl $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(MEND)/src/cke_clear_cut/design.json) > $(MEND)/fourstate_bad.log 2>&1; then \
	    echo "the four-state check passed with the CKE clear cut off"; exit 1; fi
	@grep -E '^(FIGURE|FAIL)' $(MEND)/fourstate_bad.log
