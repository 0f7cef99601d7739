# ======================================================================
# Makefile
# Synthesis and layout stages of the engine
# ======================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_DIR      ?= /opt/signoff
BUILD        ?= build
FLOW_COMMON  := flow/common/kit.tcl flow/common/checks.tcl
VIEWER       := openroad

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the settings and the sha256 sums of a stage's inputs, and
# is rewritten only when they change. Stages depend on stamps, so a stage
# is redone when the content of an input changes, never for a date alone.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# Layout stage template
# ----------------------------------------------------------------------

# $(1) level, $(2) stage, $(3) script, $(4) input database, $(5) further
# inputs, $(6) further environment
define layout_stage
$(BUILD)/$(1)/$(2)/inputs.sha256: FORCE $(4) $(5)
	$$(call content_stamp,$$@,$(3) $(4) $(FLOW_COMMON) $(LAYOUT_HOOKS) $(5),$(PNR_VERSION) $(THREADS) $(6))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha256
	rm -f $$(@D)/$(1).odb $$(@D)/$(1).def
	FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=$(1) FLOW_THREADS=$(THREADS) \
	FLOW_COMMON_DIR=flow/common FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_OUT_DIR=$$(@D) FLOW_IN_DB=$(4) $(6) \
	  $$(call pnr_run,$$(@D)/$(2).run.json) $(3) > $$(@D)/$(2).log 2>&1 \
	  || { tail -25 $$(@D)/$(2).log; echo "$(1) $(2) failed, see $$(@D)/$(2).log"; exit 1; }
	@grep -h "^timing\|^area:\|^routability:\|: clean$$$$" $$(@D)/$(2).log || true
endef

# ----------------------------------------------------------------------
# Synthesis stage template
# ----------------------------------------------------------------------

# The stages of these modules stay plain flip-flops at every level
SYNCHRONIZERS := rxe_synchronizer rxe_reset_synchronizer

# $(1) level, $(2) RTL files, $(3) SDC, $(4) slow views of hardened
# blocks. The run also lists the level's synchronizer instances for the
# scan swap.
define synthesis_stage
$(BUILD)/$(1)/synth/inputs.sha256: FORCE $(4)
	$$(call content_stamp,$$@,$(2) $(SYNTH_FILES) $(3) $(SDC_DIR)/sdc.tcl $(4),$(SYNTH_VERSION) $(THREADS) $(2) $(4) $(SYNCHRONIZERS))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	rm -f $$@ $$(@D)/synchronizers.tsv
	printf '%s\n' $(2) > $$(@D)/files.f
	$$(call synth_run,$$(@D)/synth.run.json) $(1) $$(@D)/files.f $(3) $(SDC_DIR) \
	  $$(@D) $(PLATFORM_DIR) $(THREADS) $(4) > $$(@D)/synth.log 2>&1 \
	  || { tail -25 $$(@D)/synth.log; echo "$(1) synthesis failed, see $$(@D)/synth.log"; exit 1; }
	@if grep -E '$(SYNTH_LOG_FAULTS)' $$(@D)/synth.log; then rm -f $$@; echo "constraint faults in synthesis"; exit 1; fi
	$$(call instances_run,$$(@D)/instances.run.json) $(1) $$(@D)/files.f $$(@D)/synchronizers.tsv \
	  $(PLATFORM_DIR) $(THREADS) "$(SYNCHRONIZERS)" $(4) > $$(@D)/instances.log 2>&1 \
	  || { tail -25 $$(@D)/instances.log; echo "$(1) synchronizer list failed, see $$(@D)/instances.log"; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^module_instances" $$(@D)/synth.log $$(@D)/instances.log

$(BUILD)/$(1)/synth/synchronizers.tsv: $(BUILD)/$(1)/synth/$(1).v ;
endef

# ----------------------------------------------------------------------
# Picture template
# ----------------------------------------------------------------------

# $(1) level, $(2) placed DEF, $(3) image, $(4) abstracts of hardened
# blocks
define layout_picture
$(dir $(3))picture.sha256: FORCE $(2:.def=.odb)
	$$(call content_stamp,$$@,flow/common/picture.tcl $(FLOW_COMMON) $(2) $(4),$(VIEWER) $(THREADS))

$(3): $(dir $(3))picture.sha256
	rm -f $$@
	FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=$(1) FLOW_THREADS=$(THREADS) \
	FLOW_COMMON_DIR=flow/common FLOW_OUT_DIR=$$(@D) FLOW_DEF=$(2) FLOW_BLOCK_LEFS="$(4)" \
	FLOW_IMAGE=$$(abspath $$@) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -exit flow/common/picture.tcl > $$(@D)/picture.log 2>&1
	@test -s $$@ || { echo "no picture written, see $$(@D)/picture.log"; exit 1; }
endef

# ----------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------

ENGINE       := rxe_engine
ENGINE_DIR   := $(BUILD)/$(ENGINE)
ENGINE_RTL   ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
ENGINE_SDC   ?= constraints/rxe_engine.sdc
ENGINE_NET   := $(ENGINE_DIR)/synth/$(ENGINE).v
ENGINE_SYNCS := $(ENGINE_DIR)/synth/synchronizers.tsv

$(eval $(call synthesis_stage,$(ENGINE),$(ENGINE_RTL),$(ENGINE_SDC),))

$(eval $(call layout_stage,$(ENGINE),floorplan,flow/$(ENGINE)/floorplan.tcl,,$(ENGINE_NET),FLOW_NETLIST=$(ENGINE_NET)))
$(eval $(call layout_stage,$(ENGINE),macros,flow/$(ENGINE)/macros.tcl,$(ENGINE_DIR)/floorplan/$(ENGINE).odb))
$(eval $(call layout_stage,$(ENGINE),taps,flow/$(ENGINE)/taps.tcl,$(ENGINE_DIR)/macros/$(ENGINE).odb))
$(eval $(call layout_stage,$(ENGINE),pins,flow/$(ENGINE)/pins.tcl,$(ENGINE_DIR)/taps/$(ENGINE).odb))
$(eval $(call layout_stage,$(ENGINE),power,flow/$(ENGINE)/power.tcl,$(ENGINE_DIR)/pins/$(ENGINE).odb))
$(eval $(call layout_stage,$(ENGINE),scan,flow/common/scan_swap.tcl,$(ENGINE_DIR)/power/$(ENGINE).odb,flow/common/scan.tcl $(ENGINE_SYNCS),FLOW_SYNCHRONIZERS=$(ENGINE_SYNCS)))
$(eval $(call layout_stage,$(ENGINE),place,flow/$(ENGINE)/place.tcl,$(ENGINE_DIR)/scan/$(ENGINE).odb,$(ENGINE_SDC) $(SDC_DIR)/sdc.tcl,FLOW_SDC=$(ENGINE_SDC)))

.PHONY: engine-synth engine-floorplan engine-macros engine-taps engine-pins engine-power engine-scan engine-place
engine-synth:     $(ENGINE_NET)
engine-floorplan: $(ENGINE_DIR)/floorplan/$(ENGINE).odb
engine-macros:    $(ENGINE_DIR)/macros/$(ENGINE).odb
engine-taps:      $(ENGINE_DIR)/taps/$(ENGINE).odb
engine-pins:      $(ENGINE_DIR)/pins/$(ENGINE).odb
engine-power:     $(ENGINE_DIR)/power/$(ENGINE).odb
engine-scan:      $(ENGINE_DIR)/scan/$(ENGINE).odb
engine-place:     $(ENGINE_DIR)/place/$(ENGINE).odb

# ======================================================================
# Engine back end
# ======================================================================

# Scan chains on the placement, clock tree, routing and the final
# database, netlist and GDS. Each stage reads the one before it.
STREAMER        := klayout
BACKEND_HOOKS   := tools/backend_hooks.tcl
BACKEND_COMMON  := flow/common/scan.tcl flow/common/chains.tcl flow/common/backend.tcl $(BACKEND_HOOKS)
BACKEND_INPUTS  := $(BACKEND_COMMON) $(ENGINE_SDC) $(SDC_DIR)/sdc.tcl $(ENGINE_SYNCS)
BACKEND_ENV     := FLOW_SDC=$(ENGINE_SDC) FLOW_SYNCHRONIZERS=$(ENGINE_SYNCS) FLOW_BACKEND_HOOKS=$(BACKEND_HOOKS)
ENGINE_FINAL    := $(ENGINE_DIR)/final
ENGINE_FINAL_DB := $(ENGINE_FINAL)/$(ENGINE).odb
ENGINE_GDS      := $(ENGINE_FINAL)/$(ENGINE).gds

$(eval $(call layout_stage,$(ENGINE),scan_chains,flow/$(ENGINE)/scan_chains.tcl,$(ENGINE_DIR)/place/$(ENGINE).odb,$(BACKEND_INPUTS),$(BACKEND_ENV)))
$(eval $(call layout_stage,$(ENGINE),cts,flow/$(ENGINE)/cts.tcl,$(ENGINE_DIR)/scan_chains/$(ENGINE).odb,$(BACKEND_INPUTS),$(BACKEND_ENV)))
$(eval $(call layout_stage,$(ENGINE),route,flow/$(ENGINE)/route.tcl,$(ENGINE_DIR)/cts/$(ENGINE).odb,$(BACKEND_INPUTS),$(BACKEND_ENV)))
$(eval $(call layout_stage,$(ENGINE),final,flow/$(ENGINE)/finish.tcl,$(ENGINE_DIR)/route/$(ENGINE).odb,$(BACKEND_INPUTS),$(BACKEND_ENV)))

$(ENGINE_FINAL)/$(ENGINE).def: $(ENGINE_FINAL_DB) ;
$(ENGINE_FINAL)/$(ENGINE).v: $(ENGINE_FINAL_DB) ;

# The final stage times the func mode. The shift mode, whose clock has
# another period, is timed in a session of its own.
$(ENGINE_FINAL)/shift.sha256: FORCE $(ENGINE_FINAL_DB)
	$(call content_stamp,$@,flow/common/routed_timing.tcl $(ENGINE_FINAL_DB) $(FLOW_COMMON) $(LAYOUT_HOOKS) $(BACKEND_INPUTS),$(PNR_VERSION) $(THREADS))

$(ENGINE_FINAL)/shift_timing.rpt: $(ENGINE_FINAL)/shift.sha256
	rm -f $@
	FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=$(ENGINE) FLOW_THREADS=$(THREADS) \
	FLOW_COMMON_DIR=flow/common FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_OUT_DIR=$(@D) FLOW_IN_DB=$(ENGINE_FINAL_DB) \
	$(BACKEND_ENV) SIGNOFF_MODE=shift \
	  $(call pnr_run,$(@D)/shift.run.json) flow/common/routed_timing.tcl > $(@D)/shift.log 2>&1 \
	  || { tail -25 $(@D)/shift.log; echo "$(ENGINE) shift timing failed, see $(@D)/shift.log"; exit 1; }
	@grep -h "^timing" $(@D)/shift.log

# ----------------------------------------------------------------------
# Engine GDS
# ----------------------------------------------------------------------

# The kit's cells are merged by name. The memories have no layout in the
# kit, so they stay as the abstracts of their LEF views.
STREAM_LEFS  := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)
STREAM_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds)
STREAM_EMPTY := fake.*

$(ENGINE_FINAL)/stream.sha256: FORCE $(ENGINE_FINAL)/$(ENGINE).def
	$(call content_stamp,$@,flow/common/stream.py $(ENGINE_FINAL)/$(ENGINE).def $(STREAM_LEFS) $(STREAM_CELLS),$(STREAMER) $(STREAM_EMPTY))

$(ENGINE_GDS): $(ENGINE_FINAL)/stream.sha256
	rm -f $@
	$(STREAMER) -zz -r flow/common/stream.py -rd def_file=$(ENGINE_FINAL)/$(ENGINE).def -rd gds_file=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" \
	  -rd allow_empty='$(STREAM_EMPTY)' > $(@D)/stream.log 2>&1 \
	  || { tail -10 $(@D)/stream.log; echo "$(ENGINE) GDS failed, see $(@D)/stream.log"; exit 1; }
	@grep "^stream:" $(@D)/stream.log

.PHONY: engine-scan-chains engine-cts engine-route engine-final engine-gds
engine-scan-chains: $(ENGINE_DIR)/scan_chains/$(ENGINE).odb
engine-cts:         $(ENGINE_DIR)/cts/$(ENGINE).odb
engine-route:       $(ENGINE_DIR)/route/$(ENGINE).odb
engine-final:       $(ENGINE_FINAL_DB) $(ENGINE_FINAL)/shift_timing.rpt
engine-gds:         $(ENGINE_GDS)

# ----------------------------------------------------------------------
# Self-test of the back-end checks
# ----------------------------------------------------------------------

# Each check of the back-end stages is run on a spoiled copy of the final
# engine and must catch it
BACKEND_SELFTEST := $(BUILD)/selftest_backend

.PHONY: backend-selftest
backend-selftest: $(ENGINE_FINAL_DB)
	rm -rf $(BACKEND_SELFTEST) && mkdir -p $(BACKEND_SELFTEST)
	FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=$(ENGINE) FLOW_THREADS=$(THREADS) FLOW_COMMON_DIR=flow/common \
	FLOW_OUT_DIR=$(BACKEND_SELFTEST) FLOW_IN_DB=$(ENGINE_FINAL_DB) $(BACKEND_ENV) \
	  $(pnr_plain) flow/common/backend_selftest.tcl > $(BACKEND_SELFTEST)/checks.log 2>&1 \
	  || { grep "^selftest:" $(BACKEND_SELFTEST)/checks.log; tail -5 $(BACKEND_SELFTEST)/checks.log; exit 1; }
	@grep "^selftest:" $(BACKEND_SELFTEST)/checks.log

# ----------------------------------------------------------------------
# Back-end run records
# ----------------------------------------------------------------------

# Short excerpts of the back-end logs under tools/logs/RUN and the stage
# reports under runs/RUN
BACKEND_STAGES := scan_chains cts route final

.PHONY: engine-backend-record
engine-backend-record:
	@test -n "$(RUN)" || { echo "name the run: make engine-backend-record RUN=E09"; exit 1; }
	mkdir -p tools/logs/$(RUN) runs/$(RUN)
	for stage in $(BACKEND_STAGES); do \
	  grep -v "^read \|^wrote \|^\[INFO" $(ENGINE_DIR)/$$stage/$$stage.log | grep -v "^ *[0-9]*[a-z?]* *|" \
	    | sed 's|$(BUILD)/|build/|g' | head -120 > tools/logs/$(RUN)/$$stage.log; \
	  sed 's|$(BUILD)/|build/|g' $(ENGINE_DIR)/$$stage/inputs.sha256 > tools/logs/$(RUN)/$${stage}_inputs.sha256; \
	done
	for report in scan_chains/chains cts/memory_clocks cts/tree_timing cts/repaired_timing route/global_timing \
	    route/repaired_timing final/func_timing final/shift_timing final/area final/rows final/port_buffers; do \
	  cp $(ENGINE_DIR)/$$report.rpt runs/$(RUN)/$$(echo $$report | tr / _).rpt; done
	head -45 $(ENGINE_FINAL)/func_setup_ss.rpt > tools/logs/$(RUN)/func_setup_ss.rpt
	head -45 $(ENGINE_FINAL)/func_hold_ff.rpt > tools/logs/$(RUN)/func_hold_ff.rpt
	cp $(ENGINE_FINAL)/func_failing_paths.tsv tools/logs/$(RUN)/

# ----------------------------------------------------------------------
# Engine views for the cluster
# ----------------------------------------------------------------------

ENGINE_VIEWS := $(ENGINE_DIR)/views
VIEW_CORNERS := SS TT FF

# The views come from the routed engine. Continuous integration takes
# them from the placed engine instead, to synthesize the cluster early.
ENGINE_VIEW_DB ?= $(ENGINE_FINAL_DB)

$(ENGINE_VIEWS)/inputs.sha256: FORCE $(ENGINE_VIEW_DB)
	$(call content_stamp,$@,flow/common/views.tcl $(FLOW_COMMON) $(BACKEND_HOOKS) $(ENGINE_VIEW_DB) $(ENGINE_SDC) $(SDC_DIR)/sdc.tcl,$(PNR_VERSION) $(THREADS) $(VIEW_CORNERS))

# Each corner in a session of its own, from the SDC without port drivers,
# on the final database
$(ENGINE_VIEWS)/$(ENGINE).lef: $(ENGINE_VIEWS)/inputs.sha256
	rm -f $(@D)/*.lef $(@D)/*.lib
	for corner in $(VIEW_CORNERS); do \
	  FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=$(ENGINE) FLOW_THREADS=$(THREADS) \
	  FLOW_COMMON_DIR=flow/common FLOW_OUT_DIR=$(@D) FLOW_IN_DB=$(ENGINE_VIEW_DB) FLOW_BACKEND_HOOKS=$(BACKEND_HOOKS) \
	  FLOW_SDC=$(ENGINE_SDC) FLOW_CORNER=$$corner PORT_DRIVERS=0 \
	    $(call pnr_run,$(@D)/views_$$corner.run.json) flow/common/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -25 $(@D)/views_$$corner.log; echo "$(ENGINE) views at $$corner failed"; exit 1; }; \
	done
	@ls $(@D)/*.lib $@

# ----------------------------------------------------------------------
# Engine picture
# ----------------------------------------------------------------------

ENGINE_PICTURE := $(ENGINE_DIR)/place/$(ENGINE).png

$(eval $(call layout_picture,$(ENGINE),$(ENGINE_DIR)/place/$(ENGINE).def,$(ENGINE_PICTURE),))

.PHONY: engine-views engine-picture engine
engine-views:   $(ENGINE_VIEWS)/$(ENGINE).lef
engine-picture: $(ENGINE_PICTURE)
engine:         engine-place engine-views engine-picture

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The stages fail on their own checks. The self-test then shows that each
# check still catches the fault it is there for.
.PHONY: ci-flow
ci-flow: engine-place
	$(MAKE) --no-print-directory flow-selftest
	@cat $(ENGINE_DIR)/place/timing.rpt $(ENGINE_DIR)/place/area.rpt

include flow/rxe_cluster/rules.mk

# ----------------------------------------------------------------------
# Self-test of the checks
# ----------------------------------------------------------------------

# Every check of the stages is run on a spoiled copy of the placed engine
# and must catch it. A constraint that names nothing must stop both
# synthesis and layout.
SELFTEST     := $(BUILD)/selftest
BAD_SDC      := tests/cases/flow/rxe_engine_unmatched.sdc
SELFTEST_ENV := FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=$(ENGINE) FLOW_THREADS=$(THREADS) \
                FLOW_COMMON_DIR=flow/common FLOW_OUT_DIR=$(SELFTEST) FLOW_IN_DB=$(ENGINE_DIR)/place/$(ENGINE).odb

.PHONY: flow-selftest
flow-selftest: $(ENGINE_DIR)/place/$(ENGINE).odb $(ENGINE_NET)
	rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	$(SELFTEST_ENV) FLOW_SDC=$(ENGINE_SDC) $(pnr_plain) flow/common/selftest.tcl > $(SELFTEST)/checks.log 2>&1 \
	  || { grep "^selftest:" $(SELFTEST)/checks.log; tail -5 $(SELFTEST)/checks.log; exit 1; }
	@grep "^selftest:" $(SELFTEST)/checks.log
	if $(SELFTEST_ENV) FLOW_SDC=$(BAD_SDC) $(call pnr_run,$(SELFTEST)/layout.run.json) \
	    flow/common/read_constraints.tcl > $(SELFTEST)/layout.log 2>&1; then \
	  echo "selftest: unmatched constraint in layout MISSED"; exit 1; fi
	grep -q "payload_strobe" $(SELFTEST)/layout.log
	@echo "selftest: unmatched constraint in layout caught"
	printf '%s\n' $(ENGINE_RTL) > $(SELFTEST)/files.f
	if $(call synth_run,$(SELFTEST)/synth.run.json) $(ENGINE) $(SELFTEST)/files.f $(BAD_SDC) $(SDC_DIR) \
	    $(SELFTEST) $(PLATFORM_DIR) $(THREADS) > $(SELFTEST)/synth.log 2>&1 \
	    && ! grep -E '$(SYNTH_LOG_FAULTS)' $(SELFTEST)/synth.log; then \
	  echo "selftest: unmatched constraint in synthesis MISSED"; exit 1; fi
	grep -q "payload_strobe" $(SELFTEST)/synth.log
	@echo "selftest: unmatched constraint in synthesis caught"

# ----------------------------------------------------------------------
# Run records
# ----------------------------------------------------------------------

# Copies the logs of the last engine run under tools/logs/RUN and its
# reports under runs/RUN, for a run that decided something
.PHONY: engine-record
engine-record:
	@test -n "$(RUN)" || { echo "name the run: make engine-record RUN=E05"; exit 1; }
	mkdir -p tools/logs/$(RUN) runs/$(RUN)
	cp $(ENGINE_DIR)/synth/synth.log tools/logs/$(RUN)/
	for stage in floorplan macros taps pins power scan place; do \
	  cp $(ENGINE_DIR)/$$stage/$$stage.log tools/logs/$(RUN)/; done
	cp $(ENGINE_DIR)/place/setup_paths.rpt $(ENGINE_DIR)/place/failing_paths.tsv \
	   $(ENGINE_DIR)/place/aim_failing_paths.tsv tools/logs/$(RUN)/
	cp $(ENGINE_DIR)/place/timing.rpt $(ENGINE_DIR)/place/aim_timing.rpt \
	   $(ENGINE_DIR)/place/area.rpt $(ENGINE_DIR)/place/macros.rpt \
	   $(ENGINE_DIR)/scan/scan_swap.rpt $(ENGINE_DIR)/scan/scan_check.rpt \
	   $(ENGINE_DIR)/taps/taps.rpt runs/$(RUN)/
	cp $(ENGINE_DIR)/synth/inputs.sha256 tools/logs/$(RUN)/synth_inputs.sha256
	cp $(ENGINE_DIR)/place/inputs.sha256 tools/logs/$(RUN)/place_inputs.sha256

# ======================================================================
# Checks of the placed layout
# ======================================================================

CHECK_THREADS := 4

# ----------------------------------------------------------------------
# Placed engine netlist
# ----------------------------------------------------------------------

ENGINE_PLACED_NET := $(ENGINE_DIR)/place/$(ENGINE).v

$(ENGINE_PLACED_NET): $(ENGINE_DIR)/place/$(ENGINE).odb scripts/write_netlist.tcl
	rm -f $@
	FLOW_THREADS=$(CHECK_THREADS) FLOW_IN_DB=$< FLOW_OUT_NETLIST=$@ \
	  $(call pnr_run,$(@D)/netlist.run.json) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -25 $(@D)/netlist.log; echo "$(ENGINE) netlist failed, see $(@D)/netlist.log"; exit 1; }
	@grep -h "^netlist:" $(@D)/netlist.log

# The routed engine again, without its taps, decaps and fill
ENGINE_ROUTED_NET := $(ENGINE_DIR)/final/$(ENGINE)_logic.v

$(ENGINE_ROUTED_NET): $(ENGINE_DIR)/final/$(ENGINE).odb scripts/write_netlist.tcl
	rm -f $@
	FLOW_THREADS=$(CHECK_THREADS) FLOW_IN_DB=$< FLOW_OUT_NETLIST=$@ \
	  $(call pnr_run,$(@D)/logic_netlist.run.json) scripts/write_netlist.tcl > $(@D)/logic_netlist.log 2>&1 \
	  || { tail -25 $(@D)/logic_netlist.log; echo "$(ENGINE) routed netlist failed, see $(@D)/logic_netlist.log"; exit 1; }
	@grep -h "^netlist:" $(@D)/logic_netlist.log

.PHONY: engine-netlist
engine-netlist: $(ENGINE_PLACED_NET)

# Equivalence with the RTL, in functional mode
include tools/equivalence.mk
include tools/reset_check.mk
include tools/scan_shift.mk

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------

# The cluster is checked once its placed DEF exists, or whenever it is
# named in TARGET_LEVELS. A failed item passes only if its key is a row
# of signoff/pending.
TARGETS_DIR   := $(BUILD)/targets
CLUSTER_DEF   := $(BUILD)/rxe_cluster/place/rxe_cluster.def
TARGET_LEVELS ?= engine $(if $(wildcard $(CLUSTER_DEF)),cluster)
TARGETS_ENV   := TARGETS_PLATFORM_DIR=$(PLATFORM_DIR) TARGETS_ENGINE_LEF=$(ENGINE_VIEWS)/$(ENGINE).lef
target_defs    = $(foreach level,$(1),$(level) $(if $(filter engine,$(level)),$(ENGINE_DIR)/place/$(ENGINE).def,$(CLUSTER_DEF)))

.PHONY: ci-targets
ci-targets: $(ENGINE_DIR)/place/$(ENGINE).odb
	$(TARGETS_ENV) scripts/check_targets.sh $(TARGETS_DIR) $(call target_defs,$(TARGET_LEVELS))

# A copy of the placed engine with payload_valid on the east edge and the
# lane 0 signature table turned must fail on both
TARGETS_SELFTEST := $(TARGETS_DIR)/selftest

.PHONY: targets-selftest
targets-selftest: $(ENGINE_DIR)/place/$(ENGINE).odb
	rm -rf $(TARGETS_SELFTEST) && mkdir -p $(TARGETS_SELFTEST)
	$(TARGETS_ENV) SPOIL_IN=$(ENGINE_DIR)/place/$(ENGINE).def SPOIL_OUT=$(TARGETS_SELFTEST)/$(ENGINE).def \
	  $(VIEWER) -no_init -threads 1 -exit scripts/spoil_targets.tcl > $(TARGETS_SELFTEST)/spoil.log 2>&1 \
	  || { tail -5 $(TARGETS_SELFTEST)/spoil.log; exit 1; }
	if $(TARGETS_ENV) scripts/check_targets.sh $(TARGETS_SELFTEST) engine $(TARGETS_SELFTEST)/$(ENGINE).def \
	    > $(TARGETS_SELFTEST)/check.log 2>&1; then \
	  echo "selftest: spoiled engine passed the target check"; exit 1; fi
	grep -q "^FAIL engine_pin_sides .*payload_valid on east" $(TARGETS_SELFTEST)/check.log \
	  || { echo "selftest: pin on the wrong edge MISSED"; exit 1; }
	@echo "selftest: pin on the wrong edge caught"
	grep -q "^FAIL engine_macro_orientation .*g_lane\[0\]\.u_signature" $(TARGETS_SELFTEST)/check.log \
	  || { echo "selftest: turned macro MISSED"; exit 1; }
	@echo "selftest: turned macro caught"
	grep "^targets: FAIL, not in" $(TARGETS_SELFTEST)/check.log | grep -q "engine_pin_sides" \
	  && grep "^targets: FAIL, not in" $(TARGETS_SELFTEST)/check.log | grep -q "engine_macro_orientation" \
	  || { echo "selftest: wrapper let the spoiled items pass"; exit 1; }
	@echo "selftest: wrapper rejects both"

# ======================================================================
# Continuous integration
# ======================================================================

# The README's test command. Every step fails on its own faults; sign-off
# items that are open stand in signoff/pending.
SIGNOFF := signoff
CI_DIR  := $(BUILD)/ci
CI_JOBS ?= 8

.PHONY: ci ci-function ci-engine-function ci-cluster-function ci-layout ci-checks ci-early

# Four lanes side by side, each a sequence of its own. The layout lane
# renews content stamps, so it is the only lane that builds the flow's
# stages; the other three read the RTL alone.
CI_LANES := ci-engine-function ci-cluster-function ci-layout ci-checks

ci: tools-check
	$(MAKE) --no-print-directory -j $(words $(CI_LANES)) --output-sync=target $(CI_LANES)

# Lock, design description, bench, coverage and mutants at both levels
ci-function: ci-engine-function ci-cluster-function

ci-engine-function:
	$(SIGNOFF) run signoff/rxe_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/engine-function

ci-cluster-function:
	$(SIGNOFF) run signoff/rxe_cluster.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/cluster-function

ci-layout:
	$(MAKE) --no-print-directory -j1 ci-flow engine-equiv ci-early ci-targets targets-selftest

ci-checks:
	$(MAKE) --no-print-directory -j1 reset-check reset-check-selftest setting-reset setting-reset-selftest \
	  clock-gate-check clock-gate-check-selftest dr26-check dr26-check-selftest dr27-check dr27-check-selftest \
	  retrigger-check reach-gap-check reach-gap-check-selftest

# Constraints and taps before routing: the engine on its placed DEF, the
# cluster on its netlist, synthesized against views of the placed engine
ci-early: $(ENGINE_DIR)/place/$(ENGINE).odb
	$(SIGNOFF) run signoff/rxe_engine.toml --early $(ENGINE_DIR)/place/$(ENGINE).def -j $(CI_JOBS) --out $(CI_DIR)/engine-early
	$(MAKE) --no-print-directory cluster-synth ENGINE_VIEW_DB=$(ENGINE_DIR)/place/$(ENGINE).odb
	$(SIGNOFF) run signoff/rxe_cluster.toml --early $(CLUSTER_NET) -j $(CI_JOBS) --out $(CI_DIR)/cluster-early

# ======================================================================
# Checks across the hierarchy
# ======================================================================

# Flat timing and the clock trees of both levels read the final netlists
# and the parasitics that sign-off extracted at each level.
HIER_DIR        := $(BUILD)/hier
ENGINE_SIGNOFF  ?= $(BUILD)/signoff/rxe_engine
CLUSTER_SIGNOFF ?= $(BUILD)/signoff/rxe_cluster
HIER_THREADS    := 4

FLAT_TOP_NETLIST    ?= $(CLUSTER_DIR)/final/$(CLUSTER).v
FLAT_ENGINE_NETLIST ?= $(ENGINE_DIR)/final/$(ENGINE).v
FLAT_PERIOD_PS      ?= 1220

FLAT_ENV := FLAT_PLATFORM_DIR=$(PLATFORM_DIR) FLAT_THREADS=$(HIER_THREADS) PERIOD_PS=$(FLAT_PERIOD_PS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF_DIR=$(CLUSTER_SIGNOFF)/parasitics \
  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF_DIR=$(ENGINE_SIGNOFF)/parasitics \
  FLAT_SDC=$(CLUSTER_SDC)

.PHONY: flat-timing clock-tree-check slvt-check utilization-check ir-sum hier-checks hier-selftest
hier-checks: flat-timing clock-tree-check slvt-check utilization-check ir-sum

flat-timing:
	mkdir -p $(HIER_DIR)
	$(FLAT_ENV) FLAT_OUT_DIR=$(HIER_DIR)/flat $(call pnr_script,$(HIER_THREADS)) scripts/flat_timing.tcl \
	  > $(HIER_DIR)/flat.log 2>&1 || { tail -12 $(HIER_DIR)/flat.log; exit 1; }
	@grep "^ *\(PASS\|FAIL\) flat_timing" $(HIER_DIR)/flat.log

clock-tree-check:
	mkdir -p $(HIER_DIR)
	$(FLAT_ENV) CLOCK_OUT_DIR=$(HIER_DIR)/clock $(call pnr_script,$(HIER_THREADS)) scripts/clock_tree_check.tcl \
	  > $(HIER_DIR)/clock.log 2>&1 || { tail -16 $(HIER_DIR)/clock.log; exit 1; }
	@grep "^PASS clock_tree\|^FAIL clock_tree" $(HIER_DIR)/clock.log

slvt-check:
	scripts/slvt_share.py engine=$(ENGINE_DIR)/final/$(ENGINE).v top=$(CLUSTER_DIR)/final/$(CLUSTER).v

# The engine is judged at placement, where the outline was fixed, and
# after routing for the record
utilization-check:
	scripts/utilization.py --engine-def $(ENGINE_DIR)/place/$(ENGINE).def --target 54 \
	  --cluster-def $(CLUSTER_DIR)/final/$(CLUSTER).def --lef $(ENGINE_LEF)

# Static drop of both levels summed per rail. The derived bump lattice
# is judged on the cluster's whole sign-off run. The other maps are only
# recorded, each from an ir run of its own: the lattice at other
# registrations, the plan's 100 um and 150 um maps, and the derived
# lattice at the power of the 847 MHz revision. A recorded run that
# cannot be read still fails the target.
BUMP_PITCH    := 55
BUMP_QUARTER  := $(shell python3 -c 'print(f"{$(BUMP_PITCH) / 4:g}")')
BUMP_HALF     := $(shell python3 -c 'print(f"{$(BUMP_PITCH) / 2:g}")')

# name:pitch:dx:dy, the first being the derived lattice
BUMP_MAPS := \
  $(BUMP_PITCH):$(BUMP_PITCH):0:0 \
  $(BUMP_PITCH)_x$(BUMP_HALF)_y0:$(BUMP_PITCH):$(BUMP_HALF):0 \
  $(BUMP_PITCH)_x0_y$(BUMP_HALF):$(BUMP_PITCH):0:$(BUMP_HALF) \
  $(BUMP_PITCH)_x$(BUMP_QUARTER)_y$(BUMP_QUARTER):$(BUMP_PITCH):$(BUMP_QUARTER):$(BUMP_QUARTER) \
  100:100:0:0 \
  150:150:0:0
RECORDED_MAPS := $(wordlist 2,$(words $(BUMP_MAPS)),$(foreach map,$(BUMP_MAPS),$(firstword $(subst :, ,$(map)))))
ECO_PERIOD_PS := 1180
IR_ARGS       := $(CLUSTER_DIR)/final/$(CLUSTER).def $(ENGINE_LEF)

ENGINE_ECO_POWER := $(HIER_DIR)/engine_$(ECO_PERIOD_PS)
ECO_POWER_VARS   := -D period_ps=$(ECO_PERIOD_PS) -D "workload=test=workload +period_ns=$(shell python3 -c 'print($(ECO_PERIOD_PS) / 1000)')"

# The recorded maps need the engine's own run for its power. The 847 MHz
# revision's drop is judged by its own sign-off runs (eco-ir-sum), and
# ir-eco only records the 820 MHz layouts at the power of 1.18 ns.
.PHONY: ir-records ir-eco ir-eco-report ir-report
ir-records:
	mkdir -p $(HIER_DIR)
	for map in $(RECORDED_MAPS); do \
	  $(SIGNOFF) run signoff/rxe_cluster.toml -D bump_map=$$map --only ir -j 1 --out $(HIER_DIR)/ir_$$map \
	    > $(HIER_DIR)/ir_$$map.log 2>&1 & \
	done; \
	wait
	for map in $(RECORDED_MAPS); do test -s $(HIER_DIR)/ir_$$map/report.json || exit 1; done

ir-eco:
	mkdir -p $(HIER_DIR)
	$(SIGNOFF) run signoff/rxe_engine.toml $(ECO_POWER_VARS) --only power,ir -j 2 --out $(ENGINE_ECO_POWER) \
	  > $(ENGINE_ECO_POWER).log 2>&1 || true
	scripts/ir_sum.py --power-file $(ENGINE_ECO_POWER) > $(ENGINE_ECO_POWER).toml
	$(SIGNOFF) run signoff/rxe_cluster.toml $(ECO_POWER_VARS) -D engine_power=$(ENGINE_ECO_POWER).toml \
	  --only ir -j 2 --out $(HIER_DIR)/ir_$(ECO_PERIOD_PS) > $(HIER_DIR)/ir_$(ECO_PERIOD_PS).log 2>&1 || true
	test -s $(HIER_DIR)/ir_$(ECO_PERIOD_PS)/report.json

ir-eco-report: ir-eco
	scripts/ir_sum.py --record $(ENGINE_ECO_POWER) $(HIER_DIR)/ir_$(ECO_PERIOD_PS) $(IR_ARGS)

ir-report:
	{ for map in $(RECORDED_MAPS); do \
	    echo "recorded, bump map $$map, 1.22 ns power:"; \
	    scripts/ir_sum.py --record $(ENGINE_SIGNOFF) $(HIER_DIR)/ir_$$map $(IR_ARGS) || exit 1; \
	  done; } | tee $(HIER_DIR)/ir_sum_recorded.txt
	scripts/ir_sum.py $(ENGINE_SIGNOFF) $(CLUSTER_SIGNOFF) $(IR_ARGS) | tee $(HIER_DIR)/ir_sum.txt

ir-sum:
	$(MAKE) --no-print-directory ir-records
	$(MAKE) --no-print-directory ir-report

# The bump files under signoff/bumps/ are generated from the cluster
# floorplan's M9 straps. cluster-bumps writes them again, and
# cluster-bumps-check fails when the committed ones no longer match.
bump_options = --pitch $(word 2,$(subst :, ,$(1))) --dx $(word 3,$(subst :, ,$(1))) --dy $(word 4,$(subst :, ,$(1)))
bump_name    = $(word 1,$(subst :, ,$(1)))

.PHONY: cluster-bumps cluster-bumps-check
cluster-bumps: $(CLUSTER_DIR)/floorplan/$(CLUSTER).odb
	rm -f signoff/bumps/rxe_cluster_*.toml
	$(foreach map,$(BUMP_MAPS),scripts/bump_sources.py $(CLUSTER_DIR)/floorplan/$(CLUSTER).def $(call bump_options,$(map)) \
	  > signoff/bumps/rxe_cluster_$(call bump_name,$(map)).toml;)

cluster-bumps-check: $(CLUSTER_DIR)/floorplan/$(CLUSTER).odb
	mkdir -p $(HIER_DIR)/bumps
	$(foreach map,$(BUMP_MAPS),scripts/bump_sources.py $(CLUSTER_DIR)/floorplan/$(CLUSTER).def $(call bump_options,$(map)) \
	  > $(HIER_DIR)/bumps/rxe_cluster_$(call bump_name,$(map)).toml;)
	diff -r $(HIER_DIR)/bumps signoff/bumps \
	  || { echo "FAIL bumps: signoff/bumps/ does not match the floorplan"; exit 1; }
	@echo "PASS bumps: the bump files match the floorplan"

# Each bad input must give FAIL and a non-zero exit
IR_CASES      := tests/cases/ir_sum
IR_CASE_VIEWS := $(IR_CASES)/cluster.def $(IR_CASES)/engine.lef

hier-selftest:
	mkdir -p $(HIER_DIR)/selftest
	! $(FLAT_ENV) FLAT_SDC="$(CLUSTER_SDC) tests/cases/flat_timing/hold_uncertainty.sdc" FLAT_OUT_DIR=$(HIER_DIR)/selftest/flat \
	  $(call pnr_script,$(HIER_THREADS)) scripts/flat_timing.tcl > $(HIER_DIR)/selftest/flat.log 2>&1
	grep -q '^FAIL flat_timing ' $(HIER_DIR)/selftest/flat.log
	! $(FLAT_ENV) FLAT_SDC="$(CLUSTER_SDC) tests/cases/clock_tree_check/late_engine_root.sdc" CLOCK_OUT_DIR=$(HIER_DIR)/selftest/clock \
	  $(call pnr_script,$(HIER_THREADS)) scripts/clock_tree_check.tcl > $(HIER_DIR)/selftest/clock.log 2>&1
	grep -q '^FAIL clock_tree ' $(HIER_DIR)/selftest/clock.log
	! scripts/slvt_share.py slvt_heavy=tests/cases/slvt_share/slvt_heavy.v
	! scripts/utilization.py --cluster-def tests/cases/utilization/moved_engine.def --lef $(ENGINE_LEF)
	! scripts/ir_sum.py $(IR_CASES)/engine_high $(IR_CASES)/cluster $(IR_CASE_VIEWS)
	! scripts/ir_sum.py $(IR_CASES)/engine_no_vss $(IR_CASES)/cluster $(IR_CASE_VIEWS)
	! scripts/ir_sum.py $(IR_CASES)/engine_good $(IR_CASES)/cluster_off_middle $(IR_CASE_VIEWS)
	! scripts/ir_sum.py --record $(IR_CASES)/engine_no_vss $(IR_CASES)/cluster $(IR_CASE_VIEWS)
	scripts/ir_sum.py $(IR_CASES)/engine_good $(IR_CASES)/cluster $(IR_CASE_VIEWS)
	@echo "selftest: every check of the hierarchy caught its bad input"

# ======================================================================
# Queue mutant proof
# ======================================================================

# Cluster mutant 23 of the sign-off draw, written as RTL, against the event
# queue. The proof must hold, and the self-test's copy, which drops a lane 3
# string when a string of a lower lane is picked, must fail it.
QUEUE_MUTANT_DIR   := $(BUILD)/queue_mutant
QUEUE_MUTANT_CASES := tests/cases/queue_mutant
QUEUE_MUTANT_RTL   := rtl/common/rxe_clock_gate.sv rtl/engine/rxe_event_queue.sv

# $(1) patch name
define queue_mutant_proof
rm -rf $(QUEUE_MUTANT_DIR)/$(1) && mkdir -p $(QUEUE_MUTANT_DIR)/$(1) \
  && cp rtl/engine/rxe_event_queue.sv $(QUEUE_MUTANT_DIR)/$(1)/queue_mutant.sv \
  && patch -s $(QUEUE_MUTANT_DIR)/$(1)/queue_mutant.sv $(QUEUE_MUTANT_CASES)/$(1).patch \
  && yosys -q -l $(QUEUE_MUTANT_DIR)/$(1)/proof.log \
       -p "read_verilog $(QUEUE_MUTANT_CASES)/icg_blackbox.v; \
           read_slang $(QUEUE_MUTANT_RTL) $(QUEUE_MUTANT_DIR)/$(1)/queue_mutant.sv --top rxe_event_queue --top rxe_event_queue_mutant; \
           script $(QUEUE_MUTANT_CASES)/proof.ys" > /dev/null 2>&1
endef

.PHONY: queue-mutant-proof queue-mutant-proof-selftest
queue-mutant-proof:
	$(call queue_mutant_proof,mutant) || { tail -5 $(QUEUE_MUTANT_DIR)/mutant/proof.log; echo "FAIL queue_mutant  not proved equal"; exit 1; }
	@grep "are proven and" $(QUEUE_MUTANT_DIR)/mutant/proof.log | tail -1
	@echo "PASS queue_mutant  cluster mutant 23 is equal to the event queue in every state"

queue-mutant-proof-selftest:
	! { $(call queue_mutant_proof,observable); }
	grep -q "Found [1-9][0-9]* unproven" $(QUEUE_MUTANT_DIR)/observable/proof.log
	@echo "selftest: dropped lane 3 string caught by the queue mutant proof"

# ======================================================================
# Sign-off of every level
# ======================================================================

# Rebuilds both levels to GDS, runs the sign-off command at each level and
# the project's own checks across the hierarchy, and prints where each
# verdict stands. A step runs even when one before it failed. Outside CI.
SIGNOFF_JOBS    ?= 8
SIGNOFF_VERDICT := $(BUILD)/signoff/verdicts.txt

# Steps of one group run side by side, and groups one after another. A
# group's steps need only what earlier groups built: the cluster's run
# needs the engine's own run, and flat timing both runs' parasitics.
# Within a group, at most one step may reach targets behind content
# stamps, since two makes that renew one stamp at once collide.
#
# The recorded drop maps run as a group of their own: five drop analyses
# of the cluster at once beside both cluster sign-offs ran out of memory
# on a 47 GB machine.
#
# The 847 MHz revision follows in the same groups: the engine's ECO and
# the cluster's on the ECO engine's views in the layout step, then a
# whole sign-off of each ECO level and the checks across both.
SIGNOFF_GROUPS := \
  layout:engine-gds,engine-views,cluster-final,cluster-gds,engine-eco,engine-eco-views,cluster-eco \
  bumps:cluster-bumps-check \
  engine-signoff:signoff-engine+engine-eco-signoff:signoff-engine-eco+scan-shift:scan-shift+reset-check:reset-check+setting-reset:setting-reset+clock-gate:clock-gate-check+dr-checks:dr26-check,dr27-check+retrigger:retrigger-check+reach-gap:reach-gap-check+queue-proof:queue-mutant-proof,queue-mutant-proof-selftest \
  cluster-signoff:signoff-cluster+cluster-eco-signoff:signoff-cluster-eco+slvt-share:slvt-check+utilization:utilization-check+eco-checks:engine-eco-equiv,engine-eco-frozen-check,cluster-eco-equiv,cluster-eco-frozen-check+eco-scan-shift:eco-scan-shift+eco-slvt-share:eco-slvt-check \
  ir-records:ir-records \
  ir-sum:ir-report+flat-timing:flat-timing+clock-tree:clock-tree-check+eco-ir-sum:eco-ir-sum+eco-flat-timing:eco-flat-timing+eco-clock-tree:eco-clock-tree-check+selftests:hier-selftest,scan-shift-selftest,reset-check-selftest,setting-reset-selftest,clock-gate-check-selftest,dr26-check-selftest,dr27-check-selftest,engine-eco-selftest,cluster-eco-selftest,reach-gap-check-selftest

.PHONY: signoff signoff-engine signoff-cluster
signoff:
	mkdir -p $(dir $(SIGNOFF_VERDICT)) && rm -f $(SIGNOFF_VERDICT)
	run_step() { \
	  name=$${1%%:*}; targets=$$(echo $${1#*:} | tr , ' '); start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$targets > $(BUILD)/signoff/$$name.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  detail=$$(grep -h "^SIGNOFF \|^\(PASS\|FAIL\) \|^SCAN SHIFT\|RESET CHECK\|^SETTING RESET\|^CLOCK GATE\|PROBE \(CLEAN\|FAULT\) \|^selftest:" $(BUILD)/signoff/$$name.log | tail -1 || true); \
	  printf "%-16s %-5s %5d s  %s\n" $$name $$verdict $$(( $$(date +%s) - start )) "$$detail" | tee -a $(SIGNOFF_VERDICT); \
	}; \
	for group in $(SIGNOFF_GROUPS); do \
	  for step in $$(echo $$group | tr + ' '); do run_step $$step & done; \
	  wait; \
	done
	@echo; cat $(SIGNOFF_VERDICT)
	@test $$(wc -l < $(SIGNOFF_VERDICT)) -eq $(words $(subst +, ,$(SIGNOFF_GROUPS))) \
	  || { echo "signoff: a step left no verdict"; exit 1; }
	@! grep -q " FAIL " $(SIGNOFF_VERDICT)

# A whole run of each level; items on the pending list leave it OPEN.
# The run renews the figures in runs/signoff.csv, to be committed.
SIGNOFF_RECORD ?= --record

signoff-engine:
	$(SIGNOFF) run signoff/rxe_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(ENGINE_SIGNOFF)

signoff-cluster:
	$(SIGNOFF) run signoff/rxe_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(CLUSTER_SIGNOFF)

include eco/rules.mk
include eco/cluster.mk
include flow/handoff.mk

# Router sign-off aim against sign-off on the final cluster
include tools/aim_terms.mk

# ======================================================================
# Sign-off of the 847 MHz revision
# ======================================================================

ENGINE_ECO_SIGNOFF    ?= $(BUILD)/signoff/rxe_engine_eco
CLUSTER_ECO_SIGNOFF   ?= $(BUILD)/signoff/rxe_cluster_eco
ENGINE_ECO_POWER_FILE := $(BUILD)/signoff/rxe_engine_eco_power.toml
ECO_HIER_DIR          := $(BUILD)/hier_eco

.PHONY: signoff-engine-eco signoff-cluster-eco
# A netlist start of the frozen check holds only while the ECO layout is the
# frozen one, so the run stops first when it is not
signoff-engine-eco:
	python3 scripts/eco_frozen_check.py $(ENGINE_FINAL)/$(ENGINE).def $(ECO_FINAL)/$(ENGINE).def $(ECO_MACRO_LEFS) --config $(ECO_CONFIG)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(ENGINE_ECO_SIGNOFF)

# The cluster's drop takes each engine's power from the ECO engine's own
# whole run at 1.18 ns
signoff-cluster-eco:
	scripts/ir_sum.py --power-file $(ENGINE_ECO_SIGNOFF) > $(ENGINE_ECO_POWER_FILE)
	$(SIGNOFF) run $(CLUSTER_ECO_CONFIG) -D engine_power=$(ENGINE_ECO_POWER_FILE) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	  --out $(CLUSTER_ECO_SIGNOFF)

# The checks across the hierarchy, on the ECO layouts at 1.18 ns and on
# the parasitics of their sign-off runs. The reset check and the setting
# test run on the RTL, which the ECO does not change.
ECO_HIER_VARS := HIER_DIR=$(ECO_HIER_DIR) FLAT_PERIOD_PS=$(ECO_PERIOD_PS) \
  FLAT_TOP_NETLIST=$(CLUSTER_ECO_FINAL)/$(CLUSTER).v FLAT_ENGINE_NETLIST=$(ECO_FINAL)/$(ENGINE).v \
  CLUSTER_SIGNOFF=$(CLUSTER_ECO_SIGNOFF) ENGINE_SIGNOFF=$(ENGINE_ECO_SIGNOFF)

.PHONY: eco-flat-timing eco-clock-tree-check eco-slvt-check eco-ir-sum eco-scan-shift
eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(ECO_HIER_VARS)

eco-clock-tree-check:
	$(MAKE) --no-print-directory clock-tree-check $(ECO_HIER_VARS)

eco-slvt-check:
	scripts/slvt_share.py engine=$(ECO_FINAL)/$(ENGINE).v top=$(CLUSTER_ECO_FINAL)/$(CLUSTER).v

eco-ir-sum:
	mkdir -p $(ECO_HIER_DIR)
	scripts/ir_sum.py $(ENGINE_ECO_SIGNOFF) $(CLUSTER_ECO_SIGNOFF) $(CLUSTER_ECO_FINAL)/$(CLUSTER).def $(ECO_ENGINE_LEF) \
	  | tee $(ECO_HIER_DIR)/ir_sum.txt; test $${PIPESTATUS[0]} -eq 0

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(BUILD)/scan_shift_eco SCAN_ENGINE=$(ECO_LAST) SCAN_CLUSTER=$(CLUSTER_ECO_LAST)
