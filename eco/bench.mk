# ==============================================================================
# bench.mk : bench and read path probes of the 1.1 ECO
# ==============================================================================

ECO_WORK   ?= build/eco
ECO_BENCH  := $(ECO_WORK)/bench_src

ECO_BENCH_CONFIG := signoff/rda_ctb_eco.toml
ECO_BENCH_FLAGS  := --only design,bench -j 4

.PHONY: eco-bench-base eco-bench eco-probes eco-probe-faults

# Release 1.0 with the new bench cases alone. Its failing runs are the
# record's content, so only a bench that did not run, or a record that
# cannot be written, stops make.
eco-bench-base:
	eco/source.sh $(ECO_WORK)/test_src eco/tests.patch
	signoff run $(ECO_BENCH_CONFIG) $(ECO_BENCH_FLAGS) -D source=$(ECO_WORK)/test_src \
	    --out build/signoff/eco_bench_base || true
	tclsh eco/bench_record.tcl build/signoff/eco_bench_base runs/eco_bench_base.txt \
	    "Release 1.0 with the bench cases of eco/tests.patch alone (make eco-bench-base)."

# The bench and the probes take a copy of their own, so that they never
# rewrite the sources of the ECO's layout build beside them.
eco-bench:
	eco/source.sh $(ECO_BENCH) eco/tests.patch eco/fix.patch
	signoff run $(ECO_BENCH_CONFIG) $(ECO_BENCH_FLAGS) -D source=$(ECO_BENCH) \
	    --out build/signoff/eco_bench

eco-probes:
	eco/source.sh $(ECO_BENCH) eco/tests.patch eco/fix.patch
	DESIGN_JSON=$(ECO_BENCH)/design.json WORK=$(ECO_WORK)/probes tests/probes/run.sh

eco-probe-faults:
	eco/source.sh $(ECO_BENCH) eco/tests.patch eco/fix.patch
	DESIGN_JSON=$(ECO_BENCH)/design.json WORK=$(ECO_WORK)/probes tests/probes/run.sh faults
