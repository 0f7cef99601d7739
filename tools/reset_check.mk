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
# Known misses
# ----------------------------------------------------------------------

# The second trigger inside a repetition run is a listed miss: the test
# checks the regular-expression outcome, which the design does not give.
# The target passes while the miss is as listed (one payload matched,
# the other missed), and fails if the test cannot run or the outcome
# changes, so that the list is kept true.
MISS_DIR := $(BUILD)/known_misses

.PHONY: known-misses
known-misses:
	mkdir -p $(MISS_DIR)
	printf '%s\n' $(RESET_RTL) $(RESET_MODELS) tests/cases/retrigger/rxe_retrigger_tb.sv > $(MISS_DIR)/files.f
	$(SIM) sim -f $(MISS_DIR)/files.f --top rxe_retrigger_tb --threads $(SIM_THREADS) > $(MISS_DIR)/retrigger.log 2>&1 || true
	@grep -h "^RETRIGGER" $(MISS_DIR)/retrigger.log
	@grep -q "^RETRIGGER PASS userxuseryz1234" $(MISS_DIR)/retrigger.log \
	  && grep -q "^RETRIGGER FAIL userqquservwxyzz1234" $(MISS_DIR)/retrigger.log \
	  || { echo "known misses: the retrigger outcome is not as listed, see $(MISS_DIR)/retrigger.log"; exit 1; }
	@echo "known misses: DR-17 second trigger inside a repetition run, still missed"
