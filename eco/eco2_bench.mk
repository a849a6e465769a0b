# BENCH OF THE STOP-ON-MISMATCH CHANGE
# The release 1.5 bench and model must fail on release 1.4's RTL, which is
# the grade's copy without the change, made here in the bench's own folder.
ECO2_RELEASE_SOURCE := $(ECO2)/bench_release_src

.PHONY: eco2-bench-release

eco2-bench-release: eco2-source
	env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh $(ECO2_RELEASE_SOURCE) $(G4266_PATCHES)
	sh eco/stop_on_mismatch_bench_on_release.sh $(ECO2_RELEASE_SOURCE)/rtl
