# =============================================================================
# eco.mk
# ECO rounds of the previous layout, outside the build
# =============================================================================

# Included after flow.mk on request only: make -f Makefile -f flow/eco.mk eco3.
# The present layout is signed off without these rounds.

ECO_VARIANT  ?= eco

# An ECO round repairs the final layout of its source variant: the routed
# base layout for the first round, a round's own layout for the next.
ECO_SOURCE_VARIANT ?= $(FLOW_VARIANT)

ECO_RESULTS   = $(WORK_HOME)/results/asap7/dte/$(ECO_VARIANT)
ECO_REPORTS   = $(WORK_HOME)/reports/asap7/dte/$(ECO_VARIANT)
ECO_SOURCE    = $(WORK_HOME)/results/asap7/dte/$(ECO_SOURCE_VARIANT)
ECO_STAMPS    = $(WORK_HOME)/stamps/$(ECO_VARIANT)

# A second ECO round (make eco2) repairs the first round's routed layout on
# its own extracted wires: the first round times the nets that it edits
# with a wire load without resistance, and its routed layout read hold
# -69.8 ps and setup -23.6 ps at SS where its estimate read both met (run
# eco-14). The second round's layout read hold -8.7 ps and setup -31.4 ps
# at SS (runs eco-17 and signoff-e17).
ECO2_VARIANT ?= $(ECO_VARIANT)2

# A third round (make eco3) repairs the second round's layout with its
# clock left as routed (ECO_CLOCK_EDITS=0), so that the clock is timed on
# its extracted wires and only the repair's own data-path nets on an
# estimate. On the second round's layout the wire load of that round's
# edited clock nets read hold at SS 20.4 ps better than their extraction
# (run rc-probe-19). Its stamps hold the setting; the other rounds' do not
# change. The third round's layout read setup -11.8 ps at SS, hold met at
# SS and TT and -8.7 ps at FF, and port skew within the limit (runs eco-19
# and signoff-e19).
ECO3_VARIANT    ?= $(ECO_VARIANT)3
ECO_CLOCK_EDITS ?= 1

# With ECO_REPAIR_ROUNDS above 0 the restored route is checked tile by tile
# with the router's own checker (eco_check.tcl), and the nets at its
# markers between two signal nets are routed again around the others held,
# up to that many times, before fill. The held route leaves such markers
# between the nets that it routes and the held ones (runs signoff-e14 and
# signoff-e17). No round uses it: on the second round's layout one repair
# round freed 3,478 nets at 420 markers, routed them to 0 violations of its
# own, and left 1,175 markers, since the freed nets meet held wiring again
# (run eco-18).
ECO_REPAIR_ROUNDS ?= 0

ECO_STAMP = DTE_STAMP_SETTINGS='$(FLOW_DONT_USE) $(FLOW_CORES)$(if $(filter 0,$(ECO_CLOCK_EDITS)), clock edits 0)' flow/stamp.sh

ECO_INPUTS       = $(ECO_SOURCE)/6_final.odb $(ECO_SOURCE)/6_final.spef $(ECO_SOURCE)/6_final.sdc \
                   flow/config.mk@Final\ report flow/config.mk@Clock\ tree flow/config.mk@ECO \
                   flow/eco.tcl flow/clock_edits.tcl flow/port_edits.tcl flow/eco_edits.tcl \
                   flow/m7_tracks.tcl flow/timing_summary.tcl
ECO_ROUTE_INPUTS = $(ECO_RESULTS)/5_1_grt.odb flow/config.mk@Routing flow/config.mk@ECO \
                   flow/eco_hold.py flow/eco_free.py flow/eco_route.tcl flow/eco_restore.py \
                   flow/wire_shapes.py
ECO_REPAIR_INPUTS = $(ECO_RESULTS)/5_2_restored.odb \
                   $(if $(filter-out 0,$(ECO_REPAIR_ROUNDS)),flow/eco_check.tcl flow/eco_hold.py \
                       flow/eco_free.py flow/eco_route.tcl flow/eco_restore.py flow/wire_shapes.py)
ECO_FINAL_INPUTS = $(ECO_RESULTS)/5_route.odb flow/config.mk@Final\ report \
                   flow/rc.tcl flow/final_report.tcl

$(ECO_STAMPS)/%.sum: FORCE
	@$(ECO_STAMP) $@ $(call stamp_inputs,$*)

$(ECO_STAMPS)/eco.sum:       $(ECO_SOURCE)/6_final.odb
$(ECO_STAMPS)/eco_route.sum: $(ECO_RESULTS)/5_1_grt.odb
$(ECO_STAMPS)/eco_final.sum: $(ECO_RESULTS)/5_route.odb
# The repair's stamp holds its number of rounds as well.
$(ECO_STAMPS)/eco_repair.sum: $(ECO_RESULTS)/5_2_restored.odb FORCE
	@DTE_STAMP_SETTINGS='$(FLOW_DONT_USE) $(FLOW_CORES) repair $(ECO_REPAIR_ROUNDS)$(if $(filter 0,$(ECO_CLOCK_EDITS)), clock edits 0)' flow/stamp.sh $@ $(ECO_REPAIR_INPUTS)

.PHONY: eco eco2 eco3

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# The ECO script repairs the routed base database and saves it, globally
# routed and with its signal wires removed, as the global route result of
# its own variant. The stock detailed route, fill, final report and GDS
# then run on it as on the base layout, each stage kept, so that a stopped
# run restarts from the last one.
eco: $(ECO_RESULTS)/6_final.gds
eco2: eco
	$(MAKE) --no-print-directory ECO_VARIANT=$(ECO2_VARIANT) ECO_SOURCE_VARIANT=$(ECO_VARIANT) \
	    ECO2_VARIANT=$(ECO2_VARIANT) eco
eco3: eco2
	$(MAKE) --no-print-directory ECO_VARIANT=$(ECO3_VARIANT) ECO_SOURCE_VARIANT=$(ECO2_VARIANT) \
	    ECO_CLOCK_EDITS=0 eco
$(ECO_RESULTS)/5_1_grt.odb: $(ECO_STAMPS)/eco.sum
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(FLOW_REPORTS)/scan_chains.rpt $(ECO_REPORTS)/scan_chains.rpt
	DTE_ECO_SOURCE=$(ECO_SOURCE) DTE_ECO_CLOCK_EDITS=$(ECO_CLOCK_EDITS) $(call orfs,$(ECO_VARIANT)) run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

# With DTE_ECO_ROUTE = held the unchanged nets keep their wires as fixed
# special wiring while the changed nets alone are routed (run route-7).
# Each phase but the last that leaves violations hands its database to
# eco_free.py, which frees the held nets at the markers for the next; when
# none of them can be freed, the phase's result is kept with its
# violations. eco_restore.py gives the held nets their wires back after
# the last phase.
# Otherwise the stock detailed route runs on the variant's guides.
eco_setting = $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_CONFIG) flow/config.mk | head -n 1)
ECO_ROUTE_MODE   := $(call eco_setting,DTE_ECO_ROUTE)
ECO_ROUTE_PHASES := $(call eco_setting,DTE_ECO_ROUTE_PHASES)

ifeq ($(ECO_ROUTE_MODE),held)
$(ECO_RESULTS)/5_2_restored.odb: $(ECO_STAMPS)/eco_route.sum
	rm -f $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_2_routed.odb
	openroad -python -no_init -no_splash -exit flow/eco_hold.py \
	    $(ECO_RESULTS)/5_1_grt.odb $(ECO_RESULTS)/5_1_held.odb
	held=$(ECO_RESULTS)/5_1_held.odb; \
	for phase in $$(seq 1 $(ECO_ROUTE_PHASES)); do \
	    DTE_ECO_HELD_ODB=$$held DTE_ECO_PHASE=$$phase \
	        $(call orfs,$(ECO_VARIANT)) NUM_CORES=$(ROUTE_CORES) run \
	        RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_route_$$phase || exit 1; \
	    if [ -f $(ECO_RESULTS)/5_2_routed.odb ]; then break; fi; \
	    openroad -python -no_init -no_splash -exit flow/eco_free.py \
	        $(ECO_RESULTS)/5_2_held_$$phase.odb $(ECO_REPORTS)/5_route_drc_$$phase.rpt \
	        $(ECO_RESULTS)/5_1_grt.odb $(ECO_RESULTS)/5_2_free_$$phase.odb; status=$$?; \
	    if [ $$status -eq 3 ]; then \
	        cp $(ECO_RESULTS)/5_2_held_$$phase.odb $(ECO_RESULTS)/5_2_routed.odb; \
	        cp $(ECO_RESULTS)/5_2_held_$$phase.odb.held $(ECO_RESULTS)/5_2_routed.odb.held; \
	        break; \
	    fi; \
	    [ $$status -eq 0 ] || exit 1; \
	    held=$(ECO_RESULTS)/5_2_free_$$phase.odb; \
	done; \
	test -f $(ECO_RESULTS)/5_2_routed.odb
	openroad -python -no_init -no_splash -exit flow/eco_restore.py \
	    $(ECO_RESULTS)/5_2_routed.odb $(ECO_RESULTS)/5_1_grt.odb $(ECO_RESULTS)/5_2_restored.odb

# Each repair round checks the route, holds every net again, frees the held
# nets at the markers (eco_free.py, with the route as the guides' source),
# routes them in one phase of eco_route.tcl and restores the rest. A round
# whose check finds no marker, or whose markers free no net, ends the
# repair. The antenna check, fill and the stage's result follow.
$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/eco_repair.sum
	cp $(ECO_RESULTS)/5_2_restored.odb $(ECO_RESULTS)/5_2_repaired.odb
	for round in $$(seq 1 $(ECO_REPAIR_ROUNDS)); do \
	    check=$(ECO_REPORTS)/5_route_check_$$round.rpt; \
	    DTE_CHECK_ODB=$(ECO_RESULTS)/5_2_repaired.odb DTE_CHECK_REPORT=$$check NUM_CORES=$(ROUTE_CORES) \
	        openroad -no_init -no_splash -exit flow/eco_check.tcl || exit 1; \
	    grep -q '^violation type:' $$check || break; \
	    openroad -python -no_init -no_splash -exit flow/eco_hold.py \
	        $(ECO_RESULTS)/5_2_repaired.odb $(ECO_RESULTS)/5_2_rehold.odb || exit 1; \
	    openroad -python -no_init -no_splash -exit flow/eco_free.py \
	        $(ECO_RESULTS)/5_2_rehold.odb $$check $(ECO_RESULTS)/5_2_repaired.odb $(ECO_RESULTS)/5_2_refree.odb; \
	    status=$$?; [ $$status -eq 3 ] && break; [ $$status -eq 0 ] || exit 1; \
	    rm -f $(ECO_RESULTS)/5_2_routed.odb; \
	    DTE_ECO_HELD_ODB=$(ECO_RESULTS)/5_2_refree.odb DTE_ECO_PHASE=$(ECO_ROUTE_PHASES) DTE_ECO_CLEAR_ACCESS=1 \
	        $(call orfs,$(ECO_VARIANT)) NUM_CORES=$(ROUTE_CORES) run \
	        RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_route_repair_$$round || exit 1; \
	    openroad -python -no_init -no_splash -exit flow/eco_restore.py \
	        $(ECO_RESULTS)/5_2_routed.odb $(ECO_RESULTS)/5_2_repaired.odb $(ECO_RESULTS)/5_2_repaired_next.odb || exit 1; \
	    mv $(ECO_RESULTS)/5_2_repaired_next.odb $(ECO_RESULTS)/5_2_repaired.odb; \
	done
ifneq ($(ECO_REPAIR_ROUNDS),0)
	DTE_CHECK_ODB=$(ECO_RESULTS)/5_2_repaired.odb DTE_CHECK_REPORT=$(ECO_REPORTS)/5_route_check.rpt NUM_CORES=$(ROUTE_CORES) \
	    openroad -no_init -no_splash -exit flow/eco_check.tcl
endif
	DTE_ECO_HELD_ODB=$(ECO_RESULTS)/5_2_repaired.odb DTE_ECO_PHASE=restored \
	    $(call orfs,$(ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_route_restored
	$(call orfs,$(ECO_VARIANT)) NUM_CORES=$(ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc
else
$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/eco_route.sum
	$(call orfs,$(ECO_VARIANT)) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endif

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/eco_final.sum
	$(call orfs,$(ECO_VARIANT)) do-finish do-gds
