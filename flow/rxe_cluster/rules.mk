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

# ======================================================================
# Cluster back end
# ======================================================================

# Scan chains on the placement, clock tree, routing and the final
# database, netlist and GDS, as for the engine. The engines enter by
# their views at every corner and, in the GDS, by their own layout.
ENGINE_VIEW_DIR     := $(dir $(ENGINE_VIEW))
ENGINE_CORNER_LIBS  := $(addprefix $(ENGINE_VIEW)_,ss.lib tt.lib ff.lib)
CLUSTER_ENGINE_GDS  ?= $(ENGINE_GDS)
CLUSTER_BACKEND_IN  := $(BACKEND_COMMON) flow/$(CLUSTER)/chains.tcl flow/$(CLUSTER)/clocks.tcl $(CLUSTER_SDC) $(SDC_DIR)/sdc.tcl \
                       $(CLUSTER_SYNCS) $(ENGINE_LEF) $(ENGINE_CORNER_LIBS)
CLUSTER_BACKEND_ENV := FLOW_SDC=$(CLUSTER_SDC) FLOW_SYNCHRONIZERS=$(CLUSTER_SYNCS) \
                       FLOW_BACKEND_HOOKS=$(BACKEND_HOOKS) $(CLUSTER_ENGINE_ENV) FLOW_ENGINE_VIEW=$(ENGINE_VIEW)
CLUSTER_FINAL       := $(CLUSTER_DIR)/final
CLUSTER_FINAL_DB    := $(CLUSTER_FINAL)/$(CLUSTER).odb
CLUSTER_GDS         := $(CLUSTER_FINAL)/$(CLUSTER).gds

$(addprefix $(ENGINE_VIEW)_,tt.lib ff.lib): $(ENGINE_LEF) ;

$(eval $(call layout_stage,$(CLUSTER),scan_chains,flow/$(CLUSTER)/scan_chains.tcl,$(CLUSTER_DIR)/place/$(CLUSTER).odb,$(CLUSTER_BACKEND_IN),$(CLUSTER_BACKEND_ENV)))
$(eval $(call layout_stage,$(CLUSTER),cts,flow/$(CLUSTER)/cts.tcl,$(CLUSTER_DIR)/scan_chains/$(CLUSTER).odb,$(CLUSTER_BACKEND_IN),$(CLUSTER_BACKEND_ENV)))
$(eval $(call layout_stage,$(CLUSTER),route,flow/$(CLUSTER)/route.tcl,$(CLUSTER_DIR)/cts/$(CLUSTER).odb,$(CLUSTER_BACKEND_IN),$(CLUSTER_BACKEND_ENV)))
$(eval $(call layout_stage,$(CLUSTER),final,flow/$(CLUSTER)/finish.tcl,$(CLUSTER_DIR)/route/$(CLUSTER).odb,$(CLUSTER_BACKEND_IN),$(CLUSTER_BACKEND_ENV)))

$(CLUSTER_FINAL)/$(CLUSTER).def: $(CLUSTER_FINAL_DB) ;
$(CLUSTER_FINAL)/$(CLUSTER).v: $(CLUSTER_FINAL_DB) ;

# The shift mode in a session of its own, as for the engine
$(CLUSTER_FINAL)/shift.sha256: FORCE $(CLUSTER_FINAL_DB)
	$(call content_stamp,$@,flow/$(CLUSTER)/routed_timing.tcl $(CLUSTER_FINAL_DB) $(FLOW_COMMON) $(LAYOUT_HOOKS) $(CLUSTER_BACKEND_IN),$(PNR_VERSION) $(THREADS))

$(CLUSTER_FINAL)/shift_timing.rpt: $(CLUSTER_FINAL)/shift.sha256
	rm -f $@
	FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=$(CLUSTER) FLOW_THREADS=$(THREADS) \
	FLOW_COMMON_DIR=flow/common FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_OUT_DIR=$(@D) FLOW_IN_DB=$(CLUSTER_FINAL_DB) \
	$(CLUSTER_BACKEND_ENV) SIGNOFF_MODE=shift \
	  $(call pnr_run,$(@D)/shift.run.json) flow/$(CLUSTER)/routed_timing.tcl > $(@D)/shift.log 2>&1 \
	  || { tail -25 $(@D)/shift.log; echo "$(CLUSTER) shift timing failed, see $(@D)/shift.log"; exit 1; }
	@grep -h "^timing" $(@D)/shift.log

# ----------------------------------------------------------------------
# Cluster GDS
# ----------------------------------------------------------------------

# The top is streamed as the engine's, with each engine kept as its
# abstract, and the engine's own GDS then takes the place of that
# abstract. Its kit cells are the top's by name, so they stay one cell.
CLUSTER_STREAM_LEFS  := $(STREAM_LEFS) $(abspath $(ENGINE_LEF))
CLUSTER_STREAM_EMPTY := $(STREAM_EMPTY)|$(ENGINE)
CLUSTER_STREAM_TOP   := $(CLUSTER_FINAL)/$(CLUSTER)_abstract.gds

$(CLUSTER_FINAL)/stream.sha256: FORCE $(CLUSTER_FINAL)/$(CLUSTER).def $(CLUSTER_ENGINE_GDS)
	$(call content_stamp,$@,flow/common/stream.py flow/common/merge_blocks.py $(CLUSTER_FINAL)/$(CLUSTER).def \
	  $(CLUSTER_STREAM_LEFS) $(STREAM_CELLS) $(CLUSTER_ENGINE_GDS),$(STREAMER) $(CLUSTER_STREAM_EMPTY))

$(CLUSTER_GDS): $(CLUSTER_FINAL)/stream.sha256
	rm -f $@ $(CLUSTER_STREAM_TOP)
	$(STREAMER) -zz -r flow/common/stream.py -rd def_file=$(CLUSTER_FINAL)/$(CLUSTER).def -rd gds_file=$(CLUSTER_STREAM_TOP) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CLUSTER_STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" \
	  -rd allow_empty='$(CLUSTER_STREAM_EMPTY)' > $(@D)/stream.log 2>&1 \
	  || { tail -10 $(@D)/stream.log; echo "$(CLUSTER) GDS failed, see $(@D)/stream.log"; exit 1; }
	$(STREAMER) -zz -r flow/common/merge_blocks.py -rd top_file=$(CLUSTER_STREAM_TOP) -rd gds_file=$@ \
	  -rd blocks="$(CLUSTER_ENGINE_GDS)" >> $(@D)/stream.log 2>&1 \
	  || { tail -10 $(@D)/stream.log; echo "$(CLUSTER) block merge failed, see $(@D)/stream.log"; exit 1; }
	rm -f $(CLUSTER_STREAM_TOP)
	@grep "^stream:\|^merge:" $(@D)/stream.log

.PHONY: cluster-scan-chains cluster-cts cluster-route cluster-final cluster-gds
cluster-scan-chains: $(CLUSTER_DIR)/scan_chains/$(CLUSTER).odb
cluster-cts:         $(CLUSTER_DIR)/cts/$(CLUSTER).odb
cluster-route:       $(CLUSTER_DIR)/route/$(CLUSTER).odb
cluster-final:       $(CLUSTER_FINAL_DB) $(CLUSTER_FINAL)/shift_timing.rpt
cluster-gds:         $(CLUSTER_GDS)

# ----------------------------------------------------------------------
# Back-end run records
# ----------------------------------------------------------------------

# Short excerpts of the back-end logs under tools/logs/RUN and the stage
# reports under runs/RUN
.PHONY: cluster-backend-record
cluster-backend-record:
	@test -n "$(RUN)" || { echo "name the run: make cluster-backend-record RUN=C06"; exit 1; }
	mkdir -p tools/logs/$(RUN) runs/$(RUN)
	for stage in $(BACKEND_STAGES); do \
	  grep -v "^read \|^wrote \|^\[INFO" $(CLUSTER_DIR)/$$stage/$$stage.log | grep -v "^ *[0-9]*[a-z?]* *|" \
	    | sed 's|$(BUILD)/|build/|g' | head -120 > tools/logs/$(RUN)/$$stage.log; \
	  sed 's|$(BUILD)/|build/|g' $(CLUSTER_DIR)/$$stage/inputs.sha256 > tools/logs/$(RUN)/$${stage}_inputs.sha256; \
	done
	grep "^stream:\|^merge:" $(CLUSTER_FINAL)/stream.log | sed 's|$(BUILD)/|build/|g' > tools/logs/$(RUN)/stream.log
	for report in scan_chains/chains cts/memory_clocks cts/engine_latency cts/tree_timing cts/repaired_timing \
	    route/global_timing route/repaired_timing final/func_timing final/shift_timing final/area final/rows \
	    final/port_buffers final/engine_latency; do \
	  cp $(CLUSTER_DIR)/$$report.rpt runs/$(RUN)/$$(echo $$report | tr / _).rpt; done
	head -45 $(CLUSTER_FINAL)/func_setup_ss.rpt > tools/logs/$(RUN)/func_setup_ss.rpt
	head -45 $(CLUSTER_FINAL)/func_hold_ff.rpt > tools/logs/$(RUN)/func_hold_ff.rpt
	cp $(CLUSTER_FINAL)/func_failing_paths.tsv tools/logs/$(RUN)/
