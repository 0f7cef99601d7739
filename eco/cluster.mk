# ======================================================================
# cluster.mk
# Timing ECO of the cluster at 847 MHz
# ======================================================================

# The cluster follows the engine. Its rounds start from the frozen
# 820 MHz cluster and time the engines by the views of the ECO engine.
# Settings not named here are those of the engine's ECO.
CLUSTER_ECO_DIR        := $(BUILD)/eco/$(CLUSTER)
CLUSTER_ECO_ROUNDS     ?= 1
CLUSTER_ECO_ROUND_LIST := $(shell seq 1 $(CLUSTER_ECO_ROUNDS))
CLUSTER_ECO_LAST       := $(CLUSTER_ECO_DIR)/round$(lastword $(CLUSTER_ECO_ROUND_LIST))
CLUSTER_ECO_FINAL      := $(CLUSTER_ECO_DIR)/final
CLUSTER_ECO_FROZEN_NET := $(CLUSTER_ECO_DIR)/frozen/$(CLUSTER)_logic.v
CLUSTER_ECO_CONFIG     ?= signoff/rxe_cluster_eco.toml
CLUSTER_ECO_THREADS    := 4

# A round aims 10 ps above the crosstalk-aware estimate of the router for
# setup. The repair reaches its aim on the estimate before routing, and
# the incremental route then took 1.3 ps off the worst paths (the hit
# counters' carry into their memories, and ingress0_ready), which left
# the estimate at -0.8 ps with no margin. Sign-off reads setup over
# 100 ps better than that estimate at 1.18 ns.
CLUSTER_ECO_SETUP_MARGIN_PS ?= 10
CLUSTER_ECO_HOLD_MARGIN_PS  ?= 0
CLUSTER_ECO_SETTINGS        := $(ECO_PERIOD_PS) $(ECO_CHANGE_PCT) $(ECO_SLVT_PCT) \
                               $(CLUSTER_ECO_SETUP_MARGIN_PS) $(CLUSTER_ECO_HOLD_MARGIN_PS)

# ----------------------------------------------------------------------
# Views of the ECO engine
# ----------------------------------------------------------------------

# As the engine's own views, each corner in a session of its own from the
# SDC without port drivers, here at the ECO's period. The session reads
# the SLVT views where the engine's netlist holds SLVT cells, which the
# plain view script does not.
ECO_ENGINE_VIEWS := $(ECO_DIR)/views
ECO_ENGINE_VIEW  := $(ECO_ENGINE_VIEWS)/$(ENGINE)
ECO_ENGINE_LEF   := $(ECO_ENGINE_VIEW).lef
ECO_ENGINE_LIBS  := $(addprefix $(ECO_ENGINE_VIEW)_,ss.lib tt.lib ff.lib)

$(ECO_ENGINE_VIEWS)/inputs.sha256: FORCE $(ECO_FINAL)/$(ENGINE).odb
	$(call content_stamp,$@,flow/handoff/block_views.tcl flow/common/views.tcl $(FLOW_COMMON) $(BACKEND_HOOKS) \
	  $(addprefix $(ECO_FINAL)/$(ENGINE),.odb .v) $(ENGINE_SDC) $(SDC_DIR)/sdc.tcl,$(PNR_VERSION) $(CLUSTER_ECO_THREADS) $(VIEW_CORNERS) $(ECO_PERIOD_PS))

$(ECO_ENGINE_LEF): $(ECO_ENGINE_VIEWS)/inputs.sha256
	rm -f $(@D)/*.lef $(@D)/*.lib
	slvt=$$(grep -q '_ASAP7_75t_SL ' $(ECO_FINAL)/$(ENGINE).v && echo 1 || echo 0); \
	for corner in $(VIEW_CORNERS); do \
	  FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=$(ENGINE) FLOW_THREADS=$(CLUSTER_ECO_THREADS) \
	  FLOW_COMMON_DIR=flow/common FLOW_OUT_DIR=$(@D) FLOW_IN_DB=$(ECO_FINAL)/$(ENGINE).odb FLOW_BACKEND_HOOKS=$(BACKEND_HOOKS) \
	  FLOW_SDC=$(ENGINE_SDC) FLOW_CORNER=$$corner PORT_DRIVERS=0 PERIOD_PS=$(ECO_PERIOD_PS) \
	  FLOW_SLVT=$$slvt FLOW_BLOCK_VIEWS= FLOW_WRITE_SPEF=0 \
	    $(call pnr_run,$(@D)/views_$$corner.run.json) flow/handoff/block_views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -25 $(@D)/views_$$corner.log; echo "$(ENGINE) ECO views at $$corner failed"; exit 1; }; \
	done
	@ls $(@D)/*.lib $@

$(ECO_ENGINE_LIBS): $(ECO_ENGINE_LEF) ;

.PHONY: engine-eco-views
engine-eco-views: $(ECO_ENGINE_LEF)

# ----------------------------------------------------------------------
# Round template
# ----------------------------------------------------------------------

CLUSTER_ECO_SCRIPTS := eco/rxe_cluster.tcl eco/common.tcl flow/$(CLUSTER)/chains.tcl flow/$(CLUSTER)/clocks.tcl
CLUSTER_ECO_INPUTS  := $(CLUSTER_ECO_SCRIPTS) $(FLOW_COMMON) $(LAYOUT_HOOKS) $(BACKEND_COMMON) \
                       $(CLUSTER_SDC) $(SDC_DIR)/sdc.tcl $(CLUSTER_SYNCS) $(ECO_ENGINE_LEF) $(ECO_ENGINE_LIBS)
CLUSTER_ECO_ENV     := FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=$(CLUSTER) FLOW_THREADS=$(CLUSTER_ECO_THREADS) \
                       FLOW_COMMON_DIR=flow/common FLOW_CLUSTER_DIR=flow/$(CLUSTER) FLOW_HOOKS=$(LAYOUT_HOOKS) \
                       FLOW_BACKEND_HOOKS=$(BACKEND_HOOKS) FLOW_ECO_DIR=eco FLOW_SDC=$(CLUSTER_SDC) \
                       FLOW_SYNCHRONIZERS=$(CLUSTER_SYNCS) FLOW_ENGINE_VIEW=$(ECO_ENGINE_VIEW) \
                       PERIOD_PS=$(ECO_PERIOD_PS) FLOW_ECO_CHANGE_PCT=$(ECO_CHANGE_PCT) FLOW_ECO_SLVT_PCT=$(ECO_SLVT_PCT) \
                       FLOW_ECO_SETUP_MARGIN=$(CLUSTER_ECO_SETUP_MARGIN_PS) FLOW_ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN_PS)

# Slack alone reads no power, so the rounds take the empty engine power
# include and need no power run of the engine
CLUSTER_ECO_SLACK_VARS := -D engine_power=signoff/power/engine_own_run.toml

# $(1) round number, $(2) input database, $(3) cell list of the frozen
# database, empty for the first round
define cluster_eco_round
$(CLUSTER_ECO_DIR)/round$(1)/inputs.sha256: FORCE $(2) $(3) $(ECO_ENGINE_LEF) $(CLUSTER_SYNCS)
	$$(call content_stamp,$$@,$(CLUSTER_ECO_INPUTS) $(2) $(3),$(PNR_VERSION) $(CLUSTER_ECO_THREADS) $(CLUSTER_ECO_SETTINGS))

$(CLUSTER_ECO_DIR)/round$(1)/$(CLUSTER).odb: $(CLUSTER_ECO_DIR)/round$(1)/inputs.sha256
	rm -f $$(@D)/$(CLUSTER).odb $$(@D)/$(CLUSTER).def $$(@D)/$(CLUSTER).v $$(@D)/cells_before.tsv
	$(CLUSTER_ECO_ENV) FLOW_OUT_DIR=$$(@D) FLOW_IN_DB=$(2) FLOW_ECO_START_CELLS=$(3) \
	  $$(call pnr_run,$$(@D)/eco.run.json) eco/rxe_cluster.tcl > $$(@D)/eco.log 2>&1 \
	  || { tail -25 $$(@D)/eco.log; echo "$(CLUSTER) ECO round $(1) failed, see $$(@D)/eco.log"; exit 1; }
	@grep -h "^eco:\|^timing\|^engine latency\|: clean$$$$" $$(@D)/eco.log

$(CLUSTER_ECO_DIR)/round$(1)/$(CLUSTER).def $(CLUSTER_ECO_DIR)/round$(1)/$(CLUSTER).v $(CLUSTER_ECO_DIR)/round$(1)/cells_before.tsv: \
  $(CLUSTER_ECO_DIR)/round$(1)/$(CLUSTER).odb ;

# The shift mode in a session of its own, by the round's script
$(CLUSTER_ECO_DIR)/round$(1)/shift.sha256: FORCE $(CLUSTER_ECO_DIR)/round$(1)/$(CLUSTER).odb
	$$(call content_stamp,$$@,$(CLUSTER_ECO_INPUTS) $(CLUSTER_ECO_DIR)/round$(1)/$(CLUSTER).odb,$(PNR_VERSION) $(CLUSTER_ECO_THREADS))

$(CLUSTER_ECO_DIR)/round$(1)/shift_timing.rpt: $(CLUSTER_ECO_DIR)/round$(1)/shift.sha256
	rm -f $$@
	$(CLUSTER_ECO_ENV) FLOW_OUT_DIR=$$(@D) FLOW_IN_DB=$(CLUSTER_ECO_DIR)/round$(1)/$(CLUSTER).odb FLOW_ECO_START_CELLS= \
	  SIGNOFF_MODE=shift $$(call pnr_run,$$(@D)/shift.run.json) eco/rxe_cluster.tcl > $$(@D)/shift.log 2>&1 \
	  || { tail -25 $$(@D)/shift.log; echo "$(CLUSTER) ECO round $(1) shift timing failed, see $$(@D)/shift.log"; exit 1; }
	@grep -h "^timing" $$(@D)/shift.log

# Sign-off timing of the round, whose verdict goes into the round table
$(CLUSTER_ECO_DIR)/round$(1)/signoff.sha256: FORCE $(CLUSTER_ECO_DIR)/round$(1)/$(CLUSTER).odb
	$$(call content_stamp,$$@,$(CLUSTER_ECO_CONFIG) signoff/rxe_cluster.limits.toml $(CLUSTER_SDC) $(ECO_ENGINE_LEF) $(ECO_ENGINE_LIBS) $(CLUSTER_ECO_DIR)/round$(1)/$(CLUSTER).def,$$(ECO_SIGNOFF_VERSION) $(CLUSTER_ECO_THREADS) $(BUILD))

$(CLUSTER_ECO_DIR)/round$(1)/signoff.exit: $(CLUSTER_ECO_DIR)/round$(1)/signoff.sha256
	rm -f $$@
	status=0; $(SIGNOFF) run $(CLUSTER_ECO_CONFIG) -D build=$(BUILD) -D eco_round=round$(1) $(CLUSTER_ECO_SLACK_VARS) \
	  --only slack -j $(CLUSTER_ECO_THREADS) --out $(CLUSTER_ECO_DIR)/round$(1)/signoff > $$(@D)/signoff.log 2>&1 \
	  || status=$$$$?; echo $$$$status > $$@
	@tail -1 $$(@D)/signoff.log

# Netlist without taps and fill, for the proof against the frozen one
$(CLUSTER_ECO_DIR)/round$(1)/$(CLUSTER)_logic.v: $(CLUSTER_ECO_DIR)/round$(1)/$(CLUSTER).odb scripts/write_netlist.tcl
	rm -f $$@
	FLOW_THREADS=$(CLUSTER_ECO_THREADS) FLOW_IN_DB=$$< FLOW_OUT_NETLIST=$$@ \
	  $$(call pnr_run,$$(@D)/logic_netlist.run.json) scripts/write_netlist.tcl > $$(@D)/logic_netlist.log 2>&1 \
	  || { tail -25 $$(@D)/logic_netlist.log; echo "$(CLUSTER) ECO round $(1) netlist failed"; exit 1; }
	@grep -h "^netlist:" $$(@D)/logic_netlist.log

.PHONY: cluster-eco-equiv-round$(1)
cluster-eco-equiv-round$(1): $(CLUSTER_ECO_FROZEN_NET) $(CLUSTER_ECO_DIR)/round$(1)/$(CLUSTER)_logic.v $(ECO_ENGINE_LIBS)
	$$(call cluster_eco_equivalence_inputs,$(CLUSTER_ECO_DIR)/round$(1)/equiv,$(CLUSTER_ECO_DIR)/round$(1)/$(CLUSTER)_logic.v)
	$$(call equivalence_run,$(CLUSTER_ECO_DIR)/round$(1)/equiv)
	@echo "cluster-eco-equiv: round $(1) exit $$$$(cat $(CLUSTER_ECO_DIR)/round$(1)/equiv/exit_code) after $$$$(cat $(CLUSTER_ECO_DIR)/round$(1)/equiv/wall_s) s"
	@test "$$$$(cat $(CLUSTER_ECO_DIR)/round$(1)/equiv/exit_code)" = 0 \
	  || { tail -15 $(CLUSTER_ECO_DIR)/round$(1)/equiv/$(EQUIV_LOG); echo "cluster-eco-equiv: round $(1) not proven"; exit 1; }
endef

$(foreach round,$(CLUSTER_ECO_ROUND_LIST),$(eval $(call cluster_eco_round,$(round),$(if $(filter 1,$(round)),$(CLUSTER_FINAL_DB),$(CLUSTER_ECO_DIR)/round$(shell expr $(round) - 1)/$(CLUSTER).odb),$(if $(filter 1,$(round)),,$(CLUSTER_ECO_DIR)/round1/cells_before.tsv))))

# ----------------------------------------------------------------------
# Round table
# ----------------------------------------------------------------------

# The table script names the engine's configuration in its note, which
# is put right for the cluster
CLUSTER_ECO_TABLE := $(CLUSTER_ECO_DIR)/rounds.txt

$(CLUSTER_ECO_TABLE): eco/round_table.py $(foreach round,$(CLUSTER_ECO_ROUND_LIST),$(addprefix $(CLUSTER_ECO_DIR)/round$(round)/,$(CLUSTER).odb shift_timing.rpt signoff.exit))
	rm -f $@
	python3 eco/round_table.py $(CLUSTER_ECO_DIR) $(CLUSTER_ECO_ROUND_LIST) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	sed -i 's|signoff/rxe_engine_eco.toml|$(CLUSTER_ECO_CONFIG)|' $@.new
	mv $@.new $@
	@cat $@

# ----------------------------------------------------------------------
# Final outputs
# ----------------------------------------------------------------------

# The last round's database, DEF and netlist. The GDS is streamed as the
# cluster's, with the SLVT cells and the ECO engine's abstract, and the
# ECO engine's own GDS then takes the place of that abstract.
CLUSTER_ECO_STREAM_LEFS := $(ECO_STREAM_LEFS) $(abspath $(ECO_ENGINE_LEF))
CLUSTER_ECO_STREAM_TOP  := $(CLUSTER_ECO_FINAL)/$(CLUSTER)_abstract.gds
CLUSTER_ECO_ENGINE_GDS  := $(ECO_FINAL)/$(ENGINE).gds

$(CLUSTER_ECO_FINAL)/inputs.sha256: FORCE $(CLUSTER_ECO_LAST)/$(CLUSTER).odb
	$(call content_stamp,$@,$(addprefix $(CLUSTER_ECO_LAST)/$(CLUSTER),.odb .def .v),$(CLUSTER_ECO_LAST))

$(CLUSTER_ECO_FINAL)/$(CLUSTER).odb: $(CLUSTER_ECO_FINAL)/inputs.sha256
	rm -f $(@D)/$(CLUSTER).odb $(@D)/$(CLUSTER).def $(@D)/$(CLUSTER).v
	cp $(CLUSTER_ECO_LAST)/$(CLUSTER).def $(CLUSTER_ECO_LAST)/$(CLUSTER).v $(@D)/
	cp $(CLUSTER_ECO_LAST)/$(CLUSTER).odb $@

$(CLUSTER_ECO_FINAL)/$(CLUSTER).def $(CLUSTER_ECO_FINAL)/$(CLUSTER).v: $(CLUSTER_ECO_FINAL)/$(CLUSTER).odb ;

$(CLUSTER_ECO_FINAL)/stream.sha256: FORCE $(CLUSTER_ECO_FINAL)/$(CLUSTER).def $(CLUSTER_ECO_ENGINE_GDS) $(ECO_ENGINE_LEF)
	$(call content_stamp,$@,flow/common/stream.py flow/common/merge_blocks.py $(CLUSTER_ECO_FINAL)/$(CLUSTER).def \
	  $(CLUSTER_ECO_STREAM_LEFS) $(ECO_STREAM_CELLS) $(CLUSTER_ECO_ENGINE_GDS),$(STREAMER) $(CLUSTER_STREAM_EMPTY))

$(CLUSTER_ECO_FINAL)/$(CLUSTER).gds: $(CLUSTER_ECO_FINAL)/stream.sha256
	rm -f $@ $(CLUSTER_ECO_STREAM_TOP)
	$(STREAMER) -zz -r flow/common/stream.py -rd def_file=$(CLUSTER_ECO_FINAL)/$(CLUSTER).def -rd gds_file=$(CLUSTER_ECO_STREAM_TOP) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CLUSTER_ECO_STREAM_LEFS)" -rd cells="$(ECO_STREAM_CELLS)" \
	  -rd allow_empty='$(CLUSTER_STREAM_EMPTY)' > $(@D)/stream.log 2>&1 \
	  || { tail -10 $(@D)/stream.log; echo "$(CLUSTER) ECO GDS failed, see $(@D)/stream.log"; exit 1; }
	$(STREAMER) -zz -r flow/common/merge_blocks.py -rd top_file=$(CLUSTER_ECO_STREAM_TOP) -rd gds_file=$@ \
	  -rd blocks="$(CLUSTER_ECO_ENGINE_GDS)" >> $(@D)/stream.log 2>&1 \
	  || { tail -10 $(@D)/stream.log; echo "$(CLUSTER) ECO block merge failed, see $(@D)/stream.log"; exit 1; }
	rm -f $(CLUSTER_ECO_STREAM_TOP)
	@grep "^stream:\|^merge:" $(@D)/stream.log

# The table comes last and fails the target when sign-off timing of the
# last round failed or did not run
.PHONY: cluster-eco
cluster-eco: $(addprefix $(CLUSTER_ECO_FINAL)/$(CLUSTER),.odb .def .v .gds) $(CLUSTER_ECO_TABLE)
	python3 eco/round_table.py --verdict $(CLUSTER_ECO_DIR) $(CLUSTER_ECO_ROUND_LIST)

# ----------------------------------------------------------------------
# Equivalence with the frozen netlist
# ----------------------------------------------------------------------

$(CLUSTER_ECO_FROZEN_NET): $(CLUSTER_FINAL_DB) scripts/write_netlist.tcl
	mkdir -p $(@D) && rm -f $@
	FLOW_THREADS=$(CLUSTER_ECO_THREADS) FLOW_IN_DB=$< FLOW_OUT_NETLIST=$@ \
	  $(call pnr_run,$(@D)/netlist.run.json) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -25 $(@D)/netlist.log; echo "$(CLUSTER) frozen netlist failed"; exit 1; }
	@grep -h "^netlist:" $(@D)/netlist.log

# $(1) job folder, $(2) netlist of the ECO. The engines are boxes, known
# by the slow view of the ECO engine, so their inputs are compared.
define cluster_eco_equivalence_inputs
	rm -rf $(1) && mkdir -p $(1)/inputs
	cp $(CLUSTER_ECO_FROZEN_NET) $(1)/inputs/frozen.v
	cp $(2) $(1)/inputs/netlist.v
	sed -e "s|@TOP@|$(CLUSTER)|g" -e "s|@LIBERTY@|$(CLUSTER_ECO_EQUIV_LIB_LIST)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" $(CLUSTER_ECO_EQUIV_EDITS) $(ECO_EQUIV_JOB) > $(1)/job.yaml
endef

.PHONY: cluster-eco-equiv
cluster-eco-equiv: $(foreach round,$(CLUSTER_ECO_ROUND_LIST),cluster-eco-equiv-round$(round))

# ----------------------------------------------------------------------
# Macros and supply wires
# ----------------------------------------------------------------------

CLUSTER_ECO_MACRO_LEFS := $(ECO_MACRO_LEFS) --lef $(ECO_ENGINE_LEF)

.PHONY: cluster-eco-frozen-check
cluster-eco-frozen-check: $(CLUSTER_ECO_FINAL)/$(CLUSTER).def $(ECO_ENGINE_LEF)
	python3 scripts/eco_frozen_check.py $(CLUSTER_FINAL)/$(CLUSTER).def $< $(CLUSTER_ECO_MACRO_LEFS) \
	  --config signoff/rxe_cluster_eco.toml

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

# A copy of the frozen DEF with an engine moved must fail the frozen
# check, and a copy of the frozen netlist whose buffer or inverter that
# drives verdict0_valid becomes the opposite must fail the proof
CLUSTER_ECO_SELFTEST := $(CLUSTER_ECO_DIR)/selftest

.PHONY: cluster-eco-selftest
cluster-eco-selftest: $(CLUSTER_FINAL)/$(CLUSTER).def $(ECO_ENGINE_LEF) $(ECO_ENGINE_LIBS) $(CLUSTER_ECO_FROZEN_NET)
	rm -rf $(CLUSTER_ECO_SELFTEST) && mkdir -p $(CLUSTER_ECO_SELFTEST)
	python3 tests/cases/eco_frozen/spoil_def.py $(CLUSTER_FINAL)/$(CLUSTER).def $(CLUSTER_ECO_SELFTEST)/moved_engine.def \
	  --move-macro 432 --master $(ENGINE)
	! python3 scripts/eco_frozen_check.py $(CLUSTER_FINAL)/$(CLUSTER).def $(CLUSTER_ECO_SELFTEST)/moved_engine.def \
	  $(CLUSTER_ECO_MACRO_LEFS) > $(CLUSTER_ECO_SELFTEST)/moved_engine.log
	grep -q "^FAIL eco_frozen_macros" $(CLUSTER_ECO_SELFTEST)/moved_engine.log
	grep -q "^  u_engine0 was $(ENGINE) " $(CLUSTER_ECO_SELFTEST)/moved_engine.log
	@echo "selftest: moved engine caught"
	python3 scripts/netlist_copy.py $(CLUSTER_ECO_FROZEN_NET) $(CLUSTER_ECO_SELFTEST)/changed_gate.v --top $(CLUSTER) \
	  --swap-driver verdict0_valid opposite
	$(call cluster_eco_equivalence_inputs,$(CLUSTER_ECO_SELFTEST)/equiv,$(CLUSTER_ECO_SELFTEST)/changed_gate.v)
	$(call equivalence_run,$(CLUSTER_ECO_SELFTEST)/equiv)
	@test "$$(cat $(CLUSTER_ECO_SELFTEST)/equiv/exit_code)" = $(ECO_EQUIV_DIFFERS) \
	  || { tail -15 $(CLUSTER_ECO_SELFTEST)/equiv/$(EQUIV_LOG); echo "selftest: changed gate MISSED"; exit 1; }
	@echo "selftest: changed gate caught"
