SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
SIGNOFF ?= signoff
THREADS ?= 8

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
EQUIV_SCRIPT = tools/eqcheck.sh
EQUIV_RUN = $(EQUIV_SCRIPT)
export SYNTH EQUIV
BENCH_SIM = tools/bench_sim.sh
