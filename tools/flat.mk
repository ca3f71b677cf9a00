# ---------------------------------------------------------------------------
# flat.mk : flat timing and bus figures across both levels
# ---------------------------------------------------------------------------

FLAT_DIR      := $(BUILD)/flat
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_LANES    := u_lane0 u_lane1 u_lane2 u_lane3

# Routed netlists of both levels. The routed sessions read each corner's
# extraction from the hand-off views, with the capacitance that sign-off
# takes at that corner; the nominal files serve only the placed top below.
FLAT_TOP_NETLIST  ?= $(TOP_DIR)/6_final.v
FLAT_TOP_SPEF     ?= $(TOP_DIR)/6_final.spef
FLAT_LANE_NETLIST ?= $(LANE_DIR)/6_final.v
FLAT_LANE_SPEF    ?= $(LANE_DIR)/6_final.spef
FLAT_CORNER_SPEF  := $(filter %.spef,$(VIEW_FILES))

# Drivers with loads and without parasitics that a session accepts
FLAT_UNANNOTATED_MAX ?= 10

# The lane port split is read from the lane's constraints of each mode in
# this folder. A budget miss fails only the lane-boundary target.
FLAT_LANE_CONSTRAINTS ?= constraints
FLAT_BUDGET_VERDICT   ?= 0

# Cells and SRAMs of a corner
flat_liberty = $(CELL_LIB_$(1)) $(foreach m,$(TOP_MACROS),$(call sram_lib,$(m),$(SRAM_CORNER_$(1))))

# ---------------------------------------------------------------------------
# Flat timing sessions
# ---------------------------------------------------------------------------
# One router session a mode and corner, each with its own log. Every session
# runs, and the target fails if any of them fails. The level locks are taken
# shared, so a session never reads a level while its layout is rewritten.
# $(1) output folder, $(2) sessions, $(3) script run after the checks,
# $(4) set where the sessions only serve another report, $(5) model where
# the lanes are timed by their timing model, $(6) a folder of SPEF files by
# level and corner in place of the single files above, $(7) a key prefix:
# a session passes only where it reaches its verdict with no error, and
# its misses stand only where the pending row PREFIX_SESSION lists each of
# them with a slack no worse
define flat_run
	@mkdir -p $(1)
	@status=0; \
	for session in $(2); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  if [ $$corner = slow ]; then liberty="$(call flat_liberty,slow)"; else liberty="$(call flat_liberty,fast)"; fi; \
	  $(if $(filter model,$(5)),liberty="$$liberty $(LANE_VIEWS)/$(LANE)_func_$$corner.lib";) \
	  top_spef=$(if $(6),$(6)/$(TOP)_$$corner.spef,$(FLAT_TOP_SPEF)); \
	  lane_spef=$(if $(6),$(6)/$(LANE)_$$corner.spef,$(FLAT_LANE_SPEF)); \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBERTY="$$liberty" FLAT_SDC=constraints/$(TOP)_$$mode.sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$top_spef \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$$lane_spef FLAT_LANE_VIEW=$(or $(5),netlist) \
	  FLAT_LANE_SDC=$(FLAT_LANE_CONSTRAINTS)/$(LANE)_$$mode.sdc FLAT_BUDGET_VERDICT=$(FLAT_BUDGET_VERDICT) \
	  FLAT_LANE_PATHS="$(FLAT_LANES)" FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
	  FLAT_TOP_PARASITICS=$(or $(FLAT_TOP_PARASITICS),extracted) FLAT_REPORTS=$(1) FLAT_THEN=$(3) \
	  flock -s $(TOP_DIR)/.lock flock -s $(LANE_DIR)/.lock \
	    $(ROUTER) $(ROUTER_LOG) $(1)/$$session.log scripts/flat_timing.tcl > /dev/null; \
	  grep -h -E "^FIGURE|^FLAT|^BUS|^MISS|^Error" $(1)/$$session.log; \
	  $(if $(4),,python3 scripts/listed_misses.py $(1)/$$session.log --verdict "^FLAT $$session (PASS|FAIL) after" \
	    $(if $(7),--key $(7)_$$session) || status=1;) \
	done; \
	exit $(if $(4),0,$$status)
endef

flat-timing: $(FLAT_CORNER_SPEF)
	$(call flat_run,$(FLAT_DIR),$(FLAT_SESSIONS),,,,$(VIEWS_DIR),$(TOP)_flat)

# ---------------------------------------------------------------------------
# Lane boundary
# ---------------------------------------------------------------------------
# Flat timing on the hand-off netlists and SPEF of both levels at each
# corner, with the
# lane port budgets split at every lane pin, after the same sessions with
# the lanes by their timing model, as the top's sign-off times them. The
# model sessions are figures for comparison; the flat ones judge, and a
# miss stands only where the pending list gives it with its figure.
LANE_BOUNDARY_DIR := $(FLAT_DIR)/boundary

lane-boundary: FLAT_BUDGET_VERDICT = 1
lane-boundary: FLAT_TOP_NETLIST = $(VIEWS_DIR)/$(TOP).v
lane-boundary: FLAT_LANE_NETLIST = $(VIEWS_DIR)/$(LANE).v
lane-boundary: $(filter %.v %.spef %.lib,$(VIEW_FILES))
	$(call flat_run,$(LANE_BOUNDARY_DIR)/model,$(FLAT_SESSIONS),,report,model,$(VIEWS_DIR))
	$(call flat_run,$(LANE_BOUNDARY_DIR)/netlist,$(FLAT_SESSIONS),,,netlist,$(VIEWS_DIR),$(TOP)_lane_boundary)

# ---------------------------------------------------------------------------
# Bus figures
# ---------------------------------------------------------------------------
# The routed top where it exists, else its global route. The functional
# sessions give each bus its slack before the layout session reads them,
# and a bus with negative slack stands only where the pending row
# lk_tracker_bus_figures lists it.
BUS_DATABASE ?= $(firstword $(wildcard $(TOP_DIR)/6_final.odb $(TOP_DIR)/5_route.odb $(TOP_DIR)/3_groute.odb))
BUS_SESSIONS := func_slow func_fast

# $(1) output folder, $(2) a folder of SPEF files by level and corner
define bus_run
	$(call flat_run,$(1)/bus,$(BUS_SESSIONS),scripts/bus_figures.tcl,report,,$(2))
	@test -n "$(BUS_DATABASE)" || { echo "BUS ERROR no routed or globally routed top in $(TOP_DIR)"; exit 1; }
	@BUS_DATABASE=$(BUS_DATABASE) BUS_SLACK="$(foreach s,$(BUS_SESSIONS),$(1)/bus/$(s).log)" \
	flock -s $(TOP_DIR)/.lock $(ROUTER) $(ROUTER_LOG) $(1)/bus_figures.log scripts/bus_figures.tcl > /dev/null; \
	grep -h -E "^FIGURE|^BUS|^MISS|^  |^Bus|^[a-z_]+ +[0-9]|^Error" $(1)/bus_figures.log; \
	python3 scripts/listed_misses.py $(1)/bus_figures.log --verdict "^BUS VERDICT (PASS|FAIL)$$" --key $(TOP)_bus_figures
endef

bus-figures: $(FLAT_CORNER_SPEF)
	$(call bus_run,$(FLAT_DIR),$(VIEWS_DIR))

# ---------------------------------------------------------------------------
# Placed top, for development only
# ---------------------------------------------------------------------------
# Until the top is routed, its netlist is written from a placed database and
# its wires are estimated from the placement. The estimate leaves out the
# nets of tie cells and some of the clock tree (about 3,700 drivers), so
# these targets accept that many drivers without parasitics, and every
# verdict names the estimate. The stage after the clock tree is taken,
# because propagated clocks on a top without its tree give slacks of tens
# of nanoseconds that mean nothing.
FLAT_PLACED_STAGE ?= 4_cts
FLAT_PLACED_DIR   := $(FLAT_DIR)/$(FLAT_PLACED_STAGE)

flat-placed:
	@mkdir -p $(FLAT_PLACED_DIR)
	printf 'read_liberty %s\n' $(CELL_LIB_slow) $(lk_tracker_MACRO_LIB_slow) > $(FLAT_PLACED_DIR)/write.tcl
	printf 'read_db %s\nsource %s\nestimate_parasitics -placement -spef_file %s\nwrite_verilog %s\n' \
	  $(TOP_DIR)/$(FLAT_PLACED_STAGE).odb $(PLATFORM)/setRC.tcl \
	  $(FLAT_PLACED_DIR)/$(TOP).spef $(FLAT_PLACED_DIR)/$(TOP).v >> $(FLAT_PLACED_DIR)/write.tcl
	flock -s $(TOP_DIR)/.lock $(ROUTER) $(ROUTER_LOG) $(FLAT_PLACED_DIR)/write.log $(FLAT_PLACED_DIR)/write.tcl > /dev/null \
	  || { tail -20 $(FLAT_PLACED_DIR)/write.log; exit 1; }

flat-timing-placed bus-figures-placed: FLAT_TOP_NETLIST     = $(FLAT_PLACED_DIR)/$(TOP).v
flat-timing-placed bus-figures-placed: FLAT_TOP_SPEF        = $(FLAT_PLACED_DIR)/$(TOP).spef
flat-timing-placed bus-figures-placed: FLAT_TOP_PARASITICS  = placement
flat-timing-placed bus-figures-placed: FLAT_UNANNOTATED_MAX = 4000

flat-timing-placed: flat-placed
	$(call flat_run,$(FLAT_PLACED_DIR),$(FLAT_SESSIONS),)

bus-figures-placed: flat-placed
	$(call bus_run,$(FLAT_PLACED_DIR))

.PHONY: flat-timing lane-boundary bus-figures flat-placed flat-timing-placed bus-figures-placed
