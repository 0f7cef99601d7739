# ======================================================================
# rules.mk
# Synthesis and layout stages of the cluster top
# ======================================================================

CLUSTER     := rxe_cluster
CLUSTER_DIR := $(BUILD)/$(CLUSTER)
CLUSTER_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/cluster/*.sv))
CLUSTER_SDC ?= constraints/rxe_cluster.sdc
CLUSTER_NET := $(CLUSTER_DIR)/synth/$(CLUSTER).v

# The engine enters as a hardened block, by its abstract and slow view.
# Both come from one rule of the engine's views.
ENGINE_VIEW ?= $(ENGINE_VIEWS)/rxe_engine
ENGINE_LEF  := $(ENGINE_VIEW).lef
ENGINE_LIB  := $(ENGINE_VIEW)_ss.lib

$(ENGINE_LIB): $(ENGINE_LEF) ;

CLUSTER_SYNTH_SCRIPT := tools/synthesis_cluster.tcl
CLUSTER_HOOKS        := tools/cluster_hooks.tcl
CLUSTER_FLOORPLAN    := $(addprefix flow/$(CLUSTER)/,macros.tcl pins.tcl power.tcl)
CLUSTER_ENGINE_ENV   := FLOW_ENGINE_LEF=$(ENGINE_LEF) FLOW_ENGINE_LIB=$(ENGINE_LIB) \
                        FLOW_CLUSTER_HOOKS=$(CLUSTER_HOOKS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(CLUSTER_DIR)/synth/inputs.sha256: FORCE $(ENGINE_LIB)
	$(call content_stamp,$@,$(CLUSTER_RTL) $(CLUSTER_SYNTH_SCRIPT) $(CLUSTER_SDC) $(SDC_DIR)/sdc.tcl $(ENGINE_LIB),$(SYNTH) $(THREADS) $(CLUSTER_RTL) $(ENGINE_LIB))

$(CLUSTER_NET): private SYNTH_SCRIPT := $(CLUSTER_SYNTH_SCRIPT)
$(CLUSTER_NET): $(CLUSTER_DIR)/synth/inputs.sha256
	rm -f $@
	printf '%s\n' $(CLUSTER_RTL) > $(@D)/files.f
	$(call synth_run,$(@D)/synth.run.json) $(CLUSTER) $(@D)/files.f $(CLUSTER_SDC) $(SDC_DIR) \
	  $(@D) $(PLATFORM_DIR) $(THREADS) $(ENGINE_LIB) > $(@D)/synth.log 2>&1 \
	  || { tail -25 $(@D)/synth.log; echo "$(CLUSTER) synthesis failed, see $(@D)/synth.log"; exit 1; }
	@if grep -E '$(SYNTH_LOG_FAULTS)' $(@D)/synth.log; then rm -f $@; echo "constraint faults in synthesis"; exit 1; fi
	@grep -h "cells\|worst slack" $(@D)/synth.log | head -4

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

$(eval $(call layout_stage,$(CLUSTER),floorplan,flow/$(CLUSTER)/floorplan.tcl,,$(CLUSTER_NET) $(CLUSTER_FLOORPLAN) $(ENGINE_LEF) $(ENGINE_LIB) $(CLUSTER_HOOKS),FLOW_NETLIST=$(CLUSTER_NET) $(CLUSTER_ENGINE_ENV)))
$(eval $(call layout_stage,$(CLUSTER),place,flow/$(CLUSTER)/place.tcl,$(CLUSTER_DIR)/floorplan/$(CLUSTER).odb,$(CLUSTER_SDC) $(SDC_DIR)/sdc.tcl $(ENGINE_LIB) $(CLUSTER_HOOKS),FLOW_SDC=$(CLUSTER_SDC) $(CLUSTER_ENGINE_ENV)))

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

CLUSTER_PICTURE := $(CLUSTER_DIR)/placed.png

$(CLUSTER_DIR)/picture.sha256: FORCE $(CLUSTER_DIR)/place/$(CLUSTER).odb
	$(call content_stamp,$@,flow/$(CLUSTER)/picture.tcl $(CLUSTER_DIR)/place/$(CLUSTER).def $(ENGINE_LEF),$(VIEWER))

$(CLUSTER_PICTURE): $(CLUSTER_DIR)/picture.sha256
	rm -f $@
	FLOW_PLATFORM_DIR=$(PLATFORM_DIR) $(CLUSTER_ENGINE_ENV) \
	FLOW_DEF=$(CLUSTER_DIR)/place/$(CLUSTER).def FLOW_IMAGE=$(abspath $@) \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit flow/$(CLUSTER)/picture.tcl > $(@D)/picture.log 2>&1
	@test -s $@ || { echo "no picture written, see $(@D)/picture.log"; exit 1; }

.PHONY: cluster-synth cluster-floorplan cluster-place
cluster-synth:     $(CLUSTER_NET)
cluster-floorplan: $(CLUSTER_DIR)/floorplan/$(CLUSTER).odb
cluster-place:     $(CLUSTER_DIR)/place/$(CLUSTER).odb $(CLUSTER_PICTURE)

# ----------------------------------------------------------------------
# Run records
# ----------------------------------------------------------------------

# Copies the logs of the last cluster run under tools/logs/RUN and its
# reports under runs/RUN, for a run that decided something
.PHONY: cluster-record
cluster-record:
	@test -n "$(RUN)" || { echo "name the run: make cluster-record RUN=C02"; exit 1; }
	mkdir -p tools/logs/$(RUN) runs/$(RUN)
	cp $(CLUSTER_DIR)/synth/synth.log tools/logs/$(RUN)/
	for stage in floorplan place; do \
	  cp $(CLUSTER_DIR)/$$stage/$$stage.log tools/logs/$(RUN)/; done
	cp $(CLUSTER_DIR)/place/setup_paths.rpt $(CLUSTER_DIR)/place/failing_paths.tsv \
	   $(CLUSTER_DIR)/place/aim_failing_paths.tsv tools/logs/$(RUN)/
	cp $(CLUSTER_DIR)/place/timing.rpt $(CLUSTER_DIR)/place/aim_timing.rpt \
	   $(CLUSTER_DIR)/place/clocks.rpt $(CLUSTER_DIR)/place/strip.rpt \
	   $(CLUSTER_DIR)/place/area.rpt $(CLUSTER_DIR)/place/macros.rpt \
	   $(CLUSTER_DIR)/floorplan/taps.rpt runs/$(RUN)/
	cp $(CLUSTER_DIR)/synth/inputs.sha256 tools/logs/$(RUN)/synth_inputs.sha256
	cp $(CLUSTER_DIR)/place/inputs.sha256 tools/logs/$(RUN)/place_inputs.sha256
