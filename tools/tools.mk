# ---------------------------------------------------------------------------
# tools.mk : tool commands behind the flow's steps
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTHESIS         := gatesyn tools/synth.tcl
SYNTHESIS_VERSION := gatesyn --version
SYNTHESIS_EFFORT  ?= medium

# Scan flops are swapped in by the layout; the probe, hold and low-power
# cells stay out of the netlist.
SYNTHESIS_DONT_USE := sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 \
                      sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The router runs each stage script in a fresh session with a fixed thread
# count and a log of its own.
ROUTER         = laypnr -no_splash -no_init -threads $(THREADS) -exit
ROUTER_LOG     = -log
ROUTER_VERSION := laypnr -version

# The router's own settings for the top, which its placement hook sources
ROUTER_SETTINGS := tools/router_settings.tcl
export FLOW_ROUTER_SETTINGS := $(ROUTER_SETTINGS)

# Estimates from the extraction rules, for every level and stage
ESTIMATE_SETTINGS := tools/estimates.tcl
export FLOW_ESTIMATE_SETTINGS := $(ESTIMATE_SETTINGS)

# ---------------------------------------------------------------------------
# Sign-off and pictures
# ---------------------------------------------------------------------------
SIGNOFF        := signoff
VIEWER         := openroad -no_splash -no_init -exit
KLAYOUT        := klayout

# ---------------------------------------------------------------------------
# Presence
# ---------------------------------------------------------------------------
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy signoff openroad klayout; do \
	  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
	done

.PHONY: tools-present
