# ============================================================================
# config.mk : an ECO with more to repair than one round can
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/cqf_port/config.mk

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# 150 ps of setup margin is far beyond what resizing on the routed
# partition can give, so the ECO must stop after its one round.
export ECO_SETUP_MARGIN = 150
export ECO_HOLD_MARGIN  = 0
export ECO_ROUNDS       = 1
