FLOW_BUILD ?= build/flow
FLOW_THREADS := 8
FLOW_ROUTE_THREADS := 12
FLOW_FINAL ?= build/final
FLOW_LANES ?= 2
FLOW_SDC ?= constraints/func.sdc
FLOW_RTL_FILES ?= $(shell sed -e 's/\#.*//' rtl/files.f)
FLOW_PLATFORM_DIR ?= $(abspath build/flow/platform/asap7)

FLOW_STAGE = flow/stage.sh
FLOW_STAMPS = $(FLOW_BUILD)
FLOW_ORFS_WORK = $(abspath $(FLOW_BUILD))/orfs
FLOW_SYNTH_RESULTS = $(FLOW_ORFS_WORK)/results/asap7/swale_doa/base

# DFFHQx4 has no scan twin, and the platform overwrites this list unless it is
# given on make's command line. RVT is read for the port driver model only.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

export FLOW_BUILD FLOW_PLATFORM_DIR FLOW_SDC FLOW_THREADS FLOW_FINAL

.PHONY: platform synth floorplan macros pins pdn gpl place ir-floorplan check-floorplan cts grt route eco eco-fix final gds views

platform:
	@$(FLOW_STAGE) platform $(FLOW_STAMPS) "flow/setup_platform.sh flow/icg_clock_pin.py $(FLOW_HOME)/platforms/asap7/config.mk" \
	  "$(FLOW_PLATFORM_DIR)" -- flow/setup_platform.sh $(FLOW_PLATFORM_DIR)

synth: platform
	@$(FLOW_STAGE) synth $(FLOW_STAMPS) "$(FLOW_STAMPS)/platform.hash flow/config.mk flow/synth_registers.tcl $(FLOW_RTL_FILES) $(FLOW_SDC)" \
	  "LANES=$(FLOW_LANES) DONT_USE=$(FLOW_DONT_USE)" -- \
	  sh -c 'rm -rf $(FLOW_ORFS_WORK) && \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	      WORK_HOME=$(FLOW_ORFS_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) \
	      DONT_USE_CELLS="$(FLOW_DONT_USE)" FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	      FLOW_RTL_FILES="$(abspath $(FLOW_RTL_FILES))" FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_LANES=$(FLOW_LANES) synth && \
	    yosys -q -p "read_liberty -lib $(FLOW_SYNTH_LIBS); read_verilog $(FLOW_SYNTH_RESULTS)/1_2_yosys.v; \
	      hierarchy -top swale_doa; setattr -mod -unset keep_hierarchy; flatten; write_verilog -noattr -noexpr -nohex -nodec $(FLOW_BUILD)/synth.v" && \
	    cp $(FLOW_SYNTH_RESULTS)/1_synth.odb $(FLOW_BUILD)/synth.odb && \
	    cp $(FLOW_ORFS_WORK)/reports/asap7/swale_doa/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt'

# OpenROAD's hierarchical netlist breaks under the scan swap, so the kept
# modules are flattened once synthesis has mapped them
FLOW_SYNTH_LIBS = $(wildcard $(FLOW_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*) \
  $(FLOW_PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(FLOW_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

floorplan: synth
	@$(FLOW_STAGE) floorplan $(FLOW_STAMPS) "$(FLOW_STAMPS)/synth.hash flow/setup.tcl flow/floorplan.tcl" "" -- \
	  openroad -threads $(FLOW_THREADS) -exit -no_init flow/floorplan.tcl

macros: floorplan
	@$(FLOW_STAGE) macros $(FLOW_STAMPS) "$(FLOW_STAMPS)/floorplan.hash flow/setup.tcl flow/macros.tcl" "" -- \
	  openroad -threads $(FLOW_THREADS) -exit -no_init flow/macros.tcl

pins: macros
	@$(FLOW_STAGE) pins $(FLOW_STAMPS) "$(FLOW_STAMPS)/macros.hash flow/setup.tcl flow/pins.tcl" "" -- \
	  openroad -threads $(FLOW_THREADS) -exit -no_init flow/pins.tcl

pdn: pins
	@$(FLOW_STAGE) pdn $(FLOW_STAMPS) "$(FLOW_STAMPS)/pins.hash flow/setup.tcl flow/pdn.tcl" "" -- \
	  openroad -threads $(FLOW_THREADS) -exit -no_init flow/pdn.tcl

# global placement with the scan swap and stitching, where continuous
# integration stops, then timing repair and legalization
gpl: pdn
	@$(FLOW_STAGE) gpl $(FLOW_STAMPS) "$(FLOW_STAMPS)/pdn.hash flow/setup.tcl flow/gpl.tcl flow/scan.tcl $(FLOW_SDC)" "" -- \
	  openroad -threads $(FLOW_THREADS) -exit -no_init flow/gpl.tcl

place: gpl
	@$(FLOW_STAGE) place $(FLOW_STAMPS) "$(FLOW_STAMPS)/gpl.hash flow/setup.tcl flow/place.tcl flow/slvt_share.tcl $(FLOW_SDC)" "" -- \
	  openroad -threads $(FLOW_THREADS) -exit -no_init flow/place.tcl

ir-floorplan: pdn
	@$(FLOW_STAGE) ir_floorplan $(FLOW_STAMPS) "$(FLOW_STAMPS)/pdn.hash flow/setup.tcl flow/ir_floorplan.tcl" "" -- \
	  openroad -threads $(FLOW_THREADS) -exit -no_init flow/ir_floorplan.tcl

check-floorplan: gpl
	@$(FLOW_STAGE) check_floorplan $(FLOW_STAMPS) "$(FLOW_STAMPS)/gpl.hash $(FLOW_STAMPS)/floorplan.hash flow/check_floorplan.tcl flow/slvt_share.tcl flow/scan.tcl" "" -- \
	  openroad -threads $(FLOW_THREADS) -exit -no_init flow/check_floorplan.tcl

cts: place
	@$(FLOW_STAGE) cts $(FLOW_STAMPS) "$(FLOW_STAMPS)/place.hash flow/setup.tcl flow/cts.tcl flow/gate_split.tcl flow/scan_order.tcl flow/slvt_share.tcl flow/scan.tcl" "" -- \
	  openroad -threads $(FLOW_THREADS) -exit -no_init flow/cts.tcl

grt: cts
	@$(FLOW_STAGE) grt $(FLOW_STAMPS) "$(FLOW_STAMPS)/cts.hash flow/setup.tcl flow/grt.tcl flow/slvt_share.tcl" "" -- \
	  openroad -threads $(FLOW_THREADS) -exit -no_init flow/grt.tcl

# detailed routing is the longest stage and the one that gains from threads
route: grt
	@$(FLOW_STAGE) route $(FLOW_STAMPS) "$(FLOW_STAMPS)/grt.hash flow/setup.tcl flow/route.tcl" "threads=$(FLOW_ROUTE_THREADS)" -- \
	  openroad -threads $(FLOW_ROUTE_THREADS) -exit -no_init flow/route.tcl

# post-route repair in three sessions, because extraction rewrites the wires
# that the router reads. a route step that stops on a pin without access
# point lists the net in eco_stuck_nets.txt and runs once more without that
# net's wires.
eco: route
	@$(FLOW_STAGE) eco $(FLOW_STAMPS) "$(FLOW_STAMPS)/route.hash flow/setup.tcl flow/eco.tcl flow/slvt_share.tcl $(FLOW_SDC)" "threads=$(FLOW_ROUTE_THREADS)" -- \
	  sh -c 'FLOW_ECO_STEP=extract openroad -threads $(FLOW_ROUTE_THREADS) -exit -no_init flow/eco.tcl && \
	    FLOW_ECO_STEP=repair openroad -threads $(FLOW_ROUTE_THREADS) -exit -no_init flow/eco.tcl && \
	    { FLOW_ECO_STEP=route openroad -threads $(FLOW_ROUTE_THREADS) -exit -no_init flow/eco.tcl || \
	      { test -s $(FLOW_BUILD)/eco_stuck_nets.txt && \
	        FLOW_ECO_STEP=route openroad -threads $(FLOW_ROUTE_THREADS) -exit -no_init flow/eco.tcl; }; }'

# second round on the routed block of the first: cells of paths within 5 ps
# are sized up, repeaters of paths that still fail and of slew misses move to
# their loads, slew is repaired, the core reset synchronizer gets its
# shift-mode hold buffer, and the route step of flow/eco.tcl routes and
# extracts the result in build/flow/eco_fix
FLOW_ECO_FIX = $(FLOW_BUILD)/eco_fix

eco-fix: eco
	@$(FLOW_STAGE) eco_fix $(FLOW_STAMPS) "$(FLOW_STAMPS)/eco.hash flow/setup.tcl flow/eco.tcl flow/eco_fix.tcl flow/slvt_share.tcl $(FLOW_SDC)" "threads=$(FLOW_ROUTE_THREADS)" -- \
	  sh -c 'rm -rf $(FLOW_ECO_FIX) && mkdir -p $(FLOW_ECO_FIX) && \
	    FLOW_BUILD=$(FLOW_ECO_FIX) FLOW_ECO_SOURCE=$(FLOW_BUILD) openroad -threads $(FLOW_ROUTE_THREADS) -exit -no_init flow/eco_fix.tcl && \
	    { FLOW_BUILD=$(FLOW_ECO_FIX) FLOW_ECO_STEP=route openroad -threads $(FLOW_ROUTE_THREADS) -exit -no_init flow/eco.tcl || \
	      { test -s $(FLOW_ECO_FIX)/eco_stuck_nets.txt && \
	        FLOW_BUILD=$(FLOW_ECO_FIX) FLOW_ECO_STEP=route openroad -threads $(FLOW_ROUTE_THREADS) -exit -no_init flow/eco.tcl; }; }'

final: eco-fix
	@$(FLOW_STAGE) final $(FLOW_STAMPS) "$(FLOW_STAMPS)/eco_fix.hash flow/setup.tcl flow/final.tcl" "$(FLOW_FINAL)" -- \
	  openroad -threads $(FLOW_THREADS) -exit -no_init flow/final.tcl

gds: final
	@$(FLOW_STAGE) gds $(FLOW_STAMPS) "$(FLOW_STAMPS)/final.hash flow/gds.sh" "$(FLOW_FINAL)" -- \
	  flow/gds.sh $(FLOW_FINAL) $(FLOW_PLATFORM_DIR)

views: final
	@$(FLOW_STAGE) views $(FLOW_STAMPS) "$(FLOW_STAMPS)/final.hash flow/setup.tcl flow/views.tcl $(FLOW_SDC)" "$(FLOW_FINAL)" -- \
	  sh -c 'for corner in SS FF TT; do FLOW_CORNER=$$corner openroad -threads $(FLOW_THREADS) -exit -no_init flow/views.tcl || exit 1; done'
