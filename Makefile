# ---------------------------------------------------------------------------
# Makefile : synthesis, layout and hand-off views of lk_tracker
# ---------------------------------------------------------------------------

SHELL  := /bin/bash
BUILD  := build
THREADS := 4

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
LANE_ABSTRACT_SOURCE ?= 6_final

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
TOP        := lk_tracker
TOP_DIR    := $(BUILD)/$(TOP)
TOP_RTL    := rtl/lk_pkg.sv \
              $(filter-out rtl/lk_pkg.sv $(patsubst %,rtl/%.sv,$(LANE_UNITS)),$(wildcard rtl/lk_*.sv))
TOP_SDC    := $(wildcard constraints/lk_tracker_*.sdc)
TOP_MACROS := $(SRAM_512x64) $(SRAM_256x32)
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
# $(1) level, $(2) RTL, $(3) slow Liberty of macros and partitions,
# $(4) main SDC, $(5) black boxes
define synthesis_rules
$(BUILD)/$(1)/1_synth.stamp: $(3) FORCE
	$$(call write_stamp,$(2) $(3) $(4) tools/synth.tcl $(TECH_LEF) $(CELL_LIB_slow),$(THREADS) $(SYNTHESIS_EFFORT) $(SYNTHESIS_DONT_USE) $(5) $$(shell $(SYNTHESIS_VERSION)))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	rm -rf $(BUILD)/$(1)/1_synth_stages
	SYNTH_TOP=$(1) SYNTH_OUTPUT=$$@ SYNTH_REPORT=$(BUILD)/$(1)/reports/1_synth.txt \
	SYNTH_STAGES=$(BUILD)/$(1)/1_synth_stages \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTHESIS_EFFORT) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LIBS="$(CELL_LIB_slow) $(3)" \
	SYNTH_DONT_USE="$(SYNTHESIS_DONT_USE)" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_RTL="$(2)" SYNTH_SDC=$(4) SYNTH_SDC_DIR=/opt/signoff \
	flock $(BUILD)/$(1)/.lock $(SYNTHESIS) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@tail -12 $(BUILD)/$(1)/logs/1_synth.log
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

# Macro views by level: kit SRAMs, and at the top the lane's abstract
lk_lane_SDC            := $(LANE_SDC)
lk_lane_MACRO_LEF      := $(foreach m,$(LANE_MACROS),$(call sram_lef,$(m)))
$(foreach c,slow typ fast,$(eval lk_lane_MACRO_LIB_$(c) := $(foreach m,$(LANE_MACROS),$(call sram_lib,$(m),$(SRAM_CORNER_$(c))))))

lk_tracker_SDC         := $(TOP_SDC)
lk_tracker_PLACE_SETTINGS := $(ROUTER_SETTINGS)
lk_tracker_MACRO_LEF   := $(foreach m,$(TOP_MACROS),$(call sram_lef,$(m))) $(LANE_VIEWS)/$(LANE).lef
$(foreach c,slow typ fast,$(eval lk_tracker_MACRO_LIB_$(c) := $(foreach m,$(TOP_MACROS),$(call sram_lib,$(m),$(SRAM_CORNER_$(c)))) $(LANE_VIEWS)/$(LANE)_$(c).lib))

# ---------------------------------------------------------------------------
# Level rules
# ---------------------------------------------------------------------------
# Inputs of each stage beyond its upstream result and its shared script
FLOORPLAN_INPUTS = flow/common/tracks.tcl flow/common/scan_swap.tcl flow/$(1)/floorplan.tcl \
                   flow/$(1)/pdn.tcl $($(1)_SDC)
PLACE_INPUTS     = flow/common/scan_stitch.tcl $($(1)_SDC) $($(1)_PLACE_SETTINGS)
GROUTE_INPUTS    = flow/common/route_layers.tcl $($(1)_SDC)
CTS_INPUTS       = flow/$(1)/clock.tcl $($(1)_SDC)
ROUTE_INPUTS     = flow/common/route_layers.tcl flow/common/repair_routed.tcl \
                   $(wildcard flow/$(1)/repair_routed_*.tcl) $($(1)_SDC)
FINAL_INPUTS     = $($(1)_SDC)

# $(1) level, $(2) target prefix, $(3) RTL, $(4) black boxes
define level_rules
$(call synthesis_rules,$(1),$(3),$($(1)_MACRO_LIB_slow),$(firstword $($(1)_SDC)),$(4))

$(call stage_rules,$(1),2_floorplan,floorplan,$(BUILD)/$(1)/1_synth.v,$(FLOORPLAN_INPUTS))
$(call stage_rules,$(1),3_place,place,$(BUILD)/$(1)/2_floorplan.odb,$(PLACE_INPUTS))
$(call stage_rules,$(1),3_groute,groute,$(BUILD)/$(1)/3_place.odb,$(GROUTE_INPUTS))
$(call stage_rules,$(1),4_cts,cts,$(BUILD)/$(1)/3_place.odb,$(CTS_INPUTS))
$(call stage_rules,$(1),5_route,route,$(BUILD)/$(1)/4_cts.odb,$(ROUTE_INPUTS))
$(call stage_rules,$(1),6_final,final,$(BUILD)/$(1)/5_route.odb,$(FINAL_INPUTS))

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
# Lane abstract
# ---------------------------------------------------------------------------
# One session for each corner, since a session with several corners writes
# the slow clock-to-output into the fast view.
LANE_VIEW_FILES := $(LANE_VIEWS)/$(LANE).lef \
                   $(foreach c,slow typ fast,$(LANE_VIEWS)/$(LANE)_$(c).lib)

$(LANE_VIEWS)/abstract.stamp: $(LANE_DIR)/$(LANE_ABSTRACT_SOURCE).odb FORCE
	$(call write_stamp,$(LANE_DIR)/$(LANE_ABSTRACT_SOURCE).odb flow/common/abstract.tcl flow/common/setup.tcl $(LANE_SDC),$(LANE_ABSTRACT_SOURCE) $(shell $(ROUTER_VERSION)))

$(LANE_VIEW_FILES): $(LANE_VIEWS)/abstract.stamp
	@mkdir -p $(LANE_DIR)/logs
	for corner in slow typ fast; do \
	  FLOW_DESIGN=$(LANE) FLOW_BLOCK_DIR=flow/$(LANE) FLOW_RESULTS=$(LANE_DIR) \
	  FLOW_INPUT=$(LANE_DIR)/$(LANE_ABSTRACT_SOURCE).odb FLOW_STAGE=abstract \
	  FLOW_VIEWS=$(LANE_VIEWS) FLOW_CORNER=$$corner FLOW_THREADS=$(THREADS) \
	  FLOW_SDC=$(firstword $(LANE_SDC)) \
	  FLOW_MACRO_LEF="$(lk_lane_MACRO_LEF)" FLOW_MACRO_LIB_SLOW="$(lk_lane_MACRO_LIB_slow)" \
	  FLOW_MACRO_LIB_TYP="$(lk_lane_MACRO_LIB_typ)" FLOW_MACRO_LIB_FAST="$(lk_lane_MACRO_LIB_fast)" \
	  flock $(LANE_DIR)/.lock $(ROUTER) $(ROUTER_LOG) $(LANE_DIR)/logs/abstract_$$corner.log flow/common/abstract.tcl > /dev/null \
	    || { tail -30 $(LANE_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	done

lane-abstract: $(LANE_VIEW_FILES)

# ---------------------------------------------------------------------------
# Lane ECO
# ---------------------------------------------------------------------------
$(LANE_DIR)/7_eco.stamp: $(LANE_DIR)/6_final.odb FORCE
	$(call write_stamp,$(LANE_DIR)/6_final.odb flow/$(LANE)/eco.tcl flow/common/setup.tcl flow/common/route_layers.tcl flow/common/repair_routed.tcl $(LANE_SDC),$(THREADS) $(shell $(ROUTER_VERSION)))

$(LANE_DIR)/7_eco.odb: $(LANE_DIR)/7_eco.stamp
	FLOW_DESIGN=$(LANE) FLOW_BLOCK_DIR=flow/$(LANE) FLOW_RESULTS=$(LANE_DIR) \
	FLOW_INPUT=$(LANE_DIR)/6_final.odb FLOW_STAGE=7_eco FLOW_THREADS=$(THREADS) \
	FLOW_SDC=$(firstword $(LANE_SDC)) \
	FLOW_MACRO_LEF="$(lk_lane_MACRO_LEF)" FLOW_MACRO_LIB_SLOW="$(lk_lane_MACRO_LIB_slow)" \
	FLOW_MACRO_LIB_TYP="$(lk_lane_MACRO_LIB_typ)" FLOW_MACRO_LIB_FAST="$(lk_lane_MACRO_LIB_fast)" \
	flock $(LANE_DIR)/.lock $(ROUTER) $(ROUTER_LOG) $(LANE_DIR)/logs/7_eco.log flow/$(LANE)/eco.tcl > /dev/null \
	  || { tail -30 $(LANE_DIR)/logs/7_eco.log; exit 1; }

lane-eco: $(LANE_DIR)/7_eco.odb

.PHONY: lane-eco

# ---------------------------------------------------------------------------
# Exit rules of the routed levels
# ---------------------------------------------------------------------------
# Unrouted nets, router violations, supplies, macros, constraints and slack
# in both modes at both corners; a miss fails unless signoff/pending lists it.
define route_check_rules
$(2)-route-check: $(BUILD)/$(1)/6_final.odb
	FLOW_DESIGN=$(1) FLOW_BLOCK_DIR=flow/$(1) FLOW_RESULTS=$(BUILD)/$(1) \
	FLOW_INPUT=$(BUILD)/$(1)/6_final.odb FLOW_STAGE=check FLOW_THREADS=$(THREADS) \
	FLOW_SDC="$(firstword $($(1)_SDC))" \
	FLOW_MACRO_LEF="$($(1)_MACRO_LEF)" FLOW_MACRO_LIB_SLOW="$($(1)_MACRO_LIB_slow)" \
	FLOW_MACRO_LIB_TYP="$($(1)_MACRO_LIB_typ)" FLOW_MACRO_LIB_FAST="$($(1)_MACRO_LIB_fast)" \
	CHECK_SPEF=$(BUILD)/$(1)/6_final.spef CHECK_DRC_REPORT=$(BUILD)/$(1)/reports/5_route_repair_drc.rpt \
	CHECK_ROUTER="$(ROUTER)" CHECK_ROUTER_LOG="$(ROUTER_LOG)" \
	scripts/check_routed

.PHONY: $(2)-route-check
endef

$(eval $(call route_check_rules,$(LANE),lane))
$(eval $(call route_check_rules,$(TOP),top))

# ---------------------------------------------------------------------------
# Floorplan and scan targets of the placed lane
# ---------------------------------------------------------------------------
LANE_CHECK_DEF ?= $(LANE_DIR)/3_place.def

lane-check: $(if $(filter $(LANE_DIR)/3_place.def,$(LANE_CHECK_DEF)),$(LANE_DIR)/3_place.odb,$(LANE_CHECK_DEF))
	CHECK_DEF=$(LANE_CHECK_DEF) CHECK_SETUP=flow/$(LANE)/setup.tcl \
	CHECK_LEF="$(TECH_LEF) $(CELL_LEF) $(lk_lane_MACRO_LEF)" \
	$(VIEWER) scripts/check_floorplan_lane

.PHONY: lane-abstract lane-check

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
# Pictures of the placed levels
# ---------------------------------------------------------------------------
# $(1) level, $(2) target prefix, $(3) microns a pixel
define picture_rules
$(2)-picture: $(BUILD)/$(1)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/3_place.def \
	PICTURE_LEF="$(TECH_LEF) $(CELL_LEF) $($(1)_MACRO_LEF)" \
	PICTURE_RESOLUTION=$(3) PICTURE_OUTPUT=$(BUILD)/$(1)/placed.png \
	$(VIEWER) flow/common/picture.tcl

.PHONY: $(2)-picture
endef

$(eval $(call picture_rules,$(LANE),lane,1.5))
$(eval $(call picture_rules,$(TOP),top,4.0))

include tools/equivalence.mk

# ---------------------------------------------------------------------------
# Sign-off of both levels
# ---------------------------------------------------------------------------
# Every level from its RTL to GDS, the command's whole run on the lane and
# then on the top, and the project's own checks. Every step runs, so that
# one failure still leaves the other reports, and the target fails at the
# end if any did.
SIGNOFF_STEPS := lane-gds lane-abstract lane-route-check top-gds top-route-check \
                 lane-scan-flush top-scan-flush four-state flat-timing bus-figures \
                 top-utilization

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for level in $(LANE) $(TOP); do \
	  $(SIGNOFF) run signoff/$$level.toml || failed="$$failed signoff-$$level"; \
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
