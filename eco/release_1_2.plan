# ---------------------------------------------------------------------------
# release_1_2.plan : spare repeaters and clones of release 1.2
# ---------------------------------------------------------------------------

# Load enable of the settings registers, u_scheduler.busy towards u_regs
clone   _39887_   buf_2  01  rebuffer10724/A rebuffer10715/A _57201_/B2
repeat  net10720  12

# Template tag of the return tiers, tier 3 towards tiers 0 and 1
repeat  _11240_   08 07
