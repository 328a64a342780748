FLOW_HANDOFF ?= build/handoff
FLOW_HANDOFF_DATABASE = $(FLOW_FINAL)/final.odb
FLOW_HANDOFF_FILES = $(addprefix $(FLOW_HANDOFF)/swale_doa, .gds .v _pg.v .lef _func.sdc _shift.sdc \
  _ss.lib _ff.lib _tt.lib _ss.spef _ff.spef _tt.spef)

export FLOW_HANDOFF

.PHONY: handoff handoff-views handoff-constraints handoff-layout integration-tables

# one session a corner, so that no view mixes the corners' delays
handoff-views: final
	@$(FLOW_STAGE) handoff_views $(FLOW_STAMPS) "$(FLOW_HANDOFF_DATABASE) flow/setup.tcl flow/views.tcl $(FLOW_SDC)" "$(FLOW_HANDOFF)" -- \
	  sh -c 'for corner in SS FF TT; do FLOW_CORNER=$$corner FLOW_VIEWS=$(FLOW_HANDOFF) openroad -threads $(FLOW_THREADS) -exit -no_init flow/views.tcl || exit 1; done'

handoff-constraints: handoff-views
	@$(FLOW_STAGE) handoff_constraints $(FLOW_STAMPS) "$(FLOW_STAMPS)/handoff_views.hash flow/setup.tcl flow/handoff_constraints.tcl constraints/func.sdc constraints/shift.sdc" "$(FLOW_HANDOFF)" -- \
	  sh -c 'for mode in func shift; do FLOW_MODE=$$mode openroad -threads $(FLOW_THREADS) -exit -no_init flow/handoff_constraints.tcl || exit 1; done'

handoff-layout: gds
	@$(FLOW_STAGE) handoff_layout $(FLOW_STAMPS) "$(FLOW_HANDOFF_DATABASE) $(FLOW_FINAL)/final.gds flow/handoff_layout.tcl" "$(FLOW_HANDOFF)" -- \
	  sh -c 'mkdir -p $(FLOW_HANDOFF) && cp $(FLOW_FINAL)/final.gds $(FLOW_HANDOFF)/swale_doa.gds && \
	    openroad -threads $(FLOW_THREADS) -exit -no_init flow/handoff_layout.tcl'

# the check reads every file back, so a missing one stops it
handoff: handoff-constraints handoff-layout
	@$(FLOW_STAGE) handoff_check $(FLOW_STAMPS) "$(FLOW_HANDOFF_FILES) flow/setup.tcl flow/handoff_check_views.tcl flow/handoff_check_timing.tcl" "$(FLOW_HANDOFF)" -- \
	  sh -c 'cmp $(FLOW_FINAL)/final.gds $(FLOW_HANDOFF)/swale_doa.gds && \
	    openroad -threads $(FLOW_THREADS) -exit -no_init flow/handoff_check_views.tcl && \
	    for mode in func shift; do FLOW_MODE=$$mode openroad -threads $(FLOW_THREADS) -exit -no_init flow/handoff_check_timing.tcl || exit 1; done'

# pin and scan chain tables of doc/integration.rst
integration-tables: final
	openroad -threads $(FLOW_THREADS) -exit -no_init flow/integration_tables.tcl
