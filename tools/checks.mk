# ---------------------------------------------------------------------------
# checks.mk : scan flush and four-state reset simulations
# ---------------------------------------------------------------------------

SIMULATOR   := poppy sim
SIM_THREADS ?= 3
CHECKS_DIR  ?= $(BUILD)/dftsim

# The kit's models run without their specify blocks, so the delayed pins of
# their timing checks follow the pins, and the SRAM models are taken in their
# functional form.
SIM_OPTIONS := -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --threads $(SIM_THREADS)

SIM_CELL_MODELS := $(CELLS)/verilog/sg13g2_stdcell.v $(CELLS)/verilog/sg13g2_udp.v
SIM_SRAM_MODELS := $(foreach m,$(SRAM_256x32) $(SRAM_512x64),$(SRAMS)/verilog/$(m).v) \
                   $(SRAMS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ---------------------------------------------------------------------------
# Scan flush
# ---------------------------------------------------------------------------
# Each level's netlist is a variable, so that any stage can be flushed. A
# database is written out as a netlist first. The top's netlist holds the
# lane as a box, which the lane's own netlist fills.
LANE_FLUSH_NETLIST ?= $(LANE_DIR)/6_final.v
TOP_FLUSH_NETLIST  ?= $(TOP_DIR)/6_final.v
TOP_FLUSH_LANE     ?= $(LANE_DIR)/6_final.v

lk_lane_FLUSH_SOURCE        = $(LANE_FLUSH_NETLIST)
lk_lane_FLUSH_PARTITIONS    :=
lk_tracker_FLUSH_SOURCE     = $(TOP_FLUSH_NETLIST)
lk_tracker_FLUSH_PARTITIONS = $(TOP_FLUSH_LANE)

# First word of each PASS line that the level's bench must print
lk_lane_FLUSH_PASSES        := scan gates
lk_tracker_FLUSH_PASSES     := scan reset gates

flush_netlist = $(if $(filter %.odb,$(1)),$(2)/$(basename $(notdir $(1))).v,$(1))

# The chain trace and the simulation both run, so that a broken chain shows
# in each; either failing fails the check. The trace also writes the module
# that holds every clock gate's enable at 0, which the bench binds to the
# level.
# $(1) level, $(2) target prefix
define scan_flush_rules
$(2)-scan-flush: FLUSH_DIR      = $(CHECKS_DIR)/$(2)_scan_flush
$(2)-scan-flush: FLUSH_SOURCE   = $$($(1)_FLUSH_SOURCE)
$(2)-scan-flush: FLUSH_DATABASE = $$(filter %.odb,$$(FLUSH_SOURCE))
$(2)-scan-flush: FLUSH_NETLIST  = $$(call flush_netlist,$$(FLUSH_SOURCE),$$(FLUSH_DIR))
$(2)-scan-flush: FLUSH_FILES    = $$(FLUSH_NETLIST) $$($(1)_FLUSH_PARTITIONS)
$(2)-scan-flush:
	@for file in $$(FLUSH_SOURCE) $$($(1)_FLUSH_PARTITIONS); do \
	  test -e $$$$file || { echo "SCAN FLUSH $(1): no file $$$$file"; echo "SCAN FLUSH $(1): FAIL"; exit 1; }; \
	done
	@rm -rf $$(FLUSH_DIR)
	@mkdir -p $$(FLUSH_DIR)
	@echo "SCAN FLUSH $(1): $$(FLUSH_FILES)"

	$$(if $$(FLUSH_DATABASE),printf 'read_db %s\nwrite_verilog %s\n' $$(FLUSH_DATABASE) $$(FLUSH_NETLIST) > $$(FLUSH_DIR)/write_netlist.tcl)
	$$(if $$(FLUSH_DATABASE),flock -s $(BUILD)/$(1)/.lock \
	  $(ROUTER) $(ROUTER_LOG) $$(FLUSH_DIR)/write_netlist.log $$(FLUSH_DIR)/write_netlist.tcl > /dev/null \
	  || { tail -20 $$(FLUSH_DIR)/write_netlist.log; echo "SCAN FLUSH $(1): FAIL"; exit 1; })

	@scripts/scan_chains --top $(1) $$(addprefix --cells ,$(SIM_CELL_MODELS) $(SIM_SRAM_MODELS)) \
	  --plusargs $$(FLUSH_DIR)/chains.f --gate-hold $$(FLUSH_DIR)/gate_hold.sv \
	  $$(FLUSH_FILES) > $$(FLUSH_DIR)/chains.log 2>&1; \
	  chains=$$$$?; \
	  $(SIMULATOR) $(SIM_OPTIONS) -f tb/scan_flush_$(2).f $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) \
	    $$(FLUSH_FILES) $$(FLUSH_DIR)/gate_hold.sv -f $$(FLUSH_DIR)/chains.f \
	    --top scan_flush_$(2)_tb > $$(FLUSH_DIR)/sim.log 2>&1; \
	  simulation=$$$$?; \
	  grep -h -E "^(CHAIN|FIGURE|SCAN|FAIL|PASS|ERROR)" $$(FLUSH_DIR)/chains.log $$(FLUSH_DIR)/sim.log \
	    || tail -20 $$(FLUSH_DIR)/sim.log; \
	  for pass in $($(1)_FLUSH_PASSES); do grep -q "^PASS $$$$pass " $$(FLUSH_DIR)/sim.log || simulation=1; done; \
	  verdict=$$$$([ $$$$chains -eq 0 ] && [ $$$$simulation -eq 0 ] && echo PASS || echo FAIL); \
	  echo "SCAN FLUSH $(1): trace exit $$$$chains, simulation exit $$$$simulation after $$$$SECONDS s"; \
	  echo "SCAN FLUSH $(1): $$$$verdict"; \
	  [ $$$$verdict = PASS ]

.PHONY: $(2)-scan-flush
endef

$(eval $(call scan_flush_rules,$(LANE),lane))
$(eval $(call scan_flush_rules,$(TOP),top))

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------
FOUR_STATE_RTL ?= $(TOP_RTL) $(filter-out $(TOP_RTL),$(LANE_RTL))
FOUR_STATE_DIR  = $(CHECKS_DIR)/four_state

four-state:
	@rm -rf $(FOUR_STATE_DIR)
	@mkdir -p $(FOUR_STATE_DIR)
	@$(SIMULATOR) $(SIM_OPTIONS) -f tb/four_state.f $(FOUR_STATE_RTL) $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) \
	  --top four_state_tb > $(FOUR_STATE_DIR)/sim.log 2>&1; \
	  simulation=$$?; \
	  grep -h -E "^(RESET|FIGURE|FAIL|PASS|ERROR)" $(FOUR_STATE_DIR)/sim.log || tail -20 $(FOUR_STATE_DIR)/sim.log; \
	  grep -q "^PASS" $(FOUR_STATE_DIR)/sim.log || simulation=1; \
	  verdict=$$([ $$simulation -eq 0 ] && echo PASS || echo FAIL); \
	  echo "FOUR STATE $(TOP): simulation exit $$simulation after $$SECONDS s"; \
	  echo "FOUR STATE $(TOP): $$verdict"; \
	  [ $$verdict = PASS ]

.PHONY: four-state

# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------
# Each run of the design's bench is a simulation of its own, with the
# plusargs that the sign-off runs give it; BENCH_RUNS narrows them by test.
# BENCH_START=N starts the design from random two-state values of seed N.
BENCH_RTL ?= $(TOP_RTL) $(filter-out $(TOP_RTL),$(LANE_RTL))
BENCH_DIR  = $(CHECKS_DIR)/bench
BENCH_RUNS ?=
BENCH_START ?=
BENCH_STATE = $(if $(BENCH_START),--two-state=random:$(BENCH_START) --two-state-module $(TOP))

bench:
	@rm -rf $(BENCH_DIR)
	@mkdir -p $(BENCH_DIR)
	@python3 -c "import json; [print(run) for run in json.load(open('design.json'))['bench']['plusargs']]" \
	  > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  test=$$(echo "$$run" | sed 's/^+test=\([^ ]*\).*/\1/'); \
	  if [ -n "$(BENCH_RUNS)" ] && ! echo " $(BENCH_RUNS) " | grep -q " $$test "; then continue; fi; \
	  $(SIMULATOR) $(SIM_OPTIONS) $(BENCH_STATE) $(BENCH_RTL) -f tb/bench.f $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) \
	    --top lk_tracker_tb $$run > $(BENCH_DIR)/$$name.log 2>&1; \
	  simulation=$$?; \
	  tail -1 $(BENCH_DIR)/$$name.log | grep -q "^BENCH PASS" || simulation=1; \
	  verdict=$$([ $$simulation -eq 0 ] && echo PASS || echo FAIL); \
	  [ $$verdict = PASS ] || { grep -h -m 3 "BENCH FAIL" $(BENCH_DIR)/$$name.log; failed=$$((failed + 1)); }; \
	  echo "BENCH $$name: $$verdict"; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "BENCH $(TOP): $$failed failed after $$SECONDS s"; \
	[ $$failed -eq 0 ]

.PHONY: bench
