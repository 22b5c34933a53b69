# =============================================================================
# flow.mk
# ORFS stages, hand-off views and layout checks
# =============================================================================

FLOW_VARIANT ?= base
FLOW_CONFIG  ?= $(CURDIR)/flow/config.mk
WORK_HOME    ?= $(CURDIR)/build/flow
FLOW_RESULTS  = $(WORK_HOME)/results/asap7/dte/$(FLOW_VARIANT)
FLOW_REPORTS  = $(WORK_HOME)/reports/asap7/dte/$(FLOW_VARIANT)
STAMPS        = $(WORK_HOME)/stamps/$(FLOW_VARIANT)

# The routed layout's threshold-voltage swaps (vt_swap.tcl) make a variant
# of their own, whose final results the views, layout checks and sign-off
# read.
VT_VARIANT      = $(FLOW_VARIANT)_vt
VT_RESULTS      = $(WORK_HOME)/results/asap7/dte/$(VT_VARIANT)
VT_REPORTS      = $(WORK_HOME)/reports/asap7/dte/$(VT_VARIANT)
VT_LOGS         = $(WORK_HOME)/logs/asap7/dte/$(VT_VARIANT)
LAYOUT_VARIANT ?= $(VT_VARIANT)
LAYOUT_RESULTS  = $(WORK_HOME)/results/asap7/dte/$(LAYOUT_VARIANT)
LAYOUT_REPORTS  = $(WORK_HOME)/reports/asap7/dte/$(LAYOUT_VARIANT)

PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
FINAL_ODB  = $(LAYOUT_RESULTS)/6_final.odb

# The platform sets DONT_USE_CELLS with '=', so the list is given on the
# command line. DFFHQx4 is added because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_CORES    = 8
ROUTE_CORES   = 12


# The flow's own targets of one call run in order, so its make is given -j1
# where this one runs with more jobs.
orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_CONFIG) \
       WORK_HOME=$(WORK_HOME) \
       FLOW_VARIANT=$(1) \
       NUM_CORES=$(FLOW_CORES) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS = $(call orfs,$(FLOW_VARIANT))

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

# Each stage reruns only when the content of one of its inputs changes: the
# previous stage's result, its own scripts, and its own section of the flow
# settings (config.mk@Title). A variant adds the inputs of its own floorplan
# in FLOW_VARIANT_INPUTS, and its own settings file, FLOW_VARIANT_CONFIG,
# gives each later stage the section of the same title.
STAMP = DTE_STAMP_SETTINGS='$(FLOW_DONT_USE) $(FLOW_CORES)' flow/stamp.sh
FLOW_VARIANT_CONFIG ?=

FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/models/")))')

# Synthesis reads the design's files, top, clocks, resets and macros, and not
# its bench.
SYNTH_INPUTS     = $(FLOW_RTL) design.json@json:top,files,inc,clocks,reset,more_resets,macros \
                   constraints/func.sdc constraints/flow.sdc \
                   flow/config.mk@ flow/config.mk@Synthesis
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_synth.odb flow/config.mk@Floorplan \
                   flow/outline.tcl flow/geometry.tcl flow/floorplan.tcl flow/macro_place.tcl \
                   flow/m7_tracks.tcl flow/scan_insert.tcl flow/pdn.tcl flow/pdn_stacks.tcl flow/rc.tcl \
                   $(FLOW_VARIANT_INPUTS)
PLACE_INPUTS     = $(FLOW_RESULTS)/2_floorplan.odb flow/config.mk@Placement flow/scan_stitch.tcl \
                   $(FLOW_VARIANT_CONFIG:%=%@Placement)
RESIZE_INPUTS    = $(PLACED_ODB) flow/config.mk@Placement $(FLOW_VARIANT_CONFIG:%=%@Placement)
CTS_INPUTS       = $(FLOW_RESULTS)/3_place.odb flow/config.mk@Clock\ tree \
                   flow/cts_prepare.tcl flow/cts_repair.tcl flow/sram_clocks.tcl \
                   flow/clock_edits.tcl flow/port_edits.tcl flow/timing_summary.tcl \
                   $(FLOW_VARIANT_CONFIG:%=%@Clock\ tree)
GRT_INPUTS       = $(FLOW_RESULTS)/4_cts.odb flow/config.mk@Routing flow/global_route.tcl \
                   $(FLOW_VARIANT_CONFIG:%=%@Routing)
ROUTE_INPUTS     = $(FLOW_RESULTS)/5_1_grt.odb flow/config.mk@Routing $(FLOW_VARIANT_CONFIG:%=%@Routing) \
                   flow/config.mk@Detailed\ routing flow/route_rules.tcl
FINAL_INPUTS     = $(FLOW_RESULTS)/5_route.odb flow/config.mk@Final\ report \
                   flow/rc.tcl flow/final_report.tcl
VT_INPUTS        = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_final.sdc \
                   constraints/func.sdc constraints/shift.sdc flow/config.mk@Threshold\ swaps flow/vt_swap.tcl
VT_FINAL_INPUTS  = $(VT_RESULTS)/6_1_fill.odb flow/config.mk@Final\ report \
                   flow/rc.tcl flow/final_report.tcl

.PHONY: FORCE
FORCE:

# One rule for each folder: a pattern rule with two targets would be taken
# to write both stamps of a stem in one call.
stamp_inputs = $($(shell echo $(1) | tr a-z A-Z)_INPUTS)
$(STAMPS)/%.sum: FORCE
	@$(STAMP) $@ $(call stamp_inputs,$*)

$(STAMPS)/floorplan.sum: $(FLOW_RESULTS)/1_synth.odb
$(STAMPS)/place.sum:     $(FLOW_RESULTS)/2_floorplan.odb
$(STAMPS)/resize.sum:    $(PLACED_ODB)
$(STAMPS)/cts.sum:       $(FLOW_RESULTS)/3_place.odb
$(STAMPS)/grt.sum:       $(FLOW_RESULTS)/4_cts.odb
$(STAMPS)/route.sum:     $(FLOW_RESULTS)/5_1_grt.odb
$(STAMPS)/final.sum:     $(FLOW_RESULTS)/5_route.odb
$(STAMPS)/vt.sum:        $(FLOW_RESULTS)/6_final.gds
$(STAMPS)/vt_final.sum:  $(VT_RESULTS)/6_1_fill.odb

.PHONY: synth floorplan place cts grt route final views signoff adopt

# Results built before the stamps existed are taken as built from the
# current inputs: each existing stage gets its stamp, dated like its result.
adopt_stage = if [ -f $(2) ]; then $(STAMP) $(STAMPS)/$(1).sum $($(3)) && touch -r $(2) $(STAMPS)/$(1).sum; fi

adopt:
	@$(call adopt_stage,synth,$(FLOW_RESULTS)/1_synth.odb,SYNTH_INPUTS)
	@$(call adopt_stage,floorplan,$(FLOW_RESULTS)/2_floorplan.odb,FLOORPLAN_INPUTS)
	@$(call adopt_stage,place,$(PLACED_ODB),PLACE_INPUTS)
	@$(call adopt_stage,resize,$(FLOW_RESULTS)/3_place.odb,RESIZE_INPUTS)
	@$(call adopt_stage,cts,$(FLOW_RESULTS)/4_cts.odb,CTS_INPUTS)
	@$(call adopt_stage,grt,$(FLOW_RESULTS)/5_1_grt.odb,GRT_INPUTS)
	@$(call adopt_stage,route,$(FLOW_RESULTS)/5_route.odb,ROUTE_INPUTS)
	@$(call adopt_stage,final,$(FLOW_RESULTS)/6_final.gds,FINAL_INPUTS)
	@$(call adopt_stage,vt,$(VT_RESULTS)/6_1_fill.odb,VT_INPUTS)
	@$(call adopt_stage,vt_final,$(VT_RESULTS)/6_final.gds,VT_FINAL_INPUTS)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# A variant with SHARED_SYNTH takes the synthesized netlist in that folder.
synth: $(FLOW_RESULTS)/1_synth.odb
ifeq ($(SHARED_SYNTH),)
$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
else
$(FLOW_RESULTS)/1_synth.odb: $(SHARED_SYNTH)/1_synth.odb
	mkdir -p $(FLOW_RESULTS)
	cp $(SHARED_SYNTH)/1_synth.odb $(SHARED_SYNTH)/1_synth.sdc $(FLOW_RESULTS)/
endif

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

# Global placement with the scan chains stitched, which CI checks
place: $(PLACED_ODB)
$(PLACED_ODB): $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(STAMPS)/resize.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) do-cts

grt: $(FLOW_RESULTS)/5_1_grt.odb
$(FLOW_RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt

# Detailed routing takes most of the run and gets more threads, pinned as
# well so that a rerun repeats it exactly.
route: $(FLOW_RESULTS)/5_route.odb
$(FLOW_RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The routed layout's own final report and GDS
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_final.sdc: $(FLOW_RESULTS)/6_final.gds
$(FLOW_RESULTS)/6_final.gds: $(STAMPS)/final.sum
	$(ORFS) do-finish do-gds

# Threshold-voltage swaps on the routed layout, timed on its extraction in
# the functional mode and then in the shift mode, each at every corner.
# They change masters alone, so the result is this variant's filled layout,
# and its final report and GDS follow as for the routed layout.
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk | head -n 1)
VT_SWAP = DTE_VT_SPEF=$(FLOW_RESULTS)/6_final.spef \
          DTE_VT_SETUP_MARGIN=$(call flow_setting,DTE_VT_SETUP_MARGIN) \
          DTE_VT_HOLD_MARGIN=$(call flow_setting,DTE_VT_HOLD_MARGIN) \
          DTE_VT_CLOCK_SLEW=$(call flow_setting,DTE_VT_CLOCK_SLEW) \
          DTE_VT_SLEW=$(call flow_setting,DTE_VT_SLEW) \
          openroad -no_init -no_splash -threads $(call flow_setting,DTE_VT_THREADS) -exit flow/vt_swap.tcl

$(VT_RESULTS)/6_1_fill.odb: $(STAMPS)/vt.sum
	mkdir -p $(VT_RESULTS) $(VT_REPORTS) $(VT_LOGS)
	rm -f $@ $(VT_RESULTS)/6_0_vt_func.odb
	DTE_VT_ODB=$(FLOW_RESULTS)/6_final.odb DTE_VT_MODE=func DTE_VT_OUT=$(VT_RESULTS)/6_0_vt_func.odb \
	    DTE_VT_REPORT=$(VT_REPORTS)/6_0_vt_func.rpt $(VT_SWAP) > $(VT_LOGS)/6_0_vt_func.log 2>&1
	DTE_VT_ODB=$(VT_RESULTS)/6_0_vt_func.odb DTE_VT_MODE=shift DTE_VT_OUT=$(VT_RESULTS)/6_0_vt_shift.odb \
	    DTE_VT_REPORT=$(VT_REPORTS)/6_0_vt_shift.rpt $(VT_SWAP) > $(VT_LOGS)/6_0_vt_shift.log 2>&1
	cp $(FLOW_RESULTS)/6_final.sdc $(VT_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(VT_RESULTS)/6_final.sdc
	cp $(FLOW_REPORTS)/scan_chains.rpt $(VT_REPORTS)/scan_chains.rpt
	mv $(VT_RESULTS)/6_0_vt_shift.odb $@

final: $(VT_RESULTS)/6_final.gds
$(VT_RESULTS)/6_final.odb $(VT_RESULTS)/6_final.spef: $(VT_RESULTS)/6_final.gds
$(VT_RESULTS)/6_final.gds: $(STAMPS)/vt_final.sum
	$(call orfs,$(VT_VARIANT)) do-6_report do-gds

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The views of one revision come from its final results. REVISION names the
# revision and its files, REVISION_RESULTS is the folder that holds its
# 6_final.gds and 6_final.v, and REVISION_ODB is its final database. The
# default is the base revision from the layout that sign-off reads.
REVISION         ?= dte
REVISION_RESULTS ?= $(LAYOUT_RESULTS)
REVISION_ODB     ?= $(REVISION_RESULTS)/6_final.odb

VIEW_CORNERS = ss tt ff
VIEW_MODES   = func shift
VIEW_DIR     = $(CURDIR)/build/views/$(REVISION)
VIEW_WORK    = $(VIEW_DIR)/work
VIEW         = $(VIEW_DIR)/$(REVISION)
VIEW_SESSION = openroad -no_init -no_splash -threads 1 -exit
MODEL_SESSION = sta -no_init -no_splash -threads 1 -exit

VIEW_FILES  = $(VIEW).gds $(VIEW).v $(VIEW).lef $(VIEW).pins \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner)_late.lib $(VIEW)_$(corner)_early.lib $(VIEW)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode).sdc)
VIEW_CHECKS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/model_$(corner)/pass \
                  $(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/sdc_$(mode)_$(corner)/pass))

# Runs a view step into its log and shows the log's end if it fails
view_step = mkdir -p $(dir $(2)) && { $(1) > $(2) 2>&1 || { grep -v '^\[WARNING' $(2) | tail -n 30; exit 1; }; }

.PHONY: views-check views-selftest

views: $(VIEW).sha256
$(VIEW).sha256: $(VIEW_FILES)
	cd $(VIEW_DIR) && sha256sum $(notdir $(VIEW_FILES)) > $(notdir $@)

# Every check runs, and the target fails at the end if any of them failed.
views-check: $(VIEW).sha256
	@failed=0; \
	for check in $(VIEW_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { failed=1; echo "view check failed: $$check"; }; \
	done; \
	exit $$failed

$(VIEW).gds: $(REVISION_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEW).v: $(REVISION_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEW).lef $(VIEW).pins &: $(REVISION_ODB) flow/views_abstract.tcl flow/m7_tracks.tcl
	$(call view_step,DTE_ODB=$(REVISION_ODB) DTE_REVISION=$(REVISION) DTE_VIEWS=$(VIEW_DIR) \
	    DTE_REPORT=$(VIEW_WORK)/supply.rpt $(VIEW_SESSION) flow/views_abstract.tcl,$(VIEW_WORK)/abstract.log)

# Each corner is extracted in its own session.
$(VIEW)_%.spef: $(REVISION_ODB) flow/views_extract.tcl
	$(call view_step,DTE_ODB=$(REVISION_ODB) DTE_CORNER=$* DTE_SPEF=$@ \
	    $(VIEW_SESSION) flow/views_extract.tcl,$(VIEW_WORK)/extract_$*.log)

# Each mode's SDC is resolved with every corner loaded and written without
# a source line.
$(VIEW)_%.sdc: constraints/%.sdc $(REVISION_ODB) flow/views_sdc.tcl $(VIEW_CORNERS:%=$(VIEW)_%.spef)
	$(call view_step,DTE_MODE=$* DTE_CORNERS="$(VIEW_CORNERS)" DTE_ODB=$(REVISION_ODB) \
	    DTE_SPEF=$(VIEW)_%c.spef DTE_OUTPUT=$@ DTE_REPORT=$(VIEW_WORK)/sdc_$*.rpt \
	    $(VIEW_SESSION) flow/views_sdc.tcl,$(VIEW_WORK)/sdc_$*.log)

# The late and early Liberty of a corner are written in one session with
# only that corner loaded, from the functional SDC without set_driving_cell,
# so that no corner's model takes another's delays and no arc counts the
# port driver.
$(VIEW_WORK)/liberty.sdc: $(VIEW)_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW)_%_late.lib $(VIEW)_%_early.lib: $(VIEW_WORK)/liberty.sdc $(VIEW)_%.spef $(REVISION_ODB) flow/views.tcl flow/view_common.tcl
	$(call view_step,DTE_CORNER=$* DTE_ODB=$(REVISION_ODB) DTE_SDC=$< DTE_SPEF=$(VIEW)_$*.spef \
	    DTE_LIBRARY=$(REVISION)_$* DTE_LATE=$(VIEW)_$*_late.lib.part DTE_EARLY=$(VIEW)_$*_early.lib.part \
	    $(VIEW_SESSION) flow/views.tcl,$(VIEW_WORK)/liberty_$*.log)
	mv $(VIEW)_$*_late.lib.part $(VIEW)_$*_late.lib
	mv $(VIEW)_$*_early.lib.part $(VIEW)_$*_early.lib

# Model check: the block and the model in a wrapper, timed alike. Tables
# and models are written under a temporary name and renamed when complete,
# so that a session cut off midway leaves nothing that make takes as built
# (run views-b3).
.PRECIOUS: $(VIEW_WORK)/model_%/block.table

$(VIEW_WORK)/model_%/block.table: $(VIEW)_%.spef $(VIEW_WORK)/liberty.sdc $(REVISION_ODB) scripts/check_view_model.tcl flow/view_common.tcl
	$(call view_step,DTE_SIDE=block DTE_CORNER=$* DTE_TABLE=$@.part DTE_ODB=$(REVISION_ODB) \
	    DTE_SPEF=$(VIEW)_$*.spef DTE_SDC=$(VIEW_WORK)/liberty.sdc \
	    $(VIEW_SESSION) scripts/check_view_model.tcl,$(@D)/block.log)
	mv $@.part $@

$(VIEW_WORK)/model_%/pass: $(VIEW_WORK)/model_%/block.table $(VIEW)_%_late.lib $(VIEW)_%_early.lib
	$(call view_step,DTE_SIDE=model DTE_CORNER=$* DTE_TABLE=$< \
	    DTE_LATE=$(VIEW)_$*_late.lib DTE_EARLY=$(VIEW)_$*_early.lib \
	    $(MODEL_SESSION) scripts/check_view_model.tcl,$(@D)/model.log)
	grep -v '^\[WARNING' $(@D)/model.log | tee $@

# SDC check: each mode at each corner against the project's SDC as sign-off
# reads it, one corner a session
define view_sdc_check
$(VIEW_WORK)/sdc_$(1)_$(2)/project.table: $(VIEW)_$(2).spef constraints/$(1).sdc $(REVISION_ODB) scripts/check_view_sdc.tcl flow/view_common.tcl
	$$(call view_step,DTE_SIDE=project DTE_MODE=$(1) DTE_CORNER=$(2) DTE_TABLE=$$@.part \
	    DTE_ODB=$$(REVISION_ODB) DTE_SPEF=$(VIEW)_$(2).spef \
	    $$(VIEW_SESSION) scripts/check_view_sdc.tcl,$$(@D)/project.log)
	mv $$@.part $$@

$(VIEW_WORK)/sdc_$(1)_$(2)/pass: $(VIEW_WORK)/sdc_$(1)_$(2)/project.table $(VIEW)_$(1).sdc
	$$(call view_step,DTE_SIDE=view DTE_MODE=$(1) DTE_CORNER=$(2) DTE_TABLE=$$< \
	    DTE_ODB=$$(REVISION_ODB) DTE_SPEF=$(VIEW)_$(2).spef DTE_SDC=$(VIEW)_$(1).sdc \
	    $$(VIEW_SESSION) scripts/check_view_sdc.tcl,$$(@D)/view.log)
	grep '^\(PASS\|FAIL\)' $$(@D)/view.log | sed 's/^/$(1) $(2): /' | tee $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_check,$(mode),$(corner)))))

# Each check must fail once on a planted fault: a late and an early model
# arc 20 ps long, and an SDC with a source line and one input delay 20 ps
# long.
views-selftest: $(VIEW_WORK)/model_ss/block.table $(VIEW_WORK)/sdc_func_ss/project.table \
                $(VIEW)_ss_late.lib $(VIEW)_ss_early.lib $(VIEW)_func.sdc
	$(call view_step,DTE_SELFTEST=1 DTE_SIDE=model DTE_CORNER=ss DTE_TABLE=$(VIEW_WORK)/model_ss/block.table \
	    DTE_LATE=$(VIEW)_ss_late.lib DTE_EARLY=$(VIEW)_ss_early.lib \
	    $(MODEL_SESSION) scripts/check_view_model.tcl,$(VIEW_WORK)/selftest/model.log)
	$(call view_step,DTE_SELFTEST=1 DTE_SIDE=view DTE_MODE=func DTE_CORNER=ss \
	    DTE_TABLE=$(VIEW_WORK)/sdc_func_ss/project.table DTE_ODB=$(REVISION_ODB) DTE_SPEF=$(VIEW)_ss.spef \
	    DTE_SDC=$(VIEW)_func.sdc $(VIEW_SESSION) scripts/check_view_sdc.tcl,$(VIEW_WORK)/selftest/sdc.log)
	grep -h 'selftest\|^FAIL' $(VIEW_WORK)/selftest/model.log $(VIEW_WORK)/selftest/sdc.log

# -----------------------------------------------------------------------------
# Layout checks
# -----------------------------------------------------------------------------

.PHONY: check-place check-floorplan check-floorplan-selftest check-floorplan-final \
        check-floorplan-final-selftest check-clocks check-clocks-selftest check-vt check-vt-selftest \
        scan-shift scan-shift-selftest layout-checks corner-slack

# FLOORPLAN_TARGETS sets a variant's own utilization and strip targets.
FLOORPLAN_TARGETS ?=
CHECK_FLOORPLAN = $(FLOORPLAN_TARGETS) DTE_FLOW_CONFIG=$(CURDIR)/flow/config.mk \
                  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-place:
	PLACED_ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit scripts/check_place.tcl

check-floorplan:
	DTE_ODB=$(PLACED_ODB) $(CHECK_FLOORPLAN)

check-floorplan-selftest:
	DTE_ODB=$(PLACED_ODB) DTE_SELFTEST_DIR=$(CURDIR)/build/flow/selftest $(CHECK_FLOORPLAN)

check-floorplan-final:
	DTE_ODB=$(FINAL_ODB) DTE_STAGE=final $(CHECK_FLOORPLAN)

check-floorplan-final-selftest:
	DTE_ODB=$(FINAL_ODB) DTE_STAGE=final DTE_SELFTEST_DIR=$(CURDIR)/build/flow/selftest-final $(CHECK_FLOORPLAN)

CHECK_CLOCKS = DTE_ODB=$(FINAL_ODB) DTE_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
               openroad -no_init -no_splash -exit scripts/check_clocks.tcl

check-clocks:
	$(CHECK_CLOCKS)

check-clocks-selftest:
	DTE_SELFTEST_DIR=$(CURDIR)/build/checks/clocks $(CHECK_CLOCKS)

check-vt:
	DTE_ODB=$(FINAL_ODB) openroad -no_init -no_splash -exit scripts/check_vt.tcl

check-vt-selftest:
	DTE_ODB=$(FINAL_ODB) DTE_SELFTEST=1 openroad -no_init -no_splash -exit scripts/check_vt.tcl

SCAN_SHIFT = scripts/scan_shift.sh $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_REPORTS)/scan_chains.rpt

scan-shift:
	$(SCAN_SHIFT)

scan-shift-selftest:
	$(SCAN_SHIFT) --selftest

# The final report clamps slack at zero. This prints it whole for each of
# the flow's corners, to compare with sign-off's figures.
corner-slack:
	$(call orfs,$(LAYOUT_VARIANT)) run RUN_SCRIPT=$(CURDIR)/scripts/corner_slack.tcl RUN_LOG_NAME_STEM=corner_slack

# Every check runs, and the target fails at the end if any of them failed.
layout-checks:
	@failed=0; \
	for target in check-floorplan-final check-clocks check-vt scan-shift; do \
	    $(MAKE) --no-print-directory $$target || { failed=1; echo "layout check failed: $$target"; }; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Rebuilds what changed from synthesis to the GDS, then runs side by side the
# sign-off command, the views with their checks, the project's own layout
# checks and the four-state check, each into a log of its own under
# build/logs/$(REVISION). All of them always run, and the target fails if any
# of them failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   ?= build/signoff/dte
SIGNOFF_LOGS   = build/logs/$(REVISION)

signoff: final
	@mkdir -p $(SIGNOFF_LOGS); \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_LOGS)/signoff.log 2>&1 & p1=$$!; \
	{ $(MAKE) --no-print-directory views && $(MAKE) --no-print-directory views-check; } > $(SIGNOFF_LOGS)/views.log 2>&1 & p2=$$!; \
	$(MAKE) --no-print-directory layout-checks > $(SIGNOFF_LOGS)/layout-checks.log 2>&1 & p3=$$!; \
	scripts/xcheck.sh > $(SIGNOFF_LOGS)/xcheck.log 2>&1 & p4=$$!; \
	status=0; \
	for step in signoff:$$p1 views:$$p2 layout-checks:$$p3 xcheck:$$p4; do \
	    if wait $${step#*:}; then result=pass; else result=FAIL; status=1; fi; \
	    echo "==== $${step%%:*}: $$result ($(SIGNOFF_LOGS)/$${step%%:*}.log)"; \
	    grep -v '^\[WARNING' $(SIGNOFF_LOGS)/$${step%%:*}.log | tail -n 40; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Shrunk revision
# -----------------------------------------------------------------------------

# dte_shrink runs the same stages as a variant of its own on the base's
# synthesized netlist, with the outline of config_shrink.mk and the macros
# and signal pins of the base's floorplan. Each stage target has a
# shrink- twin.
# SHRINK_CORES pins the shrunk revision's threads apart from the base's,
# whose stamps include its own count.
# The base's floorplan holds the same 1,461 pins and 11 macro places as
# its final layout (design review, section 5), so the shrunk revision's
# layout need not wait for the base's routing.
SHRINK_FROZEN_ODB = $(FLOW_RESULTS)/2_floorplan.odb
SHRINK_STAGES     = floorplan place cts grt route final views views-check layout-checks
SHRINK_CORES     ?= $(FLOW_CORES)

SHRINK = $(MAKE) --no-print-directory FLOW_VARIANT=shrink \
         FLOW_CONFIG=$(CURDIR)/flow/config_shrink.mk SHARED_SYNTH=$(FLOW_RESULTS) FLOW_CORES=$(SHRINK_CORES) \
         DTE_FROZEN_ODB=$(SHRINK_FROZEN_ODB) \
         FLOW_VARIANT_CONFIG=flow/config_shrink.mk \
         FLOW_VARIANT_INPUTS='flow/config_shrink.mk@ flow/config_shrink.mk@Floorplan flow/pins_frozen.tcl flow/macros_frozen.tcl $(SHRINK_FROZEN_ODB)' \
         FLOORPLAN_TARGETS='DTE_CHECK_UTILIZATION=48 DTE_CHECK_STRIP_ROWS=0' \
         REVISION=dte_shrink CONFIG=signoff/dte_shrink.toml SIGNOFF_OUT=build/signoff/dte_shrink

.PHONY: $(addprefix shrink-,$(SHRINK_STAGES)) shrink-check-floorplan shrink-signoff pins pins-selftest

$(addprefix shrink-,$(SHRINK_STAGES)): floorplan
	$(SHRINK) $(patsubst shrink-%,%,$@)

shrink-check-floorplan:
	$(SHRINK) check-floorplan

# The base's final layout comes first, since the shrunk revision copies it
# and is compared with it. Both sign-off runs and the pin comparison always run.
shrink-signoff: final
	@status=0; \
	$(SHRINK) signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	$(MAKE) --no-print-directory pins || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Pin comparison
# -----------------------------------------------------------------------------

# Lists the pins and macros of both revisions' final layouts and fails on any
# move that the frozen outline does not allow. The report goes with the
# release.
PINS_BASE_ODB   ?= $(FINAL_ODB)
PINS_SHRINK_ODB ?= $(WORK_HOME)/results/asap7/dte/shrink_vt/6_final.odb
PINS_REPORT     ?= $(CURDIR)/build/pins/pin_comparison.rpt

COMPARE_PINS = DTE_BASE_ODB=$(PINS_BASE_ODB) DTE_SHRINK_ODB=$(PINS_SHRINK_ODB) \
               openroad -no_init -no_splash -exit scripts/compare_pins.tcl

pins:
	mkdir -p $(dir $(PINS_REPORT))
	DTE_PIN_REPORT=$(PINS_REPORT) $(COMPARE_PINS)

pins-selftest:
	DTE_SELFTEST=1 $(COMPARE_PINS)
