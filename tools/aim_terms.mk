# ======================================================================
# aim_terms.mk
# Router sign-off aim against sign-off, path by path
# ======================================================================

AIM_THREADS  := 4
AIM_PATHS    := 10
AIM_DIR      ?= $(BUILD)/study/aim_terms
AIM_SIGNOFF  ?= $(BUILD)/study/c13_slack
AIM_SELFTEST ?= $(BUILD)/study/aim_terms_selftest
AIM_SCRIPT   := tools/aim_terms.tcl

# One shell command. $(1) sign-off output folder, $(2) output folder
define aim_terms_run
mkdir -p $(2) && rm -f $(2)/aim_terms.tsv && \
	FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=$(CLUSTER) FLOW_THREADS=$(AIM_THREADS) \
	FLOW_COMMON_DIR=flow/common FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_OUT_DIR=$(2) FLOW_IN_DB=$(CLUSTER_FINAL_DB) \
	$(CLUSTER_BACKEND_ENV) AIM_STAGE_LOG=$(CLUSTER_FINAL)/final.log AIM_SIGNOFF_DIR=$(1) \
	AIM_PATHS=$(AIM_PATHS) AIM_TABLE=$(2)/aim_terms.tsv \
	  $(call pnr_run,$(2)/aim_terms.run.json) $(AIM_SCRIPT) > $(2)/aim_terms.log 2>&1
endef

# The study reads the final cluster database as it stands and never asks
# make to rebuild it, so that the layout under study cannot change.
# Sign-off slack runs again each time, on the DEF as it stands.
.PHONY: study-aim-terms
study-aim-terms:
	@for file in $(CLUSTER_FINAL_DB) $(CLUSTER_FINAL)/$(CLUSTER).def $(CLUSTER_FINAL)/final.log; do \
	  test -f $$file || { echo "aim terms: missing $$file"; exit 1; }; done
	mkdir -p $(AIM_DIR)
	$(SIGNOFF) run signoff/$(CLUSTER).toml --only slack -j $(AIM_THREADS) --out $(AIM_SIGNOFF) \
	  > $(AIM_DIR)/signoff.log 2>&1 || { tail -20 $(AIM_DIR)/signoff.log; exit 1; }
	$(call aim_terms_run,$(AIM_SIGNOFF),$(AIM_DIR)) \
	  || { tail -25 $(AIM_DIR)/aim_terms.log; echo "aim terms failed, see $(AIM_DIR)/aim_terms.log"; exit 1; }
	@grep "^aim terms" $(AIM_DIR)/aim_terms.log

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

# Three spoiled copies of the sign-off facts: the worst setup endpoint
# taken out, the end line of the FF file taken out, and the first slack
# line of the SS file cut short. Each run must fail with its own message.
AIM_SS_FACTS := timing/func/SS/sta.tsv
AIM_FF_FACTS := timing/func/FF/sta.tsv

.PHONY: study-aim-terms-selftest
study-aim-terms-selftest:
	test -f $(AIM_SIGNOFF)/$(AIM_SS_FACTS) -a -f $(AIM_SIGNOFF)/$(AIM_FF_FACTS) \
	  || { echo "selftest: run make study-aim-terms first"; exit 1; }
	rm -rf $(AIM_SELFTEST)
	for case in endpoint end cut; do \
	  mkdir -p $(AIM_SELFTEST)/$$case/signoff/timing/func/SS $(AIM_SELFTEST)/$$case/signoff/timing/func/FF; \
	  cp $(AIM_SIGNOFF)/$(AIM_SS_FACTS) $(AIM_SELFTEST)/$$case/signoff/$(AIM_SS_FACTS); \
	  cp $(AIM_SIGNOFF)/$(AIM_FF_FACTS) $(AIM_SELFTEST)/$$case/signoff/$(AIM_FF_FACTS); done
	awk -F'\t' 'NR == FNR { if ($$1 == "slack" && $$2 == "max" && (worst == "" || $$5 + 0 < least)) { least = $$5 + 0; worst = $$6 }; next } \
	  !($$1 == "slack" && $$6 == worst)' $(AIM_SIGNOFF)/$(AIM_SS_FACTS) $(AIM_SIGNOFF)/$(AIM_SS_FACTS) \
	  > $(AIM_SELFTEST)/endpoint/signoff/$(AIM_SS_FACTS)
	grep -v '^end$$' $(AIM_SIGNOFF)/$(AIM_FF_FACTS) > $(AIM_SELFTEST)/end/signoff/$(AIM_FF_FACTS)
	awk -F'\t' -v OFS='\t' '$$1 == "slack" && !cut { NF = 6; cut = 1 } 1' $(AIM_SIGNOFF)/$(AIM_SS_FACTS) \
	  > $(AIM_SELFTEST)/cut/signoff/$(AIM_SS_FACTS)
	for case in endpoint end cut; do \
	  ! cmp -s $(AIM_SELFTEST)/$$case/signoff/$(AIM_SS_FACTS) $(AIM_SIGNOFF)/$(AIM_SS_FACTS) \
	    || ! cmp -s $(AIM_SELFTEST)/$$case/signoff/$(AIM_FF_FACTS) $(AIM_SIGNOFF)/$(AIM_FF_FACTS) \
	    || { echo "selftest: case $$case spoiled nothing"; exit 1; }; done
	if $(call aim_terms_run,$(AIM_SELFTEST)/endpoint/signoff,$(AIM_SELFTEST)/endpoint); then \
	  echo "selftest: a missing endpoint passed"; exit 1; fi
	grep -q "sign-off has no max slack at" $(AIM_SELFTEST)/endpoint/aim_terms.log \
	  || { echo "selftest: the missing endpoint was not named"; exit 1; }
	if $(call aim_terms_run,$(AIM_SELFTEST)/end/signoff,$(AIM_SELFTEST)/end); then \
	  echo "selftest: a facts file without its end line passed"; exit 1; fi
	grep -q "has no end line" $(AIM_SELFTEST)/end/aim_terms.log \
	  || { echo "selftest: the missing end line was not named"; exit 1; }
	if $(call aim_terms_run,$(AIM_SELFTEST)/cut/signoff,$(AIM_SELFTEST)/cut); then \
	  echo "selftest: a cut slack line passed"; exit 1; fi
	grep -q "slack line with 6 fields" $(AIM_SELFTEST)/cut/aim_terms.log \
	  || { echo "selftest: the cut slack line was not named"; exit 1; }
	@echo "selftest: missing endpoint, missing end line and cut slack line all caught"
