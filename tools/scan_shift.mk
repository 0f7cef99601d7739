# ======================================================================
# scan_shift.mk
# Scan shift test of the final netlists in the simulator
# ======================================================================

SCAN_SIM      := poppy
SCAN_THREADS  := 2
SCAN_DIR      ?= $(BUILD)/scan_shift
SCAN_ENGINE   ?= $(BUILD)/rxe_engine/final
SCAN_CLUSTER  ?= $(BUILD)/rxe_cluster/final
SCAN_TB       := tb/scan/rxe_scan_shift_tb.sv
SCAN_LIBERTY  := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))

# Four-state from X, zero delay. The netlists and the cell models carry
# no timescale of their own.
SCAN_SIM_OPTIONS := --top rxe_scan_shift_tb --threads $(SCAN_THREADS) \
                    --build-threads $(SCAN_THREADS) --timescale 1ns/1ps

# $(1) level, $(2) output folder, $(3) engine netlist, $(4) engine chains
# report, $(5) cluster netlist, $(6) cluster chains report
define scan_shift_simulate
	mkdir -p $(2)
	python3 scripts/scan_shift.py prepare --level $(1) --out $(2) \
	  --engine $(3) --engine-report $(4) $(if $(5),--cluster $(5) --cluster-report $(6)) \
	  --models models --testbench $(SCAN_TB) $(SCAN_LIBERTY) | tee $(2)/prepare.log
	status=0; $(SCAN_SIM) sim -f $(2)/files.f $(SCAN_SIM_OPTIONS) > $(2)/sim.log 2>&1 || status=$$?; \
	  echo $$status > $(2)/sim.status
endef

scan_shift_verdict = python3 scripts/scan_shift.py verdict --level $(1) --out $(2) | tee $(2)/verdict.log

.PHONY: scan-shift scan-shift-engine scan-shift-cluster scan-shift-selftest
scan-shift: scan-shift-engine scan-shift-cluster

scan-shift-engine:
	$(call scan_shift_simulate,engine,$(SCAN_DIR)/engine,$(SCAN_ENGINE)/rxe_engine.v,$(SCAN_ENGINE)/chains.rpt)
	$(call scan_shift_verdict,engine,$(SCAN_DIR)/engine)

scan-shift-cluster:
	$(call scan_shift_simulate,cluster,$(SCAN_DIR)/cluster,$(SCAN_ENGINE)/rxe_engine.v,$(SCAN_ENGINE)/chains.rpt,\
	  $(SCAN_CLUSTER)/rxe_cluster.v,$(SCAN_CLUSTER)/chains.rpt)
	$(call scan_shift_verdict,cluster,$(SCAN_DIR)/cluster)

# The middle flip-flop of engine chain 2 takes its scan input from chain
# 5, so scan_out[2] carries the wrong stream and the run must fail there
SCAN_SPOILED := $(SCAN_DIR)/selftest/rxe_engine.v

scan-shift-selftest:
	mkdir -p $(SCAN_DIR)/selftest
	python3 tests/cases/scan_shift/spoil_chain.py --netlist $(SCAN_ENGINE)/rxe_engine.v --out $(SCAN_SPOILED) \
	  --victim 2 --donor 5 $(SCAN_LIBERTY)
	! cmp -s $(SCAN_SPOILED) $(SCAN_ENGINE)/rxe_engine.v
	$(call scan_shift_simulate,engine,$(SCAN_DIR)/selftest,$(SCAN_SPOILED),$(SCAN_ENGINE)/chains.rpt)
	if $(call scan_shift_verdict,engine,$(SCAN_DIR)/selftest); then \
	  echo "selftest: a spoiled chain passed the scan shift test"; exit 1; fi
	grep -q "^SHIFT chain 2 .* FAIL$$" $(SCAN_DIR)/selftest/sim.log \
	  || { echo "selftest: the simulation did not fail chain 2"; exit 1; }
	@echo "selftest: spoiled chain 2 caught"
