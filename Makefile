# ---------------------------------------------------------------------------
# Makefile : synthesis, layout and hand-off views of lk_tracker
# ---------------------------------------------------------------------------

SHELL  := /bin/bash
BUILD  := build

# The release was built at eight threads. Placement and routing repeat
# exactly only at one thread count, so the default is the release's.
THREADS := 8

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT       := $(PDK_ROOT)/ihp-sg13g2
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
CELLS     := $(KIT)/libs.ref/sg13g2_stdcell
SRAMS     := $(KIT)/libs.ref/sg13g2_sram

TECH_LEF  := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF  := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LIB_slow := $(CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ  := $(CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

SRAM_256x32   := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_512x64   := RM_IHPSG13_1P_512x64_c2_bm_bist
sram_lef       = $(SRAMS)/lef/$(1).lef
sram_lib       = $(SRAMS)/lib/$(1)_$(2).lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ  := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

export PDK_ROOT FLOW_HOME
export FLOW_PLATFORM  := $(PLATFORM)
export FLOW_TECH_LEF  := $(TECH_LEF)
export FLOW_CELL_LEF  := $(CELL_LEF)
export FLOW_CELL_LIB_SLOW := $(CELL_LIB_slow)
export FLOW_CELL_LIB_TYP  := $(CELL_LIB_typ)
export FLOW_CELL_LIB_FAST := $(CELL_LIB_fast)

# ---------------------------------------------------------------------------
# Lane
# ---------------------------------------------------------------------------
LANE       := lk_lane
LANE_DIR   := $(BUILD)/$(LANE)
LANE_UNITS := lk_lane lk_lane_ctrl lk_tpl_fetch lk_win_fetch lk_grad lk_warp \
              lk_mismatch lk_solve
LANE_RTL   := rtl/lk_pkg.sv \
              $(wildcard $(patsubst %,rtl/%.sv,$(LANE_UNITS))) \
              rtl/lk_sram_256x32.sv rtl/lk_clock_gate.sv
LANE_SDC   := constraints/lk_lane_func.sdc constraints/lk_lane_shift.sdc
LANE_MACROS := $(SRAM_256x32)

# The lane holds no synchronizer, so no register is kept from gating
LANE_CLOCK_GATE_MIN_BITS := 4
LANE_CLOCK_GATE_MAX_BITS := 8
LANE_CLOCK_GATE_EXCEPT   :=
LANE_ABSTRACT_SOURCE ?= 6_final

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
TOP        := lk_tracker
TOP_DIR    := $(BUILD)/$(TOP)
TOP_RTL    := rtl/lk_pkg.sv \
              $(filter-out rtl/lk_pkg.sv $(patsubst %,rtl/%.sv,$(LANE_UNITS)),$(wildcard rtl/lk_*.sv))
TOP_SDC    := constraints/lk_tracker_func.sdc constraints/lk_tracker_shift.sdc
# Synthesis reads the functional constraints with the scan inputs timed
TOP_SYNTH_SDC := constraints/lk_tracker_synthesis.sdc
TOP_MACROS := $(SRAM_512x64) $(SRAM_256x32)

# The reset synchronizers and every reset copy keep a free-running clock,
# so that a reset is released on the edge that the crossing rules count on.
TOP_CLOCK_GATE_MIN_BITS := 4
TOP_CLOCK_GATE_MAX_BITS := 8
TOP_CLOCK_GATE_EXCEPT   := u_rst_sync.* u_lite_rst_sync.* u_rst_copy_*.* u_lane_rst*.*
LANE_VIEWS := $(LANE_DIR)/abstract

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------
# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change, so a stage reruns on a change of content and never on a touch. The
# top's rules build the lane too, so each level's tools run under a lock.
define write_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

flow_common = flow/common/setup.tcl flow/common/$(1).tcl $(ESTIMATE_SETTINGS)
flow_hooks  = $(wildcard flow/$(1)/setup.tcl flow/$(1)/$(2)_*.tcl)
macro_views = $($(1)_MACRO_LEF) $($(1)_MACRO_LIB_slow) $($(1)_MACRO_LIB_typ) $($(1)_MACRO_LIB_fast)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# Registers that hold through an enable multiplexer get a clock gate, in
# groups of the least width or more, and at most the widest group behind
# one gate, which then drives its registers with no tree of its own.
CLOCK_GATE_CELL := sg13g2_slgcp_1
clock_gating     = $(CLOCK_GATE_CELL) $($(1)_CLOCK_GATE_MIN_BITS) $($(1)_CLOCK_GATE_MAX_BITS) $($(1)_CLOCK_GATE_EXCEPT)

# $(1) level, $(2) RTL, $(3) slow Liberty of macros and partitions,
# $(4) main SDC, $(5) black boxes, $(6) folder (the level's by default)
define synthesis_rules
$(or $(6),$(BUILD)/$(1))/1_synth.stamp: $(3) FORCE
	$$(call write_stamp,$(2) $(3) $(4) $($(1)_SDC) tools/synth.tcl $(TECH_LEF) $(CELL_LIB_slow),$(THREADS) $(SYNTHESIS_EFFORT) $(SYNTHESIS_DONT_USE) $(5) $(call clock_gating,$(1)) $$(shell $(SYNTHESIS_VERSION)))

$(or $(6),$(BUILD)/$(1))/1_synth.v: $(or $(6),$(BUILD)/$(1))/1_synth.stamp
	@mkdir -p $(or $(6),$(BUILD)/$(1))/logs $(or $(6),$(BUILD)/$(1))/reports
	rm -rf $(or $(6),$(BUILD)/$(1))/1_synth_stages $(or $(6),$(BUILD)/$(1))/1_synth_hints
	SYNTH_TOP=$(1) SYNTH_OUTPUT=$$@ SYNTH_REPORT=$(or $(6),$(BUILD)/$(1))/reports/1_synth.txt \
	SYNTH_STAGES=$(or $(6),$(BUILD)/$(1))/1_synth_stages SYNTH_HINTS=$(or $(6),$(BUILD)/$(1))/1_synth_hints \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_MIN_BITS=$($(1)_CLOCK_GATE_MIN_BITS) \
	SYNTH_CLOCK_GATE_MAX_BITS=$($(1)_CLOCK_GATE_MAX_BITS) SYNTH_CLOCK_GATE_EXCEPT="$($(1)_CLOCK_GATE_EXCEPT)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTHESIS_EFFORT) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LIBS="$(CELL_LIB_slow) $(3)" \
	SYNTH_DONT_USE="$(SYNTHESIS_DONT_USE)" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_RTL="$(2)" SYNTH_SDC=$(4) SYNTH_SDC_DIR=/opt/signoff \
	flock $(or $(6),$(BUILD)/$(1))/.lock $(SYNTHESIS) > $(or $(6),$(BUILD)/$(1))/logs/1_synth.log 2>&1 \
	  || { tail -30 $(or $(6),$(BUILD)/$(1))/logs/1_synth.log; exit 1; }
	@tail -12 $(or $(6),$(BUILD)/$(1))/logs/1_synth.log
endef

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# $(1) level, $(2) stage file, $(3) stage script, $(4) upstream result,
# $(5) further inputs
define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(4) $(5) $(call macro_views,$(1)) FORCE
	$$(call write_stamp,$(4) $(call flow_common,$(3)) $(call flow_hooks,$(1),$(3)) $(5) $(call macro_views,$(1)),$(THREADS) $$(shell $(ROUTER_VERSION)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	FLOW_DESIGN=$(1) FLOW_BLOCK_DIR=flow/$(1) FLOW_RESULTS=$(BUILD)/$(1) \
	FLOW_INPUT=$(4) FLOW_STAGE=$(2) FLOW_THREADS=$(THREADS) \
	FLOW_SDC="$(firstword $($(1)_SDC))" FLOW_MODE_SDC="$($(1)_SDC)" \
	FLOW_MACRO_LEF="$($(1)_MACRO_LEF)" FLOW_MACRO_LIB_SLOW="$($(1)_MACRO_LIB_slow)" \
	FLOW_MACRO_LIB_TYP="$($(1)_MACRO_LIB_typ)" FLOW_MACRO_LIB_FAST="$($(1)_MACRO_LIB_fast)" \
	flock $(BUILD)/$(1)/.lock $(ROUTER) $(ROUTER_LOG) $(BUILD)/$(1)/logs/$(2).log flow/common/$(3).tcl > /dev/null \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h -E "^FIGURE|^Total " $(BUILD)/$(1)/logs/$(2).log || true
endef

# Scripted cell changes on a routed level, between its route and its final
# stage, from the change list that $(1)_TIMING_CHANGES names
define timing_eco_rules
$(BUILD)/$(1)/5_eco.stamp: $(BUILD)/$(1)/5_route.odb $($(1)_TIMING_CHANGES) $(call macro_views,$(1)) FORCE
	$$(call write_stamp,$(BUILD)/$(1)/5_route.odb $(BUILD)/$(1)/5_route.spef $($(1)_TIMING_CHANGES) flow/$(1)/timing_eco.tcl \
	  flow/common/eco.tcl flow/common/handoff_parasitics.tcl flow/common/route_layers.tcl $(call flow_common,setup) \
	  $(call flow_hooks,$(1),route) $($(1)_SDC) $(call macro_views,$(1)),$(THREADS) $$(shell $(ROUTER_VERSION)))

$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/5_eco.stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	FLOW_DESIGN=$(1) FLOW_BLOCK_DIR=flow/$(1) FLOW_RESULTS=$(BUILD)/$(1) \
	FLOW_INPUT=$(BUILD)/$(1)/5_route.odb FLOW_STAGE=5_eco FLOW_THREADS=$(THREADS) FLOW_CHANGES=$($(1)_TIMING_CHANGES) \
	FLOW_SDC="$(firstword $($(1)_SDC))" FLOW_MODE_SDC="$($(1)_SDC)" \
	FLOW_MACRO_LEF="$($(1)_MACRO_LEF)" FLOW_MACRO_LIB_SLOW="$($(1)_MACRO_LIB_slow)" \
	FLOW_MACRO_LIB_TYP="$($(1)_MACRO_LIB_typ)" FLOW_MACRO_LIB_FAST="$($(1)_MACRO_LIB_fast)" \
	flock $(BUILD)/$(1)/.lock $(ROUTER) $(ROUTER_LOG) $(BUILD)/$(1)/logs/5_eco.log flow/$(1)/timing_eco.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$(1)/logs/5_eco.log; exit 1; }
	@grep -h -E "^FIGURE" $(BUILD)/$(1)/logs/5_eco.log || true
endef

# Macro views by level: kit SRAMs, and at the top the lane's abstract
lk_lane_SDC            := $(LANE_SDC)
lk_lane_CLOCK_GATE_MIN_BITS := $(LANE_CLOCK_GATE_MIN_BITS)
lk_lane_CLOCK_GATE_MAX_BITS := $(LANE_CLOCK_GATE_MAX_BITS)
lk_lane_CLOCK_GATE_EXCEPT   := $(LANE_CLOCK_GATE_EXCEPT)
lk_lane_MACRO_LEF      := $(foreach m,$(LANE_MACROS),$(call sram_lef,$(m)))
$(foreach c,slow typ fast,$(eval lk_lane_MACRO_LIB_$(c) := $(foreach m,$(LANE_MACROS),$(call sram_lib,$(m),$(SRAM_CORNER_$(c))))))

lk_tracker_SDC         := $(TOP_SDC)
lk_tracker_SYNTH_SDC   := $(TOP_SYNTH_SDC)
lk_tracker_CLOCK_GATE_MIN_BITS := $(TOP_CLOCK_GATE_MIN_BITS)
lk_tracker_CLOCK_GATE_MAX_BITS := $(TOP_CLOCK_GATE_MAX_BITS)
lk_tracker_CLOCK_GATE_EXCEPT   := $(TOP_CLOCK_GATE_EXCEPT)
lk_tracker_PLACE_SETTINGS := $(ROUTER_SETTINGS)
lk_tracker_TIMING_CHANGES := eco/lk_tracker_timing.changes
lk_tracker_MACRO_LEF   := $(foreach m,$(TOP_MACROS),$(call sram_lef,$(m))) $(LANE_VIEWS)/$(LANE).lef
$(foreach c,slow typ fast,$(eval lk_tracker_MACRO_LIB_$(c) := $(foreach m,$(TOP_MACROS),$(call sram_lib,$(m),$(SRAM_CORNER_$(c)))) $(LANE_VIEWS)/$(LANE)_func_$(c).lib))

# ---------------------------------------------------------------------------
# Level rules
# ---------------------------------------------------------------------------
# Inputs of each stage beyond its upstream result and its shared script
FLOORPLAN_INPUTS = flow/common/tracks.tcl flow/common/gate_test_enable.tcl flow/common/scan_swap.tcl flow/$(1)/floorplan.tcl \
                   flow/$(1)/pdn.tcl $($(1)_SDC)
PLACE_INPUTS     = flow/common/scan_stitch.tcl flow/common/spares.tcl $($(1)_SDC) $($(1)_PLACE_SETTINGS)
GROUTE_INPUTS    = flow/common/route_layers.tcl $($(1)_SDC)
CTS_INPUTS       = flow/$(1)/clock.tcl $($(1)_SDC)
ROUTE_INPUTS     = flow/common/route_layers.tcl flow/common/repair_routed.tcl flow/common/handoff_parasitics.tcl \
                   $(wildcard flow/$(1)/repair_routed_*.tcl) $($(1)_SDC)
FINAL_INPUTS     = $($(1)_SDC)

# $(1) level, $(2) target prefix, $(3) RTL, $(4) black boxes
define level_rules
$(call synthesis_rules,$(1),$(3),$($(1)_MACRO_LIB_slow),$(or $($(1)_SYNTH_SDC),$(firstword $($(1)_SDC))),$(4))

$(call stage_rules,$(1),2_floorplan,floorplan,$(BUILD)/$(1)/1_synth.v,$(FLOORPLAN_INPUTS))
$(call stage_rules,$(1),3_place,place,$(BUILD)/$(1)/2_floorplan.odb,$(PLACE_INPUTS))
$(call stage_rules,$(1),3_groute,groute,$(BUILD)/$(1)/3_place.odb,$(GROUTE_INPUTS))
$(call stage_rules,$(1),4_cts,cts,$(BUILD)/$(1)/3_place.odb,$(CTS_INPUTS))
$(call stage_rules,$(1),5_route,route,$(BUILD)/$(1)/4_cts.odb,$(ROUTE_INPUTS))
$(if $($(1)_TIMING_CHANGES),$(call timing_eco_rules,$(1)))
$(call stage_rules,$(1),6_final,final,$(BUILD)/$(1)/$(if $($(1)_TIMING_CHANGES),5_eco,5_route).odb,$(FINAL_INPUTS))

$(2)-synth:     $(BUILD)/$(1)/1_synth.v
$(2)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(2)-place:     $(BUILD)/$(1)/3_place.odb
$(2)-groute:    $(BUILD)/$(1)/3_groute.odb
$(2)-cts:       $(BUILD)/$(1)/4_cts.odb
$(2)-route:     $(BUILD)/$(1)/5_route.odb
$(2)-final:     $(BUILD)/$(1)/6_final.odb
$(2)-gds:       $(BUILD)/$(1)/6_final.gds

$(2)-early: $(BUILD)/$(1)/3_place.odb
	$(SIGNOFF) run signoff/$(1).toml --early $(BUILD)/$(1)/3_place.def

$(2)-clean:
	rm -rf $(BUILD)/$(1)

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-groute $(2)-cts $(2)-route \
        $(2)-final $(2)-gds $(2)-early $(2)-clean
endef

$(eval $(call level_rules,$(LANE),lane,$(LANE_RTL),))
$(eval $(call level_rules,$(TOP),top,$(TOP_RTL),))

# ---------------------------------------------------------------------------
# GDS merge
# ---------------------------------------------------------------------------
GDS_VIEWS := $(CELLS)/gds/sg13g2_stdcell.gds $(SRAMS)/gds/$(SRAM_256x32).gds $(SRAMS)/gds/$(SRAM_512x64).gds

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/common/merge_gds.py
	$(KLAYOUT) -zz -r flow/common/merge_gds.py \
	  -rd def_file=$(BUILD)/$*/6_final.def -rd output=$@ \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd mapping=$(PLATFORM)/sg13g2.map \
	  -rd lef="$(TECH_LEF) $(CELL_LEF) $($*_MACRO_LEF)" \
	  -rd gds="$(GDS_VIEWS) $(if $(filter $(TOP),$*),$(LANE_DIR)/6_final.gds)"
	test -s $@

# ---------------------------------------------------------------------------
# Block views
# ---------------------------------------------------------------------------
# Each level's abstract and netlist, its SPEF at each corner, and its timing
# model and SDC in each mode, from its routed database. One session for each
# mode and corner, since a session with several corners writes the slow
# clock-to-output into the fast view. The functional session of a corner
# writes the SPEF that the shift session of that corner reads.
VIEW_MODES   := func shift
VIEW_CORNERS := slow typ fast

lk_lane_VIEW_SOURCE    := $(LANE_DIR)/$(LANE_ABSTRACT_SOURCE).odb
lk_tracker_VIEW_SOURCE := $(TOP_DIR)/6_final.odb

# $(1) level
view_files = $(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1).v \
             $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(c).spef) \
             $(foreach m,$(VIEW_MODES),$(BUILD)/$(1)/abstract/$(1)_$(m).sdc \
               $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(m)_$(c).lib))

# $(1) level, $(2) target prefix
define abstract_rules
$(BUILD)/$(1)/abstract/abstract.stamp: $($(1)_VIEW_SOURCE) $(call macro_views,$(1)) FORCE
	$$(call write_stamp,$($(1)_VIEW_SOURCE) flow/common/abstract.tcl flow/common/setup.tcl flow/$(1)/setup.tcl $($(1)_SDC) $(call macro_views,$(1)),$(VIEW_MODES) $(VIEW_CORNERS) $$(shell $(ROUTER_VERSION)))

$(call view_files,$(1)) &: $(BUILD)/$(1)/abstract/abstract.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    FLOW_DESIGN=$(1) FLOW_BLOCK_DIR=flow/$(1) FLOW_RESULTS=$(BUILD)/$(1) \
	    FLOW_INPUT=$($(1)_VIEW_SOURCE) FLOW_STAGE=abstract FLOW_THREADS=$(THREADS) \
	    FLOW_VIEWS=$(BUILD)/$(1)/abstract FLOW_VIEWS_TARGET=views \
	    FLOW_MODE=$$$$mode FLOW_CORNER=$$$$corner FLOW_SDC=constraints/$(1)_$$$$mode.sdc \
	    FLOW_MACRO_LEF="$($(1)_MACRO_LEF)" FLOW_MACRO_LIB_SLOW="$($(1)_MACRO_LIB_slow)" \
	    FLOW_MACRO_LIB_TYP="$($(1)_MACRO_LIB_typ)" FLOW_MACRO_LIB_FAST="$($(1)_MACRO_LIB_fast)" \
	    flock $(BUILD)/$(1)/.lock $(ROUTER) $(ROUTER_LOG) $(BUILD)/$(1)/logs/abstract_$$$${mode}_$$$$corner.log \
	      flow/common/abstract.tcl > /dev/null \
	      || { tail -30 $(BUILD)/$(1)/logs/abstract_$$$${mode}_$$$$corner.log; exit 1; }; \
	    grep -h "^FIGURE" $(BUILD)/$(1)/logs/abstract_$$$${mode}_$$$$corner.log || true; \
	  done; \
	done

$(2)-abstract: $(call view_files,$(1))

.PHONY: $(2)-abstract
endef

$(eval $(call abstract_rules,$(LANE),lane))
$(eval $(call abstract_rules,$(TOP),top))

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The merged GDS of the top, and the views of both levels, in one folder.
# The LEF and Liberty views are also committed in views/, which
# views-update renews from a build.
VIEWS_DIR := $(BUILD)/views
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds \
              $(foreach level,$(LANE) $(TOP),$(addprefix $(VIEWS_DIR)/,$(notdir $(call view_files,$(level)))))

$(TOP_DIR)/6_final.gds: $(LANE_DIR)/6_final.gds

$(VIEWS_DIR)/$(TOP).gds: $(TOP_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(LANE)%: $(LANE_DIR)/abstract/$(LANE)%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)%: $(TOP_DIR)/abstract/$(TOP)%
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEW_FILES)

views-update: views
	@mkdir -p views
	cp $(filter %.lef %.lib,$(VIEW_FILES)) views/

.PHONY: views views-update

# ---------------------------------------------------------------------------
# Timing models against extracted timing
# ---------------------------------------------------------------------------
# Each level's model in each mode and corner against the level's own routed
# netlist on the same SPEF: setup and hold at every input, clock-to-output
# at every output and the clock tree arcs against the registers' clock
# arrival. The top's own timing takes the lanes by their models, as its
# sign-off does. Every session runs, and the target fails if any fails.
MODEL_DIR             := $(BUILD)/models
MODEL_LEVELS          ?= $(LANE) $(TOP)
MODEL_PORT_MARGIN_NS  ?= 0.010
MODEL_CLOCK_MARGIN_NS ?= 0.005
MODEL_DRIVERS         ?= 0
MODEL_VIEWS_DIR       ?= $(VIEWS_DIR)

# The top's reset pins are bounded by a maximum delay that leaves out the
# clock latency, which no Liberty arc can carry, so the model times them as
# setup against the clock and the hand-off SDC must restate the bound.
# Their differences are printed and not judged.
MODEL_UNMODELLED := $(TOP)/rst_n $(TOP)/lite_rst_n

model-check: $(filter-out %.gds,$(VIEW_FILES))
	@mkdir -p $(MODEL_DIR)
	@status=0; \
	for level in $(MODEL_LEVELS); do \
	  for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	      session=$${level}_$${mode}_$${corner}; \
	      case $$level.$$corner in \
	        $(LANE).slow) liberty="$(CELL_LIB_slow) $(lk_lane_MACRO_LIB_slow)";; \
	        $(LANE).typ)  liberty="$(CELL_LIB_typ) $(lk_lane_MACRO_LIB_typ)";; \
	        $(LANE).fast) liberty="$(CELL_LIB_fast) $(lk_lane_MACRO_LIB_fast)";; \
	        $(TOP).slow)  liberty="$(CELL_LIB_slow) $(lk_tracker_MACRO_LIB_slow)";; \
	        $(TOP).typ)   liberty="$(CELL_LIB_typ) $(lk_tracker_MACRO_LIB_typ)";; \
	        $(TOP).fast)  liberty="$(CELL_LIB_fast) $(lk_tracker_MACRO_LIB_fast)";; \
	      esac; \
	      for side in extracted model; do \
	        MODEL_SIDE=$$side MODEL_LEVEL=$$level MODEL_MODE=$$mode MODEL_CORNER=$$corner \
	        MODEL_LIBERTY="$$liberty" MODEL_NETLIST=$(VIEWS_DIR)/$$level.v \
	        MODEL_SPEF=$(VIEWS_DIR)/$${level}_$$corner.spef MODEL_SDC=constraints/$${level}_$$mode.sdc \
	        MODEL_VIEW=$(MODEL_VIEWS_DIR)/$$session.lib MODEL_REPORTS=$(MODEL_DIR) \
	        MODEL_PORT_MARGIN_NS=$(MODEL_PORT_MARGIN_NS) MODEL_CLOCK_MARGIN_NS=$(MODEL_CLOCK_MARGIN_NS) \
	        MODEL_DRIVERS=$(MODEL_DRIVERS) MODEL_UNMODELLED="$(MODEL_UNMODELLED)" \
	          $(ROUTER) $(ROUTER_LOG) $(MODEL_DIR)/$${session}_$$side.log scripts/model_check.tcl > /dev/null \
	          || status=1; \
	        grep -h -E "^FIGURE model_.*(largest|_ns |registers)|^MODEL|^Error" $(MODEL_DIR)/$${session}_$$side.log; \
	      done; \
	    done; \
	  done; \
	done; \
	exit $$status

.PHONY: model-check

# ---------------------------------------------------------------------------
# Lane clock landing
# ---------------------------------------------------------------------------
# Where each lane's registers land against the top's register mean, by the
# lane's timing model, on the clock tree stage and on the final layout with
# placement estimates, and on the final layout extracted (the hand-off SPEF
# of each corner unless BALANCE_SPEF_DIR names another folder).
BALANCE_DIR      := $(BUILD)/balance
BALANCE_SPEF_DIR ?= $(VIEWS_DIR)
BALANCE_RUNS     := 4_cts:estimate 6_final:estimate 6_final:extracted

top-clock-balance: $(TOP_DIR)/4_cts.odb $(TOP_DIR)/6_final.odb $(filter %.spef,$(VIEW_FILES))
	@mkdir -p $(BALANCE_DIR)
	@status=0; \
	for corner in slow fast; do \
	  for run in $(BALANCE_RUNS); do \
	    stage=$${run%%:*}; wires=$${run#*:}; label=$${stage}_$${wires}_$$corner; \
	    spef=""; [ $$wires = extracted ] && spef=$(BALANCE_SPEF_DIR)/$(TOP)_$$corner.spef; \
	    FLOW_DESIGN=$(TOP) FLOW_BLOCK_DIR=flow/$(TOP) FLOW_RESULTS=$(BALANCE_DIR) \
	    FLOW_INPUT=$(TOP_DIR)/$$stage.odb FLOW_STAGE=balance FLOW_THREADS=$(THREADS) \
	    FLOW_SDC=$(firstword $(TOP_SDC)) FLOW_MACRO_LEF="$(lk_tracker_MACRO_LEF)" \
	    FLOW_MACRO_LIB_SLOW="$(lk_tracker_MACRO_LIB_slow)" FLOW_MACRO_LIB_TYP="$(lk_tracker_MACRO_LIB_typ)" \
	    FLOW_MACRO_LIB_FAST="$(lk_tracker_MACRO_LIB_fast)" \
	    BALANCE_CORNER=$$corner BALANCE_SPEF=$$spef BALANCE_LABEL=$$label \
	    flock -s $(TOP_DIR)/.lock $(ROUTER) $(ROUTER_LOG) $(BALANCE_DIR)/$$label.log scripts/clock_balance.tcl > /dev/null \
	      || status=1; \
	    grep -h -E "^BALANCE|^Error" $(BALANCE_DIR)/$$label.log; \
	  done; \
	done; \
	exit $$status

.PHONY: top-clock-balance

# ---------------------------------------------------------------------------
# Metal-only ECO
# ---------------------------------------------------------------------------
# A change list on a routed level, written by the generators in scripts/
# from the level's final netlist and DEF, is applied by the level's eco.tcl
# and routed on the frozen layout.
# $(1) level, $(2) base result, $(3) change list, $(4) result folder,
# $(5) stage (7_eco by default), $(6) reach in um around the touched pins
# beyond which the other nets' wires are held in the route (none by default)
define eco_rules
$(4)/$(or $(5),7_eco).stamp: $(2) $(3) FORCE
	$$(call write_stamp,$(2) $(3) flow/$(1)/eco.tcl flow/common/eco.tcl flow/common/handoff_parasitics.tcl flow/common/setup.tcl flow/$(1)/setup.tcl flow/common/route_layers.tcl $(wildcard flow/$(1)/route_pre.tcl) $($(1)_SDC) $(call macro_views,$(1)),$(THREADS) $(6) $$(shell $(ROUTER_VERSION)))

$(4)/$(or $(5),7_eco).odb: $(4)/$(or $(5),7_eco).stamp
	@mkdir -p $(4)/logs $(4)/reports
	FLOW_DESIGN=$(1) FLOW_BLOCK_DIR=flow/$(1) FLOW_RESULTS=$(4) \
	FLOW_INPUT=$(2) FLOW_STAGE=$(or $(5),7_eco) FLOW_THREADS=$(THREADS) FLOW_CHANGES=$(3) FLOW_ECO_HOLD_REACH=$(6) \
	FLOW_SDC="$(firstword $($(1)_SDC))" FLOW_MODE_SDC="$($(1)_SDC)" \
	FLOW_MACRO_LEF="$($(1)_MACRO_LEF)" FLOW_MACRO_LIB_SLOW="$($(1)_MACRO_LIB_slow)" \
	FLOW_MACRO_LIB_TYP="$($(1)_MACRO_LIB_typ)" FLOW_MACRO_LIB_FAST="$($(1)_MACRO_LIB_fast)" \
	flock $(4)/.lock $(ROUTER) $(ROUTER_LOG) $(4)/logs/$(or $(5),7_eco).log flow/$(1)/eco.tcl > /dev/null \
	  || { tail -30 $(4)/logs/$(or $(5),7_eco).log; exit 1; }
	@grep -h -E "^FIGURE" $(4)/logs/$(or $(5),7_eco).log || true

$(4)/$(or $(5),7_eco).gds: $(4)/$(or $(5),7_eco).odb flow/common/merge_gds.py $(if $(filter $(TOP),$(1)),$(LANE_DIR)/6_final.gds)
	$(KLAYOUT) -zz -r flow/common/merge_gds.py \
	  -rd def_file=$(4)/$(or $(5),7_eco).def -rd output=$$@ \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd mapping=$(PLATFORM)/sg13g2.map \
	  -rd lef="$(TECH_LEF) $(CELL_LEF) $($(1)_MACRO_LEF)" \
	  -rd gds="$(GDS_VIEWS) $(if $(filter $(TOP),$(1)),$(LANE_DIR)/6_final.gds)"
	test -s $$@
endef

# The lane's ECO stage is tried on a copy of the lane base with a one-gate
# change list; the released lane carries no change.
LANE_TRIAL_DIR := $(BUILD)/lane_eco_trial
$(eval $(call eco_rules,$(LANE),$(LANE_DIR)/6_final.odb,eco/lk_lane_trial.changes,$(LANE_TRIAL_DIR)))

lane-eco-trial: $(LANE_TRIAL_DIR)/7_eco.gds

.PHONY: lane-eco-trial

# ---------------------------------------------------------------------------
# Exit rules of the routed levels
# ---------------------------------------------------------------------------
# Unrouted nets, router violations, supplies, macros, constraints and slack
# in both modes at both corners; a miss fails unless signoff/pending lists it.
# $(1) level, $(2) target prefix, $(3) routed stage, $(4) its DRC report
define route_check_rules
$(2)-route-check: $(BUILD)/$(1)/$(3).odb
	FLOW_DESIGN=$(1) FLOW_BLOCK_DIR=flow/$(1) FLOW_RESULTS=$(BUILD)/$(1) \
	FLOW_INPUT=$(BUILD)/$(1)/$(3).odb FLOW_STAGE=check FLOW_THREADS=$(THREADS) \
	FLOW_SDC="$(firstword $($(1)_SDC))" \
	FLOW_MACRO_LEF="$($(1)_MACRO_LEF)" FLOW_MACRO_LIB_SLOW="$($(1)_MACRO_LIB_slow)" \
	FLOW_MACRO_LIB_TYP="$($(1)_MACRO_LIB_typ)" FLOW_MACRO_LIB_FAST="$($(1)_MACRO_LIB_fast)" \
	CHECK_SPEF=$(BUILD)/$(1)/$(3).spef CHECK_DRC_REPORT=$(BUILD)/$(1)/reports/$(4) \
	CHECK_ROUTER="$(ROUTER)" CHECK_ROUTER_LOG="$(ROUTER_LOG)" \
	scripts/check_routed

.PHONY: $(2)-route-check
endef

$(eval $(call route_check_rules,$(LANE),lane,6_final,5_route_repair_drc.rpt))
$(eval $(call route_check_rules,$(TOP),top,6_final,$(if $(lk_tracker_TIMING_CHANGES),5_eco_drc.rpt,5_route_repair_drc.rpt)))


# ---------------------------------------------------------------------------
# Floorplan and scan targets of the placed lane
# ---------------------------------------------------------------------------
LANE_CHECK_DEF ?= $(LANE_DIR)/3_place.def

lane-check: $(if $(filter $(LANE_DIR)/3_place.def,$(LANE_CHECK_DEF)),$(LANE_DIR)/3_place.odb,$(LANE_CHECK_DEF))
	CHECK_DEF=$(LANE_CHECK_DEF) CHECK_SETUP=flow/$(LANE)/setup.tcl \
	CHECK_LEF="$(TECH_LEF) $(CELL_LEF) $(lk_lane_MACRO_LEF)" \
	$(VIEWER) scripts/check_floorplan_lane

.PHONY: lane-check

# ---------------------------------------------------------------------------
# Floorplan targets of the placed top
# ---------------------------------------------------------------------------
TOP_CHECK_LEF = $(TECH_LEF) $(CELL_LEF) $(lk_tracker_MACRO_LEF)

top-check: $(TOP_DIR)/3_place.odb
	CHECK_DEF=$(TOP_DIR)/3_place.def CHECK_SETUP=flow/$(TOP)/setup.tcl \
	CHECK_LEF="$(TOP_CHECK_LEF)" CHECK_LANE_DEF=$(LANE_DIR)/2_floorplan.def \
	$(VIEWER) scripts/check_floorplan_top

# Map and region sums of the top's global-route overflow
.PHONY: top-congestion
top-congestion: $(TOP_DIR)/3_groute.odb
	python3 scripts/congestion_map.py $(TOP_DIR)/logs/3_groute.log \
	  $(TOP_DIR)/reports/3_groute_congestion.rpt $(TOP_DIR)/3_groute.def \
	  $(TOP_DIR)/reports/3_groute_congestion.png 8 $(lk_tracker_MACRO_LEF)

top-utilization: $(TOP_DIR)/2_floorplan.odb
	UTILIZATION_DEF=$(TOP_DIR)/2_floorplan.def CHECK_SETUP=flow/$(TOP)/setup.tcl \
	CHECK_LEF="$(TOP_CHECK_LEF)" CHECK_LANE_DEF=$(LANE_DIR)/2_floorplan.def \
	$(VIEWER) scripts/utilization

.PHONY: top-check top-utilization

# ---------------------------------------------------------------------------
# Pictures of the placed and routed levels
# ---------------------------------------------------------------------------
# $(1) level, $(2) target prefix, $(3) microns a pixel
define picture_rules
$(2)-picture: $(BUILD)/$(1)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/3_place.def \
	PICTURE_LEF="$(TECH_LEF) $(CELL_LEF) $($(1)_MACRO_LEF)" \
	PICTURE_RESOLUTION=$(3) PICTURE_OUTPUT=$(BUILD)/$(1)/placed.png \
	$(VIEWER) flow/common/picture.tcl

$(2)-picture-routed: $(BUILD)/$(1)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/6_final.def \
	PICTURE_LEF="$(TECH_LEF) $(CELL_LEF) $($(1)_MACRO_LEF)" \
	PICTURE_RESOLUTION=$(3) PICTURE_OUTPUT=$(BUILD)/$(1)/routed.png \
	$(VIEWER) flow/common/picture.tcl

.PHONY: $(2)-picture $(2)-picture-routed
endef

$(eval $(call picture_rules,$(LANE),lane,1.5))
$(eval $(call picture_rules,$(TOP),top,4.0))

include tools/equivalence.mk

# ---------------------------------------------------------------------------
# Sign-off of both levels
# ---------------------------------------------------------------------------
# Every level from its RTL to GDS, the hand-off views with their boundary
# and model checks, the project's own checks, and the command's whole run on
# the lane, then on the top. Every step runs, so that one failure still
# leaves the other reports, and the target fails at the end if any did.
SIGNOFF_STEPS := lane-gds lane-abstract lane-route-check top-gds top-route-check views model-check \
                 lane-boundary lane-scan-flush top-scan-flush four-state flat-timing bus-figures \
                 top-utilization lane-eco-trial

# The top's run reads the lane's report, so the lane runs first. Only a
# verdict of SIGNOFF PASS passes.
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for level in $(LANE) $(TOP); do \
	  $(SIGNOFF) run signoff/$$level.toml > $(BUILD)/signoff_$$level.log 2>&1; \
	done; \
	for level in $(LANE) $(TOP); do \
	  cat $(BUILD)/signoff_$$level.log; \
	  tail -1 $(BUILD)/signoff_$$level.log | grep -q "^SIGNOFF PASS" || failed="$$failed signoff-$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: signoff

# ---------------------------------------------------------------------------
# Protocol models (outside CI)
# ---------------------------------------------------------------------------
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	bash model/murphi/run.sh

.PHONY: model
include tools/checks.mk
include tools/flat.mk
