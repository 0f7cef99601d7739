# ======================================================================
# rules.mk
# Synthesis and layout stages of the cluster top
# ======================================================================

CLUSTER       := rxe_cluster
CLUSTER_DIR   := $(BUILD)/$(CLUSTER)
CLUSTER_RTL   ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/cluster/*.sv))
CLUSTER_SDC   ?= constraints/rxe_cluster.sdc
CLUSTER_NET   := $(CLUSTER_DIR)/synth/$(CLUSTER).v
CLUSTER_SYNCS := $(CLUSTER_DIR)/synth/synchronizers.tsv

# The engine enters as a hardened block, by its abstract and slow view.
# Both come from one rule of the engine's views.
ENGINE_VIEW ?= $(ENGINE_VIEWS)/rxe_engine
ENGINE_LEF  := $(ENGINE_VIEW).lef
ENGINE_LIB  := $(ENGINE_VIEW)_ss.lib

$(ENGINE_LIB): $(ENGINE_LEF) ;

CLUSTER_HOOKS      := tools/cluster_hooks.tcl
CLUSTER_FLOORPLAN  := $(addprefix flow/$(CLUSTER)/,macros.tcl pins.tcl power.tcl)
CLUSTER_ENGINE_ENV := FLOW_ENGINE_LEF=$(ENGINE_LEF) FLOW_ENGINE_LIB=$(ENGINE_LIB) \
                      FLOW_CLUSTER_HOOKS=$(CLUSTER_HOOKS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(eval $(call synthesis_stage,$(CLUSTER),$(CLUSTER_RTL),$(CLUSTER_SDC),$(ENGINE_LIB)))

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

$(eval $(call layout_stage,$(CLUSTER),floorplan,flow/$(CLUSTER)/floorplan.tcl,,$(CLUSTER_NET) $(CLUSTER_FLOORPLAN) $(ENGINE_LEF) $(ENGINE_LIB) $(CLUSTER_HOOKS),FLOW_NETLIST=$(CLUSTER_NET) $(CLUSTER_ENGINE_ENV)))
$(eval $(call layout_stage,$(CLUSTER),scan,flow/common/scan_swap.tcl,$(CLUSTER_DIR)/floorplan/$(CLUSTER).odb,flow/common/scan.tcl $(CLUSTER_SYNCS),FLOW_SYNCHRONIZERS=$(CLUSTER_SYNCS)))
$(eval $(call layout_stage,$(CLUSTER),place,flow/$(CLUSTER)/place.tcl,$(CLUSTER_DIR)/scan/$(CLUSTER).odb,$(CLUSTER_SDC) $(SDC_DIR)/sdc.tcl $(ENGINE_LIB) $(CLUSTER_HOOKS),FLOW_SDC=$(CLUSTER_SDC) $(CLUSTER_ENGINE_ENV)))

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

CLUSTER_PICTURE := $(CLUSTER_DIR)/placed.png

$(eval $(call layout_picture,$(CLUSTER),$(CLUSTER_DIR)/place/$(CLUSTER).def,$(CLUSTER_PICTURE),$(ENGINE_LEF)))

.PHONY: cluster-synth cluster-floorplan cluster-scan cluster-place
cluster-synth:     $(CLUSTER_NET)
cluster-floorplan: $(CLUSTER_DIR)/floorplan/$(CLUSTER).odb
cluster-scan:      $(CLUSTER_DIR)/scan/$(CLUSTER).odb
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
	for stage in floorplan scan place; do \
	  cp $(CLUSTER_DIR)/$$stage/$$stage.log tools/logs/$(RUN)/; done
	cp $(CLUSTER_DIR)/place/setup_paths.rpt $(CLUSTER_DIR)/place/failing_paths.tsv \
	   $(CLUSTER_DIR)/place/aim_failing_paths.tsv tools/logs/$(RUN)/
	cp $(CLUSTER_DIR)/place/timing.rpt $(CLUSTER_DIR)/place/aim_timing.rpt \
	   $(CLUSTER_DIR)/place/clocks.rpt $(CLUSTER_DIR)/place/strip.rpt \
	   $(CLUSTER_DIR)/place/area.rpt $(CLUSTER_DIR)/place/macros.rpt \
	   $(CLUSTER_DIR)/scan/scan_swap.rpt $(CLUSTER_DIR)/scan/scan_check.rpt \
	   $(CLUSTER_DIR)/floorplan/taps.rpt runs/$(RUN)/
	cp $(CLUSTER_DIR)/synth/inputs.sha256 tools/logs/$(RUN)/synth_inputs.sha256
	cp $(CLUSTER_DIR)/place/inputs.sha256 tools/logs/$(RUN)/place_inputs.sha256
