# ======================================================================
# handoff.mk
# Views and files of each revision for chip integration
# ======================================================================

REV ?= 820

# ----------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------

# The 820 MHz revision is the frozen engine inside the cluster flow. The
# 847 MHz one is the engine after its timing ECO, inside a cluster from
# an ECO stage of its own. The 820 MHz cluster never stands in for it.
#
# The engine's Liberty views are timed on the sign-off parasitics that
# the hand-off carries (HANDOFF_VIEW_RUNS). On their own extraction they
# differed from flat timing by up to 13 ps at payload_ready. The cluster's
# build read such views, so only the engine abstract must equal the one
# the cluster was built around (handoff-engine-match).
ifeq ($(REV),847)
HANDOFF_PERIOD_PS     := $(ECO_PERIOD_PS)
HANDOFF_ENGINE_FINAL  ?= $(ECO_FINAL)
HANDOFF_CLUSTER_FINAL ?= $(BUILD)/eco/$(CLUSTER)/final
HANDOFF_ENGINE_RUNS   ?= $(sort $(wildcard $(ECO_DIR)/*/signoff))
HANDOFF_CLUSTER_RUNS  ?= $(sort $(wildcard $(BUILD)/eco/$(CLUSTER)/*/signoff))
HANDOFF_ECO_FILES     := $(sort $(wildcard eco/*.tcl eco/*.mk))
HANDOFF_ECO_TABLES    := $(ECO_TABLE) $(CLUSTER_ECO_TABLE)
HANDOFF_MISSING_HINT  := The cluster of this revision comes from its own ECO stage in $(HANDOFF_CLUSTER_FINAL), and the 820 MHz cluster is not used in its place.
HANDOFF_VIEW_RUNS     := $(HANDOFF_ENGINE_RUNS)
else
HANDOFF_PERIOD_PS     := 1220
HANDOFF_ENGINE_FINAL  ?= $(ENGINE_FINAL)
HANDOFF_CLUSTER_FINAL ?= $(CLUSTER_FINAL)
HANDOFF_ENGINE_RUNS   ?= $(ENGINE_SIGNOFF)
HANDOFF_CLUSTER_RUNS  ?= $(CLUSTER_SIGNOFF)
HANDOFF_ECO_FILES     :=
HANDOFF_ECO_TABLES    :=
HANDOFF_MISSING_HINT  :=
HANDOFF_VIEW_RUNS     := $(HANDOFF_ENGINE_RUNS)
endif

HANDOFF_DIR        := $(BUILD)/handoff/$(REV)
HANDOFF_WORK       := $(BUILD)/handoff/work/$(REV)
HANDOFF_THREADS    := 3
HANDOFF_ENGINE_DB  := $(HANDOFF_ENGINE_FINAL)/$(ENGINE).odb
HANDOFF_CLUSTER_DB := $(HANDOFF_CLUSTER_FINAL)/$(CLUSTER).odb
HANDOFF_INPUTS     := $(addprefix $(HANDOFF_ENGINE_FINAL)/$(ENGINE),.odb .def .v) \
                      $(addprefix $(HANDOFF_CLUSTER_FINAL)/$(CLUSTER),.odb .def .v .gds) \
                      $(addprefix $(HANDOFF_CLUSTER_FINAL)/,inputs.sha256 stream.sha256) \
                      $(ENGINE_SDC) $(CLUSTER_SDC) $(HANDOFF_ECO_FILES) $(HANDOFF_ECO_TABLES)

# Views of each level, a prefix to which _ss.lib and the like are added
HANDOFF_ENGINE_VIEW  := $(HANDOFF_WORK)/$(ENGINE)/$(ENGINE)
HANDOFF_CLUSTER_VIEW := $(HANDOFF_WORK)/$(CLUSTER)/$(CLUSTER)

HANDOFF_ENV = FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(HANDOFF_THREADS) FLOW_COMMON_DIR=flow/common \
              FLOW_BACKEND_HOOKS=$(BACKEND_HOOKS) PERIOD_PS=$(HANDOFF_PERIOD_PS)

# 1 where a netlist holds SLVT cells, which only an ECO brings in
handoff_slvt = $(if $(shell grep -l -m1 '_ASAP7_75t_SL ' $(1)),1,0)

# What made a stage folder's outputs
handoff_stage = $(if $(filter $(BUILD)/eco/%,$(1)),stage $(notdir $(1)) of the timing ECO,stage $(notdir $(1)) of the layout flow)

# Corner names as the file names have them
handoff_lower = $(shell echo $(1) | tr A-Z a-z)

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Every input must be there, and the cluster GDS must hold the engine
# that is handed off
.PHONY: handoff-inputs
handoff-inputs:
	@case "$(REV)" in 820|847) ;; *) echo "handoff: REV is '$(REV)', not 820 or 847"; exit 1;; esac
	python3 flow/handoff/handoff.py inputs --rev $(REV) --engine-def $(HANDOFF_ENGINE_FINAL)/$(ENGINE).def \
	  --cluster-def $(HANDOFF_CLUSTER_FINAL)/$(CLUSTER).def --hint "$(HANDOFF_MISSING_HINT)" $(HANDOFF_INPUTS)

# ----------------------------------------------------------------------
# Views template
# ----------------------------------------------------------------------

# Each corner in a session of its own, from the SDC without port drivers,
# with the parasitics of each corner written beside the views, or read
# from a sign-off run.
# $(1) level, $(2) final stage folder, $(3) SDC, $(4) block view
# prefixes, $(5) further prerequisites, $(6) allowed warnings, $(7) 1
# where the sessions' Liberty views are handed off, $(8) sign-off runs
# whose parasitics the sessions read
define handoff_views
$(HANDOFF_WORK)/$(1)/views.sha256: FORCE handoff-inputs $(5)
	$$(call content_stamp,$$@,flow/handoff/block_views.tcl flow/common/views.tcl $(FLOW_COMMON) $(BACKEND_HOOKS) \
	  $(2)/$(1).odb $(2)/$(1).v $(3) $(SDC_DIR)/sdc.tcl $(foreach view,$(4),$(view)_ss.lib $(view)_tt.lib $(view)_ff.lib) \
	  $(if $(8),flow/handoff/handoff.py $(wildcard $(addsuffix /report.json,$(8)) $(addsuffix /parasitics/*.spef,$(8)))),$(PNR_VERSION) $(HANDOFF_THREADS) $(HANDOFF_PERIOD_PS) $(VIEW_CORNERS) $(6) $(7))

$(HANDOFF_WORK)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1)/views.sha256
	rm -f $$(@D)/*.lef $$(@D)/*.lib $$(@D)/*.spef
	for corner in $(VIEW_CORNERS); do \
	  spef=$(if $(8),$$$$(python3 flow/handoff/handoff.py parasitics --signoff-only --level $(1) --corner $$$$corner \
	    --def $(2)/$(1).def --session $$(@D) $(8))) || { echo "$(1) views at $$$$corner have no parasitics"; exit 1; }; \
	  $(HANDOFF_ENV) FLOW_DESIGN=$(1) FLOW_OUT_DIR=$$(@D) FLOW_IN_DB=$(2)/$(1).odb FLOW_SDC=$(3) FLOW_CORNER=$$$$corner \
	  PORT_DRIVERS=0 FLOW_WRITE_SPEF=1 FLOW_VIEW_SPEF=$$$$spef FLOW_SLVT=$$(call handoff_slvt,$(2)/$(1).v) FLOW_BLOCK_VIEWS="$(4)" \
	    $$(call pnr_views_run,$$(@D)/views_$$$$corner.run.json,$(6)) flow/handoff/block_views.tcl \
	    > $$(@D)/views_$$$$corner.log 2>&1 \
	    || { tail -25 $$(@D)/views_$$$$corner.log; echo "$(1) views at $$$$corner failed"; exit 1; }; \
	done
	$(if $(filter 1,$(7)),,rm -f $$(@D)/*.lib)
	@grep -h "^views:" $$(@D)/views_*.log
endef

$(eval $(call handoff_views,$(ENGINE),$(HANDOFF_ENGINE_FINAL),$(ENGINE_SDC),,,,1,$(HANDOFF_VIEW_RUNS)))
$(eval $(call handoff_views,$(CLUSTER),$(HANDOFF_CLUSTER_FINAL),$(CLUSTER_SDC),$(HANDOFF_ENGINE_VIEW),handoff-engine-match,$(VIEW_EXCEPTIONS_ALLOW),0))

# The cluster must have been built around exactly the engine abstract
# that is handed off, as its final and stream stamps record it
.PHONY: handoff-engine-match
handoff-engine-match: $(HANDOFF_ENGINE_VIEW).lef
	python3 flow/handoff/handoff.py abstract --views $(dir $(HANDOFF_ENGINE_VIEW)) \
	  $(HANDOFF_CLUSTER_FINAL)/inputs.sha256 $(HANDOFF_CLUSTER_FINAL)/stream.sha256

# ----------------------------------------------------------------------
# Cluster timing model
# ----------------------------------------------------------------------

# The cluster's Liberty is written from flat timing of both netlists with
# the parasitics that the hand-off carries, one corner a session. The
# views sessions' own Liberty rests on the engine's view and on their own
# extraction, and both put it off flat timing at the ingress pins, so it
# is removed once their abstract and parasitics are written.
HANDOFF_FLAT          := $(HANDOFF_WORK)/$(CLUSTER)/flat
HANDOFF_FLAT_NETLISTS := $(HANDOFF_ENGINE_FINAL)/$(ENGINE).v $(HANDOFF_CLUSTER_FINAL)/$(CLUSTER).v
HANDOFF_ENGINE_LIB    := $(HANDOFF_ENGINE_VIEW)
HANDOFF_CLUSTER_LIB   := $(HANDOFF_FLAT)/$(CLUSTER)

# The SPEF that the hand-off will carry, $(1) ENGINE or CLUSTER, $(2) corner
handoff_spef = python3 flow/handoff/handoff.py parasitics --level $($(1)) --corner $(2) \
  --def $(HANDOFF_$(1)_FINAL)/$($(1)).def --session $(dir $(HANDOFF_$(1)_VIEW)) $(HANDOFF_$(1)_RUNS)

# Every file from which the SPEF may be taken
handoff_spef_candidates = $(wildcard $(dir $(HANDOFF_ENGINE_VIEW))*.spef $(dir $(HANDOFF_CLUSTER_VIEW))*.spef \
  $(addsuffix /report.json,$(HANDOFF_ENGINE_RUNS) $(HANDOFF_CLUSTER_RUNS)) \
  $(addsuffix /parasitics/*.spef,$(HANDOFF_ENGINE_RUNS) $(HANDOFF_CLUSTER_RUNS)))

$(HANDOFF_FLAT)/inputs.sha256: FORCE handoff-inputs $(HANDOFF_ENGINE_VIEW).lef $(HANDOFF_CLUSTER_VIEW).lef
	$(call content_stamp,$@,flow/handoff/flat_model.tcl flow/handoff/handoff.py $(FLOW_COMMON) $(HANDOFF_FLAT_NETLISTS) \
	  $(CLUSTER_SDC) $(SDC_DIR)/sdc.tcl $(HANDOFF_CLUSTER_VIEW).lef $(handoff_spef_candidates),$(PNR_VERSION) $(HANDOFF_THREADS) $(HANDOFF_PERIOD_PS) $(VIEW_CORNERS) $(FLAT_MODEL_ALLOW))

$(HANDOFF_CLUSTER_LIB)_ss.lib: $(HANDOFF_FLAT)/inputs.sha256
	rm -f $(@D)/*.lib
	for corner in $(VIEW_CORNERS); do \
	  engine_spef=$$($(call handoff_spef,ENGINE,$$corner)) && cluster_spef=$$($(call handoff_spef,CLUSTER,$$corner)) \
	    || { echo "$(CLUSTER) flat model at $$corner has no parasitics"; exit 1; }; \
	  $(HANDOFF_ENV) FLOW_DESIGN=$(CLUSTER) FLOW_OUT_DIR=$(@D) FLOW_CORNER=$$corner FLOW_SDC=$(CLUSTER_SDC) \
	  FLOW_NETLIST=$(HANDOFF_CLUSTER_FINAL)/$(CLUSTER).v FLOW_SPEF=$$cluster_spef FLOW_LEF=$(HANDOFF_CLUSTER_VIEW).lef \
	  FLOW_BLOCKS="$(ENGINE) $(HANDOFF_ENGINE_FINAL)/$(ENGINE).v $$engine_spef" FLOW_SLVT=$(call handoff_slvt,$(HANDOFF_FLAT_NETLISTS)) \
	    $(call pnr_views_run,$(@D)/model_$$corner.run.json,$(FLAT_MODEL_ALLOW)) flow/handoff/flat_model.tcl \
	    > $(@D)/model_$$corner.log 2>&1 \
	    || { tail -25 $(@D)/model_$$corner.log; echo "$(CLUSTER) flat model at $$corner failed"; exit 1; }; \
	done
	@grep -h "^flat model:" $(@D)/model_*.log

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Written by a timing session of the routed level for each mode, the
# func mode at the revision's period
HANDOFF_SDC   := $(HANDOFF_WORK)/sdc
HANDOFF_MODES := func shift

$(HANDOFF_SDC)/inputs.sha256: FORCE handoff-inputs $(HANDOFF_ENGINE_VIEW).lef
	$(call content_stamp,$@,flow/handoff/write_sdc.tcl $(FLOW_COMMON) $(BACKEND_HOOKS) $(HANDOFF_ENGINE_DB) \
	  $(HANDOFF_CLUSTER_DB) $(ENGINE_SDC) $(CLUSTER_SDC) $(SDC_DIR)/sdc.tcl $(HANDOFF_ENGINE_VIEW)_ss.lib,$(PNR_VERSION) $(HANDOFF_THREADS) $(HANDOFF_PERIOD_PS) $(HANDOFF_MODES))

$(HANDOFF_SDC)/$(CLUSTER)_shift.sdc: $(HANDOFF_SDC)/inputs.sha256
	rm -f $(@D)/*.sdc
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_ENV) FLOW_DESIGN=$(ENGINE) FLOW_OUT_DIR=$(@D) FLOW_IN_DB=$(HANDOFF_ENGINE_DB) FLOW_SDC=$(ENGINE_SDC) \
	  FLOW_SLVT=$(call handoff_slvt,$(HANDOFF_ENGINE_FINAL)/$(ENGINE).v) FLOW_BLOCK_VIEWS= SIGNOFF_MODE=$$mode \
	    $(call pnr_run,$(@D)/$(ENGINE)_$$mode.run.json) flow/handoff/write_sdc.tcl > $(@D)/$(ENGINE)_$$mode.log 2>&1 \
	    || { tail -25 $(@D)/$(ENGINE)_$$mode.log; echo "$(ENGINE) $$mode SDC failed"; exit 1; }; \
	  $(HANDOFF_ENV) FLOW_DESIGN=$(CLUSTER) FLOW_OUT_DIR=$(@D) FLOW_IN_DB=$(HANDOFF_CLUSTER_DB) FLOW_SDC=$(CLUSTER_SDC) \
	  FLOW_SLVT=$(call handoff_slvt,$(HANDOFF_CLUSTER_FINAL)/$(CLUSTER).v) FLOW_BLOCK_VIEWS=$(HANDOFF_ENGINE_VIEW) SIGNOFF_MODE=$$mode \
	    $(call pnr_run,$(@D)/$(CLUSTER)_$$mode.run.json) flow/handoff/write_sdc.tcl > $(@D)/$(CLUSTER)_$$mode.log 2>&1 \
	    || { tail -25 $(@D)/$(CLUSTER)_$$mode.log; echo "$(CLUSTER) $$mode SDC failed"; exit 1; }; \
	done
	@ls $(@D)/*.sdc

# ----------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------

# One line of the plan: target, source and what made it. Parasitics come
# from a sign-off run whose report names the level's DEF, else from the
# views sessions.
handoff_file       = printf 'file\t%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)';
handoff_views_made = views session $(1) on $(3), log $(dir $(2))views_$(1).log

# What made each level's Liberty at corner $(1)
handoff_ENGINE_lib_made  = $(call handoff_views_made,$(1),$(HANDOFF_ENGINE_VIEW),$(HANDOFF_ENGINE_DB))
handoff_CLUSTER_lib_made = flat timing session $(1) on both netlists and the parasitics handed off, log $(HANDOFF_FLAT)/model_$(1).log

HANDOFF_PLAN := $(HANDOFF_WORK)/plan.tsv

.PHONY: handoff
handoff: handoff-inputs $(HANDOFF_ENGINE_VIEW).lef $(HANDOFF_CLUSTER_VIEW).lef $(HANDOFF_CLUSTER_LIB)_ss.lib $(HANDOFF_SDC)/$(CLUSTER)_shift.sdc
	{ $(call handoff_file,gds/$(CLUSTER).gds,$(HANDOFF_CLUSTER_FINAL)/$(CLUSTER).gds,$(call handoff_stage,$(HANDOFF_CLUSTER_FINAL)) with the engine GDS merged) \
	  $(foreach level,ENGINE CLUSTER, \
	    $(call handoff_file,lef/$($(level)).lef,$(HANDOFF_$(level)_VIEW).lef,$(call handoff_views_made,SS,$(HANDOFF_$(level)_VIEW),$(HANDOFF_$(level)_DB))) \
	    $(foreach corner,$(VIEW_CORNERS),$(call handoff_file,lib/$($(level))_$(call handoff_lower,$(corner)).lib,$(HANDOFF_$(level)_LIB)_$(call handoff_lower,$(corner)).lib,$(call handoff_$(level)_lib_made,$(corner)))) \
	    $(call handoff_file,verilog/$($(level)).v,$(HANDOFF_$(level)_FINAL)/$($(level)).v,$(call handoff_stage,$(HANDOFF_$(level)_FINAL))) \
	    printf 'spef\t%s\t%s\t%s\t%s\n' '$($(level))' '$(HANDOFF_$(level)_FINAL)/$($(level)).def' '$(dir $(HANDOFF_$(level)_VIEW))' '$(HANDOFF_$(level)_RUNS)'; \
	    $(foreach mode,$(HANDOFF_MODES),$(call handoff_file,sdc/$($(level))_$(mode).sdc,$(HANDOFF_SDC)/$($(level))_$(mode).sdc,timing session of mode $(mode)$(if $(filter func,$(mode)), at PERIOD_PS $(HANDOFF_PERIOD_PS)) on $(HANDOFF_$(level)_DB) by write_sdc (log $(HANDOFF_SDC)/$($(level))_$(mode).log)))) \
	  $(foreach file,$(HANDOFF_ECO_FILES),$(call handoff_file,eco/$(notdir $(file)),$(file),timing ECO of both levels)) \
	  $(foreach file,$(HANDOFF_ECO_TABLES),$(call handoff_file,eco/$(notdir $(patsubst %/,%,$(dir $(file))))_rounds.txt,$(file),round table of the timing ECO)) \
	} > $(HANDOFF_PLAN)
	python3 flow/handoff/handoff.py assemble --rev $(REV) --plan $(HANDOFF_PLAN) --sources $(HANDOFF_WORK)/sources.tsv --out $(HANDOFF_DIR)

# ----------------------------------------------------------------------
# View against flat timing
# ----------------------------------------------------------------------

# Slack at ports of each level from flat timing on the handed-off
# netlists and parasitics and from the level's view with the same SDC.
# They must agree within the limit. The cluster is checked at two
# ingress and two verdict ports, setup at SS and hold at SS and FF. The
# engine is checked at one port of each interface group, setup and hold
# at both corners.
HANDOFF_CHECK_LIMIT   := 5
HANDOFF_CHECK_CORNERS := SS FF
HANDOFF_CHECK_THREADS := 2

HANDOFF_CLUSTER_CHECK       := $(HANDOFF_WORK)/check
HANDOFF_CLUSTER_CHECK_PORTS := ingress0_valid ingress2_data[13] verdict0_valid verdict3_action[7]
HANDOFF_CLUSTER_CHECK_SS    := setup hold
HANDOFF_CLUSTER_CHECK_FF    := hold
HANDOFF_CLUSTER_CHECK_FILE  := view_check.txt

HANDOFF_ENGINE_CHECK        := $(HANDOFF_WORK)/check_$(ENGINE)
HANDOFF_ENGINE_CHECK_PORTS  := payload_valid payload_ready table_valid verdict_valid hit_valid alert_valid rst_core_n
HANDOFF_ENGINE_CHECK_SS     := setup hold
HANDOFF_ENGINE_CHECK_FF     := setup hold
HANDOFF_ENGINE_CHECK_FILE   := view_check_engine.txt

HANDOFF_ENGINE_SDC  := $(ENGINE_SDC)
HANDOFF_CLUSTER_SDC := $(CLUSTER_SDC)

# $(1) level, ENGINE or CLUSTER, $(2) side, $(3) corner, $(4) output
# folder, $(5) view of the level
define handoff_port_session
PORT_PLATFORM_DIR=$(PLATFORM_DIR) PORT_THREADS=$(HANDOFF_CHECK_THREADS) PERIOD_PS=$(HANDOFF_PERIOD_PS) \
  PORT_DESIGN=$($(1)) PORT_SDC=$(HANDOFF_$(1)_SDC) PORT_NAMES="$(HANDOFF_$(1)_CHECK_PORTS)" PORT_CHECKS="$(HANDOFF_$(1)_CHECK_$(3))" \
  PORT_SIDE=$(2) PORT_CORNER=$(3) PORT_OUT=$(4)/$(2)_$(3).tsv PORT_VIEW=$(5) \
  PORT_TOP_NETLIST=$(HANDOFF_DIR)/verilog/$($(1)).v PORT_TOP_SPEF=$(HANDOFF_DIR)/spef/$($(1))_$(call handoff_lower,$(3)).spef \
  PORT_ENGINE_NETLIST=$(HANDOFF_DIR)/verilog/$(ENGINE).v PORT_ENGINE_SPEF=$(HANDOFF_DIR)/spef/$(ENGINE)_$(call handoff_lower,$(3)).spef \
  $(call pnr_script,$(HANDOFF_CHECK_THREADS)) flow/handoff/port_slack.tcl > $(4)/$(2)_$(3).log 2>&1 \
  || { tail -12 $(4)/$(2)_$(3).log; echo "handoff: $($(1)) $(2) session at $(3) failed"; exit 1; }
endef

# $(1) level, $(2) session folder, $(3) comparison file
handoff_compare = python3 flow/handoff/handoff.py compare --rev $(REV) --level $($(1)) --period $(HANDOFF_PERIOD_PS) \
  --limit $(HANDOFF_CHECK_LIMIT) --flat $(2)/flat_*.tsv --view $(2)/view_*.tsv --out $(3)

.PHONY: handoff-check handoff-check-selftest
handoff-check: handoff
	rm -rf $(HANDOFF_CLUSTER_CHECK) $(HANDOFF_ENGINE_CHECK) && mkdir -p $(HANDOFF_CLUSTER_CHECK) $(HANDOFF_ENGINE_CHECK)
	$(foreach level,CLUSTER ENGINE,$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
	  $(call handoff_port_session,$(level),flat,$(corner),$(HANDOFF_$(level)_CHECK),); \
	  $(call handoff_port_session,$(level),view,$(corner),$(HANDOFF_$(level)_CHECK),$(HANDOFF_DIR)/lib/$($(level))_$(call handoff_lower,$(corner)).lib);))
	status=0; \
	$(call handoff_compare,CLUSTER,$(HANDOFF_CLUSTER_CHECK),$(HANDOFF_DIR)/$(HANDOFF_CLUSTER_CHECK_FILE)) || status=1; \
	$(call handoff_compare,ENGINE,$(HANDOFF_ENGINE_CHECK),$(HANDOFF_DIR)/$(HANDOFF_ENGINE_CHECK_FILE)) || status=1; \
	python3 flow/handoff/handoff.py manifest --rev $(REV) --sources $(HANDOFF_WORK)/sources.tsv --out $(HANDOFF_DIR) \
	  --add $(HANDOFF_CLUSTER_CHECK_FILE) $(HANDOFF_CLUSTER_CHECK) "handoff-check, flat and view sessions" \
	  --add $(HANDOFF_ENGINE_CHECK_FILE) $(HANDOFF_ENGINE_CHECK) "handoff-check, flat and view sessions of the engine alone" \
	  || status=1; \
	exit $$status

# Views written from an SDC with a raised late derate must fail the
# comparison, the cluster's from flat timing and the engine's from its
# routed database and the parasitics handed off
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
HANDOFF_BAD_SDC  := tests/cases/handoff/late_derate.sdc

handoff-check-selftest: handoff
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/view $(HANDOFF_SELFTEST)/$(ENGINE)/view
	cat $(CLUSTER_SDC) $(HANDOFF_BAD_SDC) > $(HANDOFF_SELFTEST)/shifted.sdc
	$(HANDOFF_ENV) FLOW_DESIGN=$(CLUSTER) FLOW_OUT_DIR=$(HANDOFF_SELFTEST)/view FLOW_CORNER=SS FLOW_SDC=$(HANDOFF_SELFTEST)/shifted.sdc \
	FLOW_NETLIST=$(HANDOFF_CLUSTER_FINAL)/$(CLUSTER).v FLOW_SPEF=$(HANDOFF_DIR)/spef/$(CLUSTER)_ss.spef FLOW_LEF=$(HANDOFF_CLUSTER_VIEW).lef \
	FLOW_BLOCKS="$(ENGINE) $(HANDOFF_ENGINE_FINAL)/$(ENGINE).v $(HANDOFF_DIR)/spef/$(ENGINE)_ss.spef" FLOW_SLVT=$(call handoff_slvt,$(HANDOFF_FLAT_NETLISTS)) \
	  $(call pnr_views_run,$(HANDOFF_SELFTEST)/view/model_SS.run.json,$(FLAT_MODEL_ALLOW)) flow/handoff/flat_model.tcl \
	  > $(HANDOFF_SELFTEST)/view/model_SS.log 2>&1 || { tail -25 $(HANDOFF_SELFTEST)/view/model_SS.log; exit 1; }
	$(call handoff_port_session,CLUSTER,flat,SS,$(HANDOFF_SELFTEST),)
	$(call handoff_port_session,CLUSTER,view,SS,$(HANDOFF_SELFTEST),$(HANDOFF_SELFTEST)/view/$(CLUSTER)_ss.lib)
	if $(call handoff_compare,CLUSTER,$(HANDOFF_SELFTEST),$(HANDOFF_SELFTEST)/view_check.txt) > $(HANDOFF_SELFTEST)/compare.log; then \
	  echo "selftest: view from the shifted SDC passed handoff-check"; exit 1; fi
	grep -q "^FAIL view_check " $(HANDOFF_SELFTEST)/view_check.txt
	@grep " FAIL$$" $(HANDOFF_SELFTEST)/view_check.txt
	@echo "selftest: view from the shifted SDC caught"
	cat $(ENGINE_SDC) $(HANDOFF_BAD_SDC) > $(HANDOFF_SELFTEST)/$(ENGINE)/shifted.sdc
	$(HANDOFF_ENV) FLOW_DESIGN=$(ENGINE) FLOW_OUT_DIR=$(HANDOFF_SELFTEST)/$(ENGINE)/view FLOW_IN_DB=$(HANDOFF_ENGINE_DB) \
	FLOW_SDC=$(HANDOFF_SELFTEST)/$(ENGINE)/shifted.sdc FLOW_CORNER=SS PORT_DRIVERS=0 FLOW_WRITE_SPEF=0 FLOW_VIEW_SPEF=$(HANDOFF_DIR)/spef/$(ENGINE)_ss.spef \
	FLOW_SLVT=$(call handoff_slvt,$(HANDOFF_ENGINE_FINAL)/$(ENGINE).v) FLOW_BLOCK_VIEWS= \
	  $(call pnr_views_run,$(HANDOFF_SELFTEST)/$(ENGINE)/view/views_SS.run.json,) flow/handoff/block_views.tcl \
	  > $(HANDOFF_SELFTEST)/$(ENGINE)/view/views_SS.log 2>&1 || { tail -25 $(HANDOFF_SELFTEST)/$(ENGINE)/view/views_SS.log; exit 1; }
	$(call handoff_port_session,ENGINE,flat,SS,$(HANDOFF_SELFTEST)/$(ENGINE),)
	$(call handoff_port_session,ENGINE,view,SS,$(HANDOFF_SELFTEST)/$(ENGINE),$(HANDOFF_SELFTEST)/$(ENGINE)/view/$(ENGINE)_ss.lib)
	if $(call handoff_compare,ENGINE,$(HANDOFF_SELFTEST)/$(ENGINE),$(HANDOFF_SELFTEST)/$(HANDOFF_ENGINE_CHECK_FILE)) \
	    > $(HANDOFF_SELFTEST)/$(ENGINE)/compare.log; then \
	  echo "selftest: engine view from the shifted SDC passed handoff-check"; exit 1; fi
	grep -q "^FAIL $(basename $(HANDOFF_ENGINE_CHECK_FILE)) " $(HANDOFF_SELFTEST)/$(HANDOFF_ENGINE_CHECK_FILE)
	@grep " FAIL$$" $(HANDOFF_SELFTEST)/$(HANDOFF_ENGINE_CHECK_FILE)
	@echo "selftest: engine view from the shifted SDC caught"
