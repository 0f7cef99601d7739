# ======================================================================
# tools.mk
# Tool commands and their fixed options
# ======================================================================

# Every tool runs on the same pinned thread count
THREADS := 8

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The run record makes a dropped SDC command end the run with a non-zero
# code
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synthesis.tcl
synth_run     = $(SYNTH) --run-record $(1) $(SYNTH_SCRIPT)

# A name in the SDC that matches nothing only warns, so the log is read too
SYNTH_LOG_FAULTS := \[SDC-[0-9]+\]

# Instance paths of named modules, from the elaborated RTL
INSTANCES_SCRIPT := tools/module_instances.tcl
instances_run     = $(SYNTH) --run-record $(1) $(INSTANCES_SCRIPT)

# Scripts that a synthesis stage reads, for its stamp
SYNTH_FILES := $(SYNTH_SCRIPT) $(INSTANCES_SCRIPT) tools/design_inputs.tcl

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# --no-guess stops a stage at anything dropped or guessed, such as an SDC
# object that is not found or an unconstrained endpoint, and the run
# record makes the checks named by check_run decide the exit code.
PNR      := laypnr
pnr_run   = $(PNR) --run-record $(1) --no-guess -exit

# Without the stops, for the self-test that spoils a database on purpose
pnr_plain := $(PNR) -exit

# Scripts that read netlists and parasitics themselves, on $(1) threads
pnr_script = $(PNR) -exit -no_init -threads $(1)

# Commands of the router's own that the stages call by neutral names
LAYOUT_HOOKS := tools/layout_hooks.tcl

# ----------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------

# Part of every stage's stamp, so that a new tool version redoes the stage
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1)
PNR_VERSION   := $(shell $(PNR) -version 2>&1)

# ----------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------

# The four tools come with the build machine and have no package to
# install, so a missing one stops the run at once
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools: $(SYNTH_VERSION); $(PNR_VERSION)"

# ======================================================================
# Timing ECO of the engine
# ======================================================================

# The ECO may swap cells to SLVT, so its netlists are proved against the
# frozen netlist with the SS views of all three threshold voltages. The
# job pairs registers by name, which an ECO keeps.
ECO_EQUIV_JOB  := tools/eco_equivalence_job.yaml
ECO_EQUIV_LIBS  = $(foreach vt,LVT RVT SLVT, \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                  $(EQUIV_LIB_DIR)/fakeram_256x64.lib \
                  $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib
ECO_EQUIV_LIB_LIST = $(subst $(empty) ,$(comma) ,$(strip $(foreach lib,$(ECO_EQUIV_LIBS),'$(lib)')))

# Exit code of a job that found a difference, for the self-test
ECO_EQUIV_DIFFERS := 1

# ======================================================================
# Timing ECO of the cluster
# ======================================================================

# The cluster's netlists are proved against the frozen one by the
# engine's ECO job, with the slow view of the ECO engine, whose four
# copies are boxes with their inputs compared. The cluster has two
# clocks, so both are named and the pulse rule is off, which leaves
# glitches and crossings unjudged. The ECO leaves the clock trees as they
# are. eqcheck refuses a path through a symbolic link, so the view is
# named by its real path once it is written.
CLUSTER_ECO_EQUIV_LIBS      = $(ECO_EQUIV_LIBS) $(realpath $(ECO_ENGINE_VIEW)_ss.lib)
CLUSTER_ECO_EQUIV_LIB_LIST  = $(subst $(empty) ,$(comma) ,$(strip $(foreach lib,$(CLUSTER_ECO_EQUIV_LIBS),'$(lib)')))
CLUSTER_ECO_EQUIV_EDITS    := -e "s|^clock: .*|clock: ['clk_core', 'clk_reg']|" -e "/^clock:/a control_rule: off"

# ======================================================================
# Hand-off views
# ======================================================================

# write_timing_model warns (LPN-0006) that it leaves out exceptions with
# -through or -to. The cluster's are those of its clock crossings and the
# register reset's bound on reg_ack and reg_rdata. The plain clock
# relations that take their place are tighter, so the cluster's views
# pass the warning. The engine's SDC has no such exception.
VIEW_EXCEPTIONS_ALLOW := --allow LPN-0006
pnr_views_run          = $(PNR) --run-record $(1) --no-guess $(2) -exit

# The cluster's flat model links the routed netlists with the kit's LEF,
# whose decap, filler and tap cells have no Liberty (ORD-2011). They
# carry no timing, so the note passes for exactly those cells.
FLAT_MODEL_ALLOW := --allow LPN-0006,ORD-2011:DECAP,ORD-2011:FILLER,ORD-2011:TAPCELL
