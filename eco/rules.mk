# ======================================================================
# rules.mk
# Timing ECO of the engine at 847 MHz
# ======================================================================

# The 847 MHz revision is reached from the frozen 820 MHz database by
# rounds of repair on the routed engine. Round N reads the database of
# round N - 1, the first one the frozen database, and every round counts
# its changes from the frozen database.
ECO_DIR             := $(BUILD)/eco/$(ENGINE)
ECO_ROUNDS          ?= 1
ECO_ROUND_LIST      := $(shell seq 1 $(ECO_ROUNDS))
ECO_LAST            := $(ECO_DIR)/round$(lastword $(ECO_ROUND_LIST))
ECO_FINAL           := $(ECO_DIR)/final
ECO_FROZEN_NET      := $(ECO_DIR)/frozen/$(ENGINE)_logic.v
ECO_CONFIG          := signoff/rxe_engine_eco.toml
ECO_SIGNOFF_VERSION  = $(shell $(SIGNOFF) --version 2>&1)
ECO_THREADS         := 4

# A round aims at the crosstalk-aware estimate of the router, with no
# margin. On the frozen database at 1.18 ns, sign-off read setup 106 ps
# and hold 7 ps better than that estimate.
ECO_PERIOD_PS       := 1180
ECO_CHANGE_PCT      := 3
ECO_SLVT_PCT        := 28
ECO_SETUP_MARGIN_PS ?= 0
ECO_HOLD_MARGIN_PS  ?= 0
ECO_SETTINGS        := $(ECO_PERIOD_PS) $(ECO_CHANGE_PCT) $(ECO_SLVT_PCT) $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS)

ECO_SCRIPTS := eco/rxe_engine.tcl eco/timing.tcl eco/common.tcl
ECO_INPUTS  := $(ECO_SCRIPTS) $(FLOW_COMMON) $(LAYOUT_HOOKS) $(BACKEND_INPUTS)
ECO_ENV     := FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=$(ENGINE) FLOW_THREADS=$(ECO_THREADS) \
               FLOW_COMMON_DIR=flow/common FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_ECO_DIR=eco $(BACKEND_ENV) \
               PERIOD_PS=$(ECO_PERIOD_PS) FLOW_ECO_CHANGE_PCT=$(ECO_CHANGE_PCT) FLOW_ECO_SLVT_PCT=$(ECO_SLVT_PCT) \
               FLOW_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_PS) FLOW_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_PS)

# ----------------------------------------------------------------------
# Round template
# ----------------------------------------------------------------------

# $(1) round number, $(2) input database, $(3) cell list of the frozen
# database, empty for the first round
define eco_round
$(ECO_DIR)/round$(1)/inputs.sha256: FORCE $(2) $(3)
	$$(call content_stamp,$$@,$(ECO_INPUTS) $(2) $(3),$(PNR_VERSION) $(ECO_THREADS) $(ECO_SETTINGS))

$(ECO_DIR)/round$(1)/$(ENGINE).odb: $(ECO_DIR)/round$(1)/inputs.sha256
	rm -f $$(@D)/$(ENGINE).odb $$(@D)/$(ENGINE).def $$(@D)/$(ENGINE).v $$(@D)/cells_before.tsv
	$(ECO_ENV) FLOW_OUT_DIR=$$(@D) FLOW_IN_DB=$(2) FLOW_ECO_START_CELLS=$(3) \
	  $$(call pnr_run,$$(@D)/eco.run.json) eco/rxe_engine.tcl > $$(@D)/eco.log 2>&1 \
	  || { tail -25 $$(@D)/eco.log; echo "$(ENGINE) ECO round $(1) failed, see $$(@D)/eco.log"; exit 1; }
	@grep -h "^eco:\|^timing\|: clean$$$$" $$(@D)/eco.log

$(ECO_DIR)/round$(1)/$(ENGINE).def $(ECO_DIR)/round$(1)/$(ENGINE).v $(ECO_DIR)/round$(1)/cells_before.tsv: \
  $(ECO_DIR)/round$(1)/$(ENGINE).odb ;

# The shift mode in a session of its own, as in the flow
$(ECO_DIR)/round$(1)/shift.sha256: FORCE $(ECO_DIR)/round$(1)/$(ENGINE).odb
	$$(call content_stamp,$$@,$(ECO_INPUTS) $(ECO_DIR)/round$(1)/$(ENGINE).odb,$(PNR_VERSION) $(ECO_THREADS))

$(ECO_DIR)/round$(1)/shift_timing.rpt: $(ECO_DIR)/round$(1)/shift.sha256
	rm -f $$@
	$(ECO_ENV) FLOW_OUT_DIR=$$(@D) FLOW_IN_DB=$(ECO_DIR)/round$(1)/$(ENGINE).odb SIGNOFF_MODE=shift \
	  $$(call pnr_run,$$(@D)/shift.run.json) eco/timing.tcl > $$(@D)/shift.log 2>&1 \
	  || { tail -25 $$(@D)/shift.log; echo "$(ENGINE) ECO round $(1) shift timing failed, see $$(@D)/shift.log"; exit 1; }
	@grep -h "^timing" $$(@D)/shift.log

# Sign-off timing of the round. Its verdict goes into the round table,
# so the exit code of the run is kept rather than acted on.
$(ECO_DIR)/round$(1)/signoff.sha256: FORCE $(ECO_DIR)/round$(1)/$(ENGINE).odb
	$$(call content_stamp,$$@,$(ECO_CONFIG) signoff/rxe_engine.limits.toml $(ENGINE_SDC) $(ECO_DIR)/round$(1)/$(ENGINE).def,$$(ECO_SIGNOFF_VERSION) $(ECO_THREADS))

$(ECO_DIR)/round$(1)/signoff.exit: $(ECO_DIR)/round$(1)/signoff.sha256
	rm -f $$@
	status=0; $(SIGNOFF) run $(ECO_CONFIG) -D eco_round=round$(1) --only slack -j $(ECO_THREADS) \
	  --out $(ECO_DIR)/round$(1)/signoff > $$(@D)/signoff.log 2>&1 || status=$$$$?; echo $$$$status > $$@
	@tail -1 $$(@D)/signoff.log

# Netlist without taps and fill, for the proof against the frozen one
$(ECO_DIR)/round$(1)/$(ENGINE)_logic.v: $(ECO_DIR)/round$(1)/$(ENGINE).odb scripts/write_netlist.tcl
	rm -f $$@
	FLOW_THREADS=$(ECO_THREADS) FLOW_IN_DB=$$< FLOW_OUT_NETLIST=$$@ \
	  $$(call pnr_run,$$(@D)/logic_netlist.run.json) scripts/write_netlist.tcl > $$(@D)/logic_netlist.log 2>&1 \
	  || { tail -25 $$(@D)/logic_netlist.log; echo "$(ENGINE) ECO round $(1) netlist failed"; exit 1; }
	@grep -h "^netlist:" $$(@D)/logic_netlist.log

.PHONY: engine-eco-equiv-round$(1)
engine-eco-equiv-round$(1): $(ECO_FROZEN_NET) $(ECO_DIR)/round$(1)/$(ENGINE)_logic.v
	$$(call eco_equivalence_inputs,$(ECO_DIR)/round$(1)/equiv,$(ECO_DIR)/round$(1)/$(ENGINE)_logic.v)
	$$(call equivalence_run,$(ECO_DIR)/round$(1)/equiv)
	@echo "engine-eco-equiv: round $(1) exit $$$$(cat $(ECO_DIR)/round$(1)/equiv/exit_code) after $$$$(cat $(ECO_DIR)/round$(1)/equiv/wall_s) s"
	@test "$$$$(cat $(ECO_DIR)/round$(1)/equiv/exit_code)" = 0 \
	  || { tail -15 $(ECO_DIR)/round$(1)/equiv/$(EQUIV_LOG); echo "engine-eco-equiv: round $(1) not proven"; exit 1; }
endef

$(foreach round,$(ECO_ROUND_LIST),$(eval $(call eco_round,$(round),$(if $(filter 1,$(round)),$(ENGINE_FINAL_DB),$(ECO_DIR)/round$(shell expr $(round) - 1)/$(ENGINE).odb),$(if $(filter 1,$(round)),,$(ECO_DIR)/round1/cells_before.tsv))))

# ----------------------------------------------------------------------
# Round table
# ----------------------------------------------------------------------

ECO_TABLE := $(ECO_DIR)/rounds.txt

$(ECO_TABLE): eco/round_table.py $(foreach round,$(ECO_ROUND_LIST),$(addprefix $(ECO_DIR)/round$(round)/,$(ENGINE).odb shift_timing.rpt signoff.exit))
	rm -f $@
	python3 eco/round_table.py $(ECO_DIR) $(ECO_ROUND_LIST) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# ----------------------------------------------------------------------
# Final outputs
# ----------------------------------------------------------------------

# The last round's database, DEF and netlist, and a GDS that also merges
# the SLVT cells
ECO_STREAM_LEFS  := $(STREAM_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_STREAM_CELLS := $(STREAM_CELLS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(ECO_FINAL)/inputs.sha256: FORCE $(ECO_LAST)/$(ENGINE).odb
	$(call content_stamp,$@,$(addprefix $(ECO_LAST)/$(ENGINE),.odb .def .v),$(ECO_LAST))

$(ECO_FINAL)/$(ENGINE).odb: $(ECO_FINAL)/inputs.sha256
	rm -f $(@D)/$(ENGINE).odb $(@D)/$(ENGINE).def $(@D)/$(ENGINE).v
	cp $(ECO_LAST)/$(ENGINE).def $(ECO_LAST)/$(ENGINE).v $(@D)/
	cp $(ECO_LAST)/$(ENGINE).odb $@

$(ECO_FINAL)/$(ENGINE).def $(ECO_FINAL)/$(ENGINE).v: $(ECO_FINAL)/$(ENGINE).odb ;

$(ECO_FINAL)/stream.sha256: FORCE $(ECO_FINAL)/$(ENGINE).def
	$(call content_stamp,$@,flow/common/stream.py $(ECO_FINAL)/$(ENGINE).def $(ECO_STREAM_LEFS) $(ECO_STREAM_CELLS),$(STREAMER) $(STREAM_EMPTY))

$(ECO_FINAL)/$(ENGINE).gds: $(ECO_FINAL)/stream.sha256
	rm -f $@
	$(STREAMER) -zz -r flow/common/stream.py -rd def_file=$(ECO_FINAL)/$(ENGINE).def -rd gds_file=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO_STREAM_LEFS)" -rd cells="$(ECO_STREAM_CELLS)" \
	  -rd allow_empty='$(STREAM_EMPTY)' > $(@D)/stream.log 2>&1 \
	  || { tail -10 $(@D)/stream.log; echo "$(ENGINE) ECO GDS failed, see $(@D)/stream.log"; exit 1; }
	@grep "^stream:" $(@D)/stream.log

# The table comes last and fails the target when sign-off timing of the
# last round failed or did not run
.PHONY: engine-eco
engine-eco: $(addprefix $(ECO_FINAL)/$(ENGINE),.odb .def .v .gds) $(ECO_TABLE)
	python3 eco/round_table.py --verdict $(ECO_DIR) $(ECO_ROUND_LIST)

# ----------------------------------------------------------------------
# Equivalence with the frozen netlist
# ----------------------------------------------------------------------

$(ECO_FROZEN_NET): $(ENGINE_FINAL_DB) scripts/write_netlist.tcl
	mkdir -p $(@D) && rm -f $@
	FLOW_THREADS=$(ECO_THREADS) FLOW_IN_DB=$< FLOW_OUT_NETLIST=$@ \
	  $(call pnr_run,$(@D)/netlist.run.json) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -25 $(@D)/netlist.log; echo "$(ENGINE) frozen netlist failed"; exit 1; }
	@grep -h "^netlist:" $(@D)/netlist.log

# $(1) job folder, $(2) netlist of the ECO
define eco_equivalence_inputs
	rm -rf $(1) && mkdir -p $(1)/inputs
	cp $(ECO_FROZEN_NET) $(1)/inputs/frozen.v
	cp $(2) $(1)/inputs/netlist.v
	sed -e "s|@TOP@|$(ENGINE)|g" -e "s|@LIBERTY@|$(ECO_EQUIV_LIB_LIST)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" $(ECO_EQUIV_JOB) > $(1)/job.yaml
endef

# Every round against the frozen netlist
.PHONY: engine-eco-equiv
engine-eco-equiv: $(foreach round,$(ECO_ROUND_LIST),engine-eco-equiv-round$(round))

# ----------------------------------------------------------------------
# Macros and supply wires
# ----------------------------------------------------------------------

ECO_MACRO_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,fakeram_256x64.lef fakeregfile_128x64.lef)

.PHONY: engine-eco-frozen-check
engine-eco-frozen-check: $(ECO_FINAL)/$(ENGINE).def
	python3 scripts/eco_frozen_check.py $(ENGINE_FINAL)/$(ENGINE).def $< $(ECO_MACRO_LEFS) --config $(ECO_CONFIG)

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

# A copy of the frozen DEF with a memory moved, one with a supply strap
# cut, one with a flip-flop moved while the sign-off starts from the
# netlist, and a copy of the frozen netlist whose buffer or inverter that
# drives verdict_valid becomes the opposite must each fail
ECO_SELFTEST := $(ECO_DIR)/selftest

.PHONY: engine-eco-selftest
engine-eco-selftest: $(ENGINE_FINAL)/$(ENGINE).def $(ECO_FROZEN_NET)
	rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	python3 tests/cases/eco_frozen/spoil_def.py $(ENGINE_FINAL)/$(ENGINE).def $(ECO_SELFTEST)/moved_macro.def --move-macro 432
	! python3 scripts/eco_frozen_check.py $(ENGINE_FINAL)/$(ENGINE).def $(ECO_SELFTEST)/moved_macro.def $(ECO_MACRO_LEFS) \
	  > $(ECO_SELFTEST)/moved_macro.log
	grep -q "^FAIL eco_frozen_macros" $(ECO_SELFTEST)/moved_macro.log
	@echo "selftest: moved memory caught"
	python3 tests/cases/eco_frozen/spoil_def.py $(ENGINE_FINAL)/$(ENGINE).def $(ECO_SELFTEST)/cut_strap.def --cut-strap
	! python3 scripts/eco_frozen_check.py $(ENGINE_FINAL)/$(ENGINE).def $(ECO_SELFTEST)/cut_strap.def $(ECO_MACRO_LEFS) \
	  > $(ECO_SELFTEST)/cut_strap.log
	grep -q "^FAIL eco_frozen_supply" $(ECO_SELFTEST)/cut_strap.log
	@echo "selftest: cut strap caught"
	python3 tests/cases/eco_frozen/spoil_def.py $(ENGINE_FINAL)/$(ENGINE).def $(ECO_SELFTEST)/moved_cell.def \
	  --move-macro 216 --master 'SDFH\S*'
	! python3 scripts/eco_frozen_check.py $(ENGINE_FINAL)/$(ENGINE).def $(ECO_SELFTEST)/moved_cell.def $(ECO_MACRO_LEFS) \
	  --config $(ECO_CONFIG) > $(ECO_SELFTEST)/moved_cell.log
	grep -q "^FAIL eco_frozen_layout" $(ECO_SELFTEST)/moved_cell.log
	grep -q "^PASS eco_frozen_macros" $(ECO_SELFTEST)/moved_cell.log
	@echo "selftest: moved flip-flop caught under the netlist start"
	python3 scripts/netlist_copy.py $(ECO_FROZEN_NET) $(ECO_SELFTEST)/changed_gate.v --top $(ENGINE) \
	  --swap-driver verdict_valid opposite
	$(call eco_equivalence_inputs,$(ECO_SELFTEST)/equiv,$(ECO_SELFTEST)/changed_gate.v)
	$(call equivalence_run,$(ECO_SELFTEST)/equiv)
	@test "$$(cat $(ECO_SELFTEST)/equiv/exit_code)" = $(ECO_EQUIV_DIFFERS) \
	  || { tail -15 $(ECO_SELFTEST)/equiv/$(EQUIV_LOG); echo "selftest: changed gate MISSED"; exit 1; }
	@echo "selftest: changed gate caught"
