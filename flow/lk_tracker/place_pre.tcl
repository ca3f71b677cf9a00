# ---------------------------------------------------------------------------
# place_pre.tcl : the router's own settings for the top
# ---------------------------------------------------------------------------

# The settings that only the router understands live with the tools
# (FLOW_ROUTER_SETTINGS, given by the Makefile); the database keeps them
# for the later stages.
source $::env(FLOW_ROUTER_SETTINGS)
