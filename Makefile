PYTHON ?= python3
SIGNOFF_CONFIG = signoff/swale_doa.toml
# a release run adds --record, which writes runs/signoff.csv
SIGNOFF_ARGS ?=
BENCH_BUILD = build/bench_top
VERILATOR_FLAGS = --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all ci vectors model-check unit bench signoff-front signoff-early signoff check-final clean

all: bench

include flow/flow.mk
include flow/handoff.mk
include tests/gate/bank_map.mk

# reference model and vectors
vectors:
	$(PYTHON) tests/cases/generate.py

model-check:
	$(PYTHON) -m model.schedule
	$(PYTHON) -m model.bankmap --check

# unit benches
unit:
	sh tests/unit/param/run.sh
	sh tests/unit/rotate/run.sh
	sh tests/unit/front/run.sh
	sh tests/unit/pencil/run.sh

# top-level testbench, every run
bench:
	verilator $(VERILATOR_FLAGS) --top-module swale_doa_tb --Mdir $(BENCH_BUILD) -o swale_doa_tb \
	  -f rtl/files.f rtl/macros/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_L.sv tb/swale_doa_tb.sv
	$(PYTHON) -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	  while read args; do $(BENCH_BUILD)/swale_doa_tb $$args +period_ns=1.176 | grep -v '^- ' | tail -1 | grep -qx 'BENCH PASS' || { echo "failed: $$args"; exit 1; }; echo "passed: $$args"; done

# sign-off, front checks only
signoff-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

signoff-early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/gpl.odb

# the front checks run beside the flow, which stops at global placement
ci:
	$(MAKE) --no-print-directory -j 2 signoff-front gpl
	$(MAKE) --no-print-directory check-floorplan signoff-early

# own checks of the final layout: Vt mix, utilization and outline
check-final: final
	FLOW_FINAL=$(FLOW_FINAL) openroad -threads $(FLOW_THREADS) -exit -no_init flow/check_final.tcl

# full sign-off from a clean checkout: the flow to GDS and the views, the
# command, and the project's own checks. every step runs, and the target
# fails if any of them failed.
signoff: gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	sh tests/scan/run.sh $(FLOW_FINAL)/final.v || status=1; \
	sh tests/xstate/run.sh || status=1; \
	sh tests/xstate/run.sh $(FLOW_BUILD)/synth.v || status=1; \
	sh flow/clock_latency.sh $(FLOW_FINAL)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory ir-floorplan || status=1; \
	exit $$status

clean:
	rm -rf build/*
