# ---------------------------------------------------------------------------
# equivalence.mk : equivalence of each level's last netlist with its RTL
# ---------------------------------------------------------------------------

EQCHECK     := eqcheck
EQCHECK_REF := gatesyn ref
EQCHECK_JOB := tclsh tools/eqcheck_job.tcl

# The check takes the netlist that the flow wrote last. A database without
# a netlist beside it is written out by the router first.
EQCHECK_STAGES := 1_synth.v 3_place.odb 4_cts.odb 5_route.odb 6_final.v

# Scan is held off and the chain outputs are left out on both sides,
# because the chains are stitched after synthesis and the RTL ties them to 0.
EQCHECK_CONSTANTS := scan_en 0 test_mode 0
EQCHECK_REMOVED   := scan_out

# ---------------------------------------------------------------------------
# Lane
# ---------------------------------------------------------------------------
lk_lane_EQCHECK_RTL    = $(LANE_RTL)
lk_lane_EQCHECK_BOXES  :=
lk_lane_EQCHECK_LIBS   = $(CELL_LIB_slow) $(lk_lane_MACRO_LIB_slow)
lk_lane_EQCHECK_CLOCKS := clk
lk_lane_EQCHECK_RULE   := on
lk_lane_EQCHECK_WALL   := 1200
lk_lane_EQCHECK_HINTS  ?= $(BUILD)/$(LANE)/1_synth_hints

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
# The lanes are boxes compared at their pins, with the ports of their RTL.
# With two clocks the control rule is off, so glitches on clocks and resets
# and the crossings between clk and lite_clk go unchecked by this step.
lk_tracker_EQCHECK_RTL    = $(TOP_RTL) rtl/$(LANE).sv
lk_tracker_EQCHECK_BOXES  := $(LANE)
lk_tracker_EQCHECK_LIBS   = $(CELL_LIB_slow) $(foreach m,$(TOP_MACROS),$(call sram_lib,$(m),$(SRAM_CORNER_slow)))
lk_tracker_EQCHECK_CLOCKS := clk lite_clk
lk_tracker_EQCHECK_RULE   := off
lk_tracker_EQCHECK_WALL   := 900
lk_tracker_EQCHECK_HINTS  ?= $(BUILD)/$(TOP)/1_synth_hints

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
# The newest netlist of a level, unless NAME_EQCHECK_NETLIST names one
eqcheck_source  = $(or $($(1)_EQCHECK_NETLIST),$(firstword $(shell ls -t -d $(addprefix $(BUILD)/$(1)/,$(EQCHECK_STAGES)) 2>/dev/null)))
eqcheck_netlist = $(if $(filter %.odb,$(1)),$(2)/in/$(basename $(notdir $(1))).v,$(1))

# eqcheck refuses a path through a link, so it runs in the real folder with
# its inputs one folder below. The stages that synthesis keeps guide its
# search (a lane took 17 s with them against 5 min without), and nothing in
# them is taken on trust. The hints of synthesis's clock gates name the
# job keys they need, which the job takes. Only its exit 0 passes.
# $(1) level, $(2) target prefix
define eqcheck_rules
$(2)-equivalence: EQCHECK_DIR      = $(BUILD)/$(1)/eqcheck
$(2)-equivalence: EQCHECK_SOURCE   = $$(call eqcheck_source,$(1))
$(2)-equivalence: EQCHECK_DATABASE = $$(filter %.odb,$$(EQCHECK_SOURCE))
$(2)-equivalence: EQCHECK_NETLIST  = $$(call eqcheck_netlist,$$(EQCHECK_SOURCE),$$(EQCHECK_DIR))
$(2)-equivalence: EQCHECK_HINTS    = $$(wildcard $$($(1)_EQCHECK_HINTS))
$(2)-equivalence:
	@test -n "$$(EQCHECK_SOURCE)" || { echo "EQCHECK $(1): no netlist in $(BUILD)/$(1)"; exit 1; }
	@test -e "$$(EQCHECK_SOURCE)" || { echo "EQCHECK $(1): no file $$(EQCHECK_SOURCE)"; exit 1; }
	@echo "EQCHECK $(1): $$(EQCHECK_SOURCE) against the RTL"
	@rm -rf $$(EQCHECK_DIR)/in $$(EQCHECK_DIR)/job.yaml $$(EQCHECK_DIR)/report.json $$(EQCHECK_DIR)/eqcheck.*
	@mkdir -p $$(EQCHECK_DIR)/in

	$(EQCHECK_REF) --top $(1) --threads $(THREADS) \
	  $$(addprefix --lib ,$$($(1)_EQCHECK_LIBS)) $$(addprefix --blackbox ,$$($(1)_EQCHECK_BOXES)) \
	  $$(addprefix --remove-port ,$(EQCHECK_REMOVED)) --findings $$(EQCHECK_DIR)/in/ref.findings \
	  -o $$(EQCHECK_DIR)/in/ref.v $$($(1)_EQCHECK_RTL) > $$(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -20 $$(EQCHECK_DIR)/ref.log; exit 1; }

	$$(if $$(EQCHECK_DATABASE),printf 'read_db %s\nwrite_verilog %s\n' $$(EQCHECK_DATABASE) $$(EQCHECK_NETLIST) > $$(EQCHECK_DIR)/write_netlist.tcl)
	$$(if $$(EQCHECK_DATABASE),flock -s $(BUILD)/$(1)/.lock \
	  $(ROUTER) $(ROUTER_LOG) $$(EQCHECK_DIR)/write_netlist.log $$(EQCHECK_DIR)/write_netlist.tcl > /dev/null \
	  || { tail -20 $$(EQCHECK_DIR)/write_netlist.log; exit 1; })
	$$(if $$(EQCHECK_HINTS),cp -r $$(EQCHECK_HINTS) $$(EQCHECK_DIR)/in/stages)

	$(EQCHECK_JOB) -top $(1) -folder $$(EQCHECK_DIR) -netlist $$(EQCHECK_NETLIST) \
	  -remove "$(EQCHECK_REMOVED)" -constants "$(EQCHECK_CONSTANTS)" \
	  -libraries "$$(realpath $$($(1)_EQCHECK_LIBS))" -clocks "$$($(1)_EQCHECK_CLOCKS)" \
	  -control_rule $$($(1)_EQCHECK_RULE) -hints "$$(if $$(EQCHECK_HINTS),in/stages)" \
	  -threads $(THREADS) -wall $$($(1)_EQCHECK_WALL)

	@folder=$$$$(realpath $$(EQCHECK_DIR)); \
	  cd $$$$folder && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; \
	  grep -h -E "Found difference|diagnosis:|Verdict:" $$$$folder/eqcheck.out || tail -5 $$$$folder/eqcheck.out; \
	  echo "EQCHECK $(1): exit $$$$status after $$$$SECONDS s"; \
	  exit $$$$status

.PHONY: $(2)-equivalence
endef

$(eval $(call eqcheck_rules,$(LANE),lane))
$(eval $(call eqcheck_rules,$(TOP),top))
