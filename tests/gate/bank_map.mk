PYTHON ?= python3
BANK_MAP_BUILD ?= build/bank_map
BANK_MAP_NETLIST ?= $(or $(FLOW_FINAL),build/final)/final.v
BANK_MAP_NETLIST_COMMIT ?= not recorded
BANK_MAP_THREADS ?= 2
BANK_MAP_COMMIT ?= $(shell git rev-parse --short HEAD)$(shell git status --porcelain -- rtl sim tb tests model | grep -q . && echo -modified)

.PHONY: bank-map

# the bank map and the cycle comparison, from the workload run on the RTL and
# on the netlist. the document is written even when a run fails, so that it
# lists the difference, and the target then fails.
bank-map:
	@mkdir -p $(BANK_MAP_BUILD)/rtl
	@rm -f $(BANK_MAP_BUILD)/rtl/workload.log $(BANK_MAP_BUILD)/gate/workload.log
	@status=0; \
	verilator --binary --timing --assert -j $(BANK_MAP_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module swale_doa_tb --Mdir $(BANK_MAP_BUILD)/rtl/obj -o swale_doa_tb \
	  -f rtl/files.f rtl/macros/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_L.sv tb/swale_doa_tb.sv \
	  > $(BANK_MAP_BUILD)/rtl/build.log 2>&1 || { echo "bank-map: RTL build failed, see $(BANK_MAP_BUILD)/rtl/build.log"; exit 1; }; \
	$(BANK_MAP_BUILD)/rtl/obj/swale_doa_tb +test=workload +seed=1 +period_ns=1.176 > $(BANK_MAP_BUILD)/rtl/workload.log 2>&1 || status=1; \
	BUILD=$(BANK_MAP_BUILD)/gate THREADS=$(BANK_MAP_THREADS) bash tests/gate/run.sh $(BANK_MAP_NETLIST) || status=1; \
	$(PYTHON) -m model.bankmap --rtl-log $(BANK_MAP_BUILD)/rtl/workload.log --gate-log $(BANK_MAP_BUILD)/gate/workload.log \
	  --commit $(BANK_MAP_COMMIT) --netlist-commit "$(BANK_MAP_NETLIST_COMMIT)" || status=1; \
	exit $$status
