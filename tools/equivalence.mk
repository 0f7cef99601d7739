# ======================================================================
# equivalence.mk
# Placed engine netlist against the RTL in eqcheck
# ======================================================================

# eqcheck and its synthesis run on fewer threads than the layout
EQUIV         := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S  := 1800
EQUIV_JOB     := tools/equivalence_job.yaml

EQUIV_LIB_DIR := $(realpath $(PLATFORM_DIR))/lib/NLDM
EQUIV_LIBS    := $(foreach vt,LVT RVT, \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(EQUIV_LIB_DIR)/fakeram_256x64.lib \
                 $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

empty :=
comma := ,
EQUIV_LIB_LIST := $(subst $(empty) ,$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# ----------------------------------------------------------------------
# Synthesis stages
# ----------------------------------------------------------------------

# Without the stages as hints the search found no relation between the
# registers within 1,200 s. The run repeats the flow's synthesis, and a
# netlist that differs from the flow's is reported, since its stages may
# then guide less.
EQUIV_STAGES := $(ENGINE_DIR)/equiv_stages

$(EQUIV_STAGES)/stages/hints.lec: $(ENGINE_NET) tools/equivalence_stages.tcl
	rm -rf $(EQUIV_STAGES) && mkdir -p $(EQUIV_STAGES)
	printf '%s\n' $(ENGINE_RTL) > $(EQUIV_STAGES)/files.f
	$(SYNTH) tools/equivalence_stages.tcl $(ENGINE) $(EQUIV_STAGES)/files.f $(ENGINE_SDC) $(SDC_DIR) \
	  $(EQUIV_STAGES) $(PLATFORM_DIR) $(EQUIV_THREADS) $(EQUIV_STAGES)/stages > $(EQUIV_STAGES)/synth.log 2>&1 \
	  || { tail -25 $(EQUIV_STAGES)/synth.log; echo "$(ENGINE) synthesis for stages failed"; exit 1; }
	@cmp -s $(EQUIV_STAGES)/$(ENGINE).v $(ENGINE_NET) \
	  && echo "stages: netlist identical to $(ENGINE_NET)" \
	  || echo "stages: note, netlist differs from $(ENGINE_NET)"
	@test -s $@

# ----------------------------------------------------------------------
# Inputs of one job
# ----------------------------------------------------------------------

# $(1) job folder, $(2) netlist, $(3) further options of netlist_copy.py.
# The reference is the flat RTL with the macros as boxes. scan_out is
# tied low in the RTL and the chains are stitched in the layout, so both
# designs lose it. eqcheck refuses a path through a symbolic link and inputs in
# its working folder, so the job runs in the real folder with its inputs
# one level below.
define equivalence_inputs
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(SYNTH) ref --top $(ENGINE) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(1)/reference.findings \
	  -o $(1)/inputs/reference.v $(ENGINE_RTL) > $(1)/reference.log 2>&1 \
	  || { tail -25 $(1)/reference.log; echo "reference of $(ENGINE) failed"; exit 1; }
	cp -r $(EQUIV_STAGES)/stages $(1)/inputs/stages
	python3 scripts/netlist_copy.py $(2) $(1)/inputs/netlist.v --top $(ENGINE) --remove-output scan_out $(3)
	sed -e "s|@TOP@|$(ENGINE)|g" -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" $(EQUIV_JOB) > $(1)/job.yaml
endef

# $(1) job folder. Leaves the exit code in $(1)/exit_code, the wall
# time in $(1)/wall_s and the tool's output in $(1)/$(EQUIV_LOG).
EQUIV_LOG := eqcheck.out

define equivalence_run
	cd "$$(realpath $(1))" && start=$$(date +%s) \
	  && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; } \
	  && echo $$(( $$(date +%s) - start )) > wall_s
	@grep -h "Verdict:" $(1)/eqcheck.out | sed 's/^.*\] //' || true
endef

# ----------------------------------------------------------------------
# Placed engine
# ----------------------------------------------------------------------

EQUIV_DIR := $(ENGINE_DIR)/equiv

.PHONY: engine-equiv
engine-equiv: $(ENGINE_PLACED_NET) $(EQUIV_STAGES)/stages/hints.lec
	$(call equivalence_inputs,$(EQUIV_DIR),$(ENGINE_PLACED_NET))
	$(call equivalence_run,$(EQUIV_DIR))
	@echo "engine-equiv: exit $$(cat $(EQUIV_DIR)/exit_code) after $$(cat $(EQUIV_DIR)/wall_s) s on $(EQUIV_THREADS) threads"
	@test "$$(cat $(EQUIV_DIR)/exit_code)" = 0 \
	  || { tail -15 $(EQUIV_DIR)/eqcheck.out; echo "engine-equiv: not proven, see $(EQUIV_DIR)"; exit 1; }

# The routed engine with its chains stitched, by the same job
EQUIV_ROUTED_DIR := $(ENGINE_DIR)/equiv_routed

.PHONY: engine-equiv-routed
engine-equiv-routed: $(ENGINE_ROUTED_NET) $(EQUIV_STAGES)/stages/hints.lec
	$(call equivalence_inputs,$(EQUIV_ROUTED_DIR),$(ENGINE_ROUTED_NET))
	$(call equivalence_run,$(EQUIV_ROUTED_DIR))
	@echo "engine-equiv-routed: exit $$(cat $(EQUIV_ROUTED_DIR)/exit_code) after $$(cat $(EQUIV_ROUTED_DIR)/wall_s) s on $(EQUIV_THREADS) threads"
	@test "$$(cat $(EQUIV_ROUTED_DIR)/exit_code)" = 0 \
	  || { tail -15 $(EQUIV_ROUTED_DIR)/eqcheck.out; echo "engine-equiv-routed: not proven, see $(EQUIV_ROUTED_DIR)"; exit 1; }

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

# The buffer or inverter that drives verdict_valid becomes the opposite in
# a copy of the netlist. Only a found difference (exit 1) passes, because a time-out
# or no answer would not show that the job can fail.
EQUIV_SELFTEST_DIR := $(ENGINE_DIR)/equiv_selftest

.PHONY: equiv-selftest
equiv-selftest: $(ENGINE_PLACED_NET) $(EQUIV_STAGES)/stages/hints.lec
	$(call equivalence_inputs,$(EQUIV_SELFTEST_DIR),$(ENGINE_PLACED_NET),--swap-driver verdict_valid opposite)
	$(call equivalence_run,$(EQUIV_SELFTEST_DIR))
	@echo "equiv-selftest: exit $$(cat $(EQUIV_SELFTEST_DIR)/exit_code) after $$(cat $(EQUIV_SELFTEST_DIR)/wall_s) s"
	@test "$$(cat $(EQUIV_SELFTEST_DIR)/exit_code)" = 1 \
	  || { tail -15 $(EQUIV_SELFTEST_DIR)/eqcheck.out; echo "selftest: changed gate MISSED"; exit 1; }
	@echo "selftest: changed gate caught"
