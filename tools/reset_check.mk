# ======================================================================
# reset_check.mk
# Four-state reset check of the cluster in the simulator
# ======================================================================

# The simulator runs in four states, so every flip-flop starts unknown.
# The kit cells that the RTL instantiates come from the kit's models.
SIM          := poppy
SIM_THREADS  := 2
KIT_VERILOG  := $(PLATFORM_DIR)/verilog/stdcell
RESET_MODELS := $(addprefix -v $(KIT_VERILOG)/,asap7sc7p5t_AO_RVT_TT_201020.v \
                asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
RESET_RTL    := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) \
                $(sort $(wildcard rtl/cluster/*.sv)) models/fakeram_256x64.v models/fakeregfile_128x64.v
RESET_DIR    := $(BUILD)/reset_check

# $(1) output folder, $(2) RTL files
define reset_check_run
	mkdir -p $(1)
	printf '%s\n' $(2) $(RESET_MODELS) tb/rxe_reset_check_tb.sv > $(1)/files.f
	$(SIM) sim -f $(1)/files.f --top rxe_reset_check_tb --threads $(SIM_THREADS) > $(1)/sim.log 2>&1 || true
	@grep -h "RESET CHECK\|rror" $(1)/sim.log | head -20
endef

.PHONY: reset-check reset-check-selftest
reset-check:
	$(call reset_check_run,$(RESET_DIR),$(RESET_RTL))
	@tail -5 $(RESET_DIR)/sim.log | grep -q "^RESET CHECK PASS" || { echo "reset check failed, see $(RESET_DIR)/sim.log"; exit 1; }

# A copy of the reset synchronizer whose stages have lost their reset
# releases a reset that never took hold, so the logic behind it keeps
# unknown state, which the check must catch
RESET_SPOILED := $(RESET_DIR)/selftest/rxe_reset_synchronizer.sv

reset-check-selftest:
	mkdir -p $(RESET_DIR)/selftest
	grep -v "stage[12] <= 1'b0;" rtl/common/rxe_reset_synchronizer.sv > $(RESET_SPOILED)
	! cmp -s $(RESET_SPOILED) rtl/common/rxe_reset_synchronizer.sv
	$(call reset_check_run,$(RESET_DIR)/selftest,$(filter-out rtl/common/rxe_reset_synchronizer.sv,$(RESET_RTL)) $(RESET_SPOILED))
	@if tail -5 $(RESET_DIR)/selftest/sim.log | grep -q "^RESET CHECK PASS"; then \
	  echo "selftest: a reset that never took hold passed the reset check"; exit 1; fi
	@echo "selftest: unknown control outputs caught"

# ----------------------------------------------------------------------
# Triggers inside a repetition run
# ----------------------------------------------------------------------

# Regular-expression outcomes of repetition rules whose trigger repeats
# inside the run, at every lane placement. The target fails unless the
# test runs to its summary line with no failed packet.
RETRIGGER_DIR := $(BUILD)/retrigger

.PHONY: retrigger-check
retrigger-check:
	mkdir -p $(RETRIGGER_DIR)
	printf '%s\n' $(RESET_RTL) $(RESET_MODELS) tests/cases/retrigger/rxe_retrigger_tb.sv > $(RETRIGGER_DIR)/files.f
	$(SIM) sim -f $(RETRIGGER_DIR)/files.f --top rxe_retrigger_tb --threads $(SIM_THREADS) > $(RETRIGGER_DIR)/retrigger.log 2>&1 || true
	@grep -h "^RETRIGGER" $(RETRIGGER_DIR)/retrigger.log | tail -3
	@if grep -q "^RETRIGGER FAIL" $(RETRIGGER_DIR)/retrigger.log || ! grep -q "^RETRIGGER PASS [0-9]* packets" $(RETRIGGER_DIR)/retrigger.log; then \
	  echo "FAIL retrigger  see $(RETRIGGER_DIR)/retrigger.log"; exit 1; fi
	@echo "PASS retrigger  $$(grep -h '^RETRIGGER PASS [0-9]* packets' $(RETRIGGER_DIR)/retrigger.log)"

# ----------------------------------------------------------------------
# Reach after a gap
# ----------------------------------------------------------------------

# Opens of every checker on the first bytes after idle cycles inside a
# packet, on every lane. The self-test patches a copy of the checker with
# cluster mutant 94 of the sign-off draw, whose enable the testbench
# forces in checker 1 of engine 2 and then in checker 0 of engine 0, and
# each run must miss packets. The copy with its enable low must pass.
REACH_GAP_DIR        := $(BUILD)/reach_gap
REACH_GAP_CASES      := tests/cases/reach_gap
REACH_GAP_SPOILED    := $(REACH_GAP_DIR)/selftest/rxe_repetition_checker.sv
REACH_GAP_MUTANT_RTL := $(filter-out rtl/engine/rxe_repetition_checker.sv,$(RESET_RTL)) $(REACH_GAP_SPOILED)
REACH_GAP_OTHER      := +define+REACH_GAP_MUTANT_CHECKER=dut.u_engine0.g_checker[0].u_checker

# $(1) output folder, $(2) RTL files, $(3) run name, $(4) defines
define reach_gap_run
	mkdir -p $(1)
	printf '%s\n' $(2) $(RESET_MODELS) $(REACH_GAP_CASES)/rxe_reach_gap_tb.sv > $(1)/files.f
	$(SIM) sim -f $(1)/files.f --top rxe_reach_gap_tb --threads $(SIM_THREADS) $(4) > $(1)/$(3).log 2>&1 || true
	@grep -h "^REACH GAP \(PASS\|FAIL\) [0-9]" $(1)/$(3).log | sed "s/^/$(3): /" | tail -1 \
	  || echo "$(3): no outcome, see $(1)/$(3).log"
endef

.PHONY: reach-gap-check reach-gap-check-selftest
reach-gap-check:
	$(call reach_gap_run,$(REACH_GAP_DIR),$(RESET_RTL),reach_gap,)
	@if grep -q "^REACH GAP FAIL" $(REACH_GAP_DIR)/reach_gap.log || ! grep -q "^REACH GAP PASS [0-9]* packets" $(REACH_GAP_DIR)/reach_gap.log; then \
	  echo "FAIL reach_gap  see $(REACH_GAP_DIR)/reach_gap.log"; exit 1; fi
	@echo "PASS reach_gap  $$(grep -h '^REACH GAP PASS [0-9]* packets' $(REACH_GAP_DIR)/reach_gap.log)"

reach-gap-check-selftest:
	mkdir -p $(REACH_GAP_DIR)/selftest
	cp rtl/engine/rxe_repetition_checker.sv $(REACH_GAP_SPOILED)
	patch -s $(REACH_GAP_SPOILED) $(REACH_GAP_CASES)/mutant94.patch
	! cmp -s $(REACH_GAP_SPOILED) rtl/engine/rxe_repetition_checker.sv
	$(call reach_gap_run,$(REACH_GAP_DIR)/selftest,$(REACH_GAP_MUTANT_RTL),enable_low,)
	$(call reach_gap_run,$(REACH_GAP_DIR)/selftest,$(REACH_GAP_MUTANT_RTL),mutant94,+define+REACH_GAP_MUTANT)
	$(call reach_gap_run,$(REACH_GAP_DIR)/selftest,$(REACH_GAP_MUTANT_RTL),engine0_checker0,+define+REACH_GAP_MUTANT '$(REACH_GAP_OTHER)')
	@grep -q "^REACH GAP PASS [0-9]* packets" $(REACH_GAP_DIR)/selftest/enable_low.log \
	  || { echo "selftest: the patched checker failed the reach gap test with its enable low"; exit 1; }
	@for run in mutant94 engine0_checker0; do \
	  grep -q "^REACH GAP FAIL lane " $(REACH_GAP_DIR)/selftest/$$run.log \
	    && grep -q "^REACH GAP FAIL [0-9]* misses in [0-9]* packets" $(REACH_GAP_DIR)/selftest/$$run.log \
	    || { echo "selftest: $$run passed the reach gap test or gave no outcome, see $(REACH_GAP_DIR)/selftest/$$run.log"; exit 1; }; \
	done
	@echo "selftest: mutant 94 caught in checker 1 of engine 2" \
	  "($$(grep -c '^REACH GAP FAIL lane ' $(REACH_GAP_DIR)/selftest/mutant94.log) packets)" \
	  "and in checker 0 of engine 0 ($$(grep -c '^REACH GAP FAIL lane ' $(REACH_GAP_DIR)/selftest/engine0_checker0.log) packets)"

# ----------------------------------------------------------------------
# Checker setting write cut by a core reset
# ----------------------------------------------------------------------

# Every checker setting loaded before a core reset must come with its
# node. The self-test puts the reset back on the clear of the setting
# slot, the frozen RTL's fault, which the test must catch.
SETTING_DIR     := $(BUILD)/setting_reset
SETTING_SPOILED := $(SETTING_DIR)/selftest/rxe_engine_tables.sv

# $(1) output folder, $(2) RTL files
define setting_reset_run
	mkdir -p $(1)
	printf '%s\n' $(2) $(RESET_MODELS) tests/cases/setting_reset/rxe_setting_reset_tb.sv > $(1)/files.f
	$(SIM) sim -f $(1)/files.f --top rxe_setting_reset_tb --threads $(SIM_THREADS) > $(1)/sim.log 2>&1 || true
	@grep -h "^SETTING RESET" $(1)/sim.log | tail -3
endef

.PHONY: setting-reset setting-reset-selftest
setting-reset:
	$(call setting_reset_run,$(SETTING_DIR),$(RESET_RTL))
	@grep -q "^SETTING RESET PASS" $(SETTING_DIR)/sim.log || { echo "setting reset test failed, see $(SETTING_DIR)/sim.log"; exit 1; }

setting-reset-selftest:
	mkdir -p $(SETTING_DIR)/selftest
	sed "s/^    setting_clear <= setting_write;/    setting_clear <= rst_n ? setting_write : '0;/" \
	  rtl/engine/rxe_engine_tables.sv > $(SETTING_SPOILED)
	! cmp -s $(SETTING_SPOILED) rtl/engine/rxe_engine_tables.sv
	$(call setting_reset_run,$(SETTING_DIR)/selftest,$(filter-out rtl/engine/rxe_engine_tables.sv,$(RESET_RTL)) $(SETTING_SPOILED))
	@if grep -q "^SETTING RESET PASS" $(SETTING_DIR)/selftest/sim.log; then \
	  echo "selftest: a setting loaded without its node passed"; exit 1; fi
	@echo "selftest: a setting loaded without its node caught"

# ----------------------------------------------------------------------
# Gated clock edges
# ----------------------------------------------------------------------

# The cluster testbench runs with a check bound into every clock gate: a
# gated clock may rise only with a rise of its source. Zero-delay
# simulation cannot see an inverted gate clock otherwise. The self-test
# inverts the clock into every gate.
GATE_DIR     := $(BUILD)/clock_gate_check
GATE_TB      := tb/rxe_model_pkg.sv tb/rxe_cluster_tb.sv tb/rxe_clock_gate_checks.sv
GATE_TESTS   := latency directed
GATE_SPOILED := $(GATE_DIR)/selftest/rxe_clock_gate.sv

# $(1) output folder, $(2) RTL files
define clock_gate_run
	mkdir -p $(1)
	printf '%s\n' $(2) $(RESET_MODELS) $(GATE_TB) > $(1)/files.f
	for test in $(GATE_TESTS); do \
	  $(SIM) sim -f $(1)/files.f --top rxe_cluster_tb --threads $(SIM_THREADS) +test=$$test > $(1)/$$test.log 2>&1 || true; \
	  grep -h "^BENCH \(PASS\|FAIL\)" $(1)/$$test.log | tail -1 | sed "s/^/$$test: /"; \
	done
endef

.PHONY: clock-gate-check clock-gate-check-selftest
clock-gate-check:
	$(call clock_gate_run,$(GATE_DIR),$(RESET_RTL))
	@for test in $(GATE_TESTS); do \
	  grep -q "^BENCH PASS" $(GATE_DIR)/$$test.log && ! grep -q "gated clock rose" $(GATE_DIR)/$$test.log \
	    || { echo "clock gate check failed in $$test, see $(GATE_DIR)/$$test.log"; exit 1; }; \
	done
	@echo "CLOCK GATE CHECK PASS: $(GATE_TESTS)"

clock-gate-check-selftest:
	mkdir -p $(GATE_DIR)/selftest
	sed 's/\.CLK  (clk),/.CLK  (~clk),/' rtl/common/rxe_clock_gate.sv > $(GATE_SPOILED)
	! cmp -s $(GATE_SPOILED) rtl/common/rxe_clock_gate.sv
	$(call clock_gate_run,$(GATE_DIR)/selftest,$(filter-out rtl/common/rxe_clock_gate.sv,$(RESET_RTL)) $(GATE_SPOILED))
	@grep -q "gated clock rose" $(GATE_DIR)/selftest/latency.log \
	  || { echo "selftest: inverted gate clocks passed the clock gate check"; exit 1; }
	@echo "selftest: inverted gate clocks caught"

# ----------------------------------------------------------------------
# Core reset checks of review findings DR-26 and DR-27
# ----------------------------------------------------------------------

# Each probe ends with one line, PROBE FAULT where the finding's outcome
# occurred and PROBE CLEAN where it did not. A probe target fails only
# when the simulator prints no such line, and a check passes only on
# PROBE CLEAN, for DR-27 at both core clock rates, 820 MHz and 847 MHz.
# The self-tests bring the old behaviour back in a copy of one RTL file
# and must see PROBE FAULT. The DR-26 copy performs a stale ALERT_TAIL
# write, and the DR-27 copy lets a table write be acknowledged before
# the engines have written its last index.
PROBE_DIR    := $(BUILD)/probes
DR26_DIR     := $(PROBE_DIR)/dr26
DR27_DIR     := $(PROBE_DIR)/dr27
DR26_TB      := tests/cases/dr26_alert_tail/rxe_dr26_alert_tail_tb.sv
DR27_TB      := tests/cases/dr27_reset_after_ack/rxe_dr27_reset_after_ack_tb.sv
DR26_SPOILED := $(DR26_DIR)/selftest/rxe_register_bank.sv
DR27_SPOILED := $(DR27_DIR)/selftest/rxe_table_loader.sv

# $(1) output folder, $(2) RTL files
define dr26_run
	mkdir -p $(1)
	printf '%s\n' $(2) $(RESET_MODELS) $(DR26_TB) > $(1)/files.f
	$(SIM) sim -f $(1)/files.f --top rxe_dr26_alert_tail_tb --threads $(SIM_THREADS) > $(1)/sim.log 2>&1 || true
	@grep -h "^DR26 PROBE \(FAULT\|CLEAN\) " $(1)/sim.log \
	  || { echo "DR-26 probe gave no outcome, see $(1)/sim.log"; exit 1; }
endef

# $(1) output folder, $(2) RTL files
define dr27_run
	mkdir -p $(1)
	printf '%s\n' $(2) $(RESET_MODELS) $(DR27_TB) > $(1)/files.f
	$(SIM) sim -f $(1)/files.f --top rxe_dr27_reset_after_ack_tb --threads $(SIM_THREADS) > $(1)/sim_820.log 2>&1 || true
	$(SIM) sim -f $(1)/files.f --top rxe_dr27_reset_after_ack_tb --threads $(SIM_THREADS) +core_half=0.59 \
	  > $(1)/sim_847.log 2>&1 || true
	@for rate in 820 847; do \
	  grep -h "^DR27 PROBE \(FAULT\|CLEAN\) " $(1)/sim_$$rate.log | sed "s/^/$$rate MHz: /" | grep . \
	    || { echo "DR-27 probe gave no outcome at $$rate MHz, see $(1)/sim_$$rate.log"; exit 1; }; \
	done
endef

.PHONY: dr26-probe dr27-probe dr26-check dr27-check dr26-check-selftest dr27-check-selftest
dr26-probe:
	$(call dr26_run,$(DR26_DIR),$(RESET_RTL))

dr27-probe:
	$(call dr27_run,$(DR27_DIR),$(RESET_RTL))

dr26-check: dr26-probe
	@grep -q "^DR26 PROBE CLEAN " $(DR26_DIR)/sim.log \
	  || { echo "DR-26 check failed, see $(DR26_DIR)/sim.log"; exit 1; }

dr27-check: dr27-probe
	@for rate in 820 847; do \
	  grep -q "^DR27 PROBE CLEAN " $(DR27_DIR)/sim_$$rate.log \
	    || { echo "DR-27 check failed at $$rate MHz, see $(DR27_DIR)/sim_$$rate.log"; exit 1; }; \
	done

dr26-check-selftest:
	mkdir -p $(DR26_DIR)/selftest
	sed '/assign tail_write/s/ && !command_stale//' rtl/cluster/rxe_register_bank.sv > $(DR26_SPOILED)
	! cmp -s $(DR26_SPOILED) rtl/cluster/rxe_register_bank.sv
	$(call dr26_run,$(DR26_DIR)/selftest,$(filter-out rtl/cluster/rxe_register_bank.sv,$(RESET_RTL)) $(DR26_SPOILED))
	@grep -q "^DR26 PROBE FAULT " $(DR26_DIR)/selftest/sim.log \
	  || { echo "selftest: stale ALERT_TAIL writes passed the DR-26 check"; exit 1; }
	@echo "selftest: stale ALERT_TAIL writes caught"

dr27-check-selftest:
	mkdir -p $(DR27_DIR)/selftest
	sed "s/drain_count <= 3'd4;/drain_count <= 3'd0;/" rtl/cluster/rxe_table_loader.sv > $(DR27_SPOILED)
	! cmp -s $(DR27_SPOILED) rtl/cluster/rxe_table_loader.sv
	$(call dr27_run,$(DR27_DIR)/selftest,$(filter-out rtl/cluster/rxe_table_loader.sv,$(RESET_RTL)) $(DR27_SPOILED))
	@for rate in 820 847; do \
	  grep -q "^DR27 PROBE FAULT " $(DR27_DIR)/selftest/sim_$$rate.log \
	    || { echo "selftest: table writes acknowledged before they landed passed the DR-27 check at $$rate MHz"; exit 1; }; \
	done
	@echo "selftest: table writes acknowledged before they landed caught at 820 and 847 MHz"
