# ============================================================================
# config.mk : the routed partition with tightened ECO margins
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/cqf_port/config.mk

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# As the flow times run port-08, 9 endpoints lie under 25 ps of setup at SS
# (worst +22.3 ps) and one under 5 ps of hold at FF (+0.9 ps).
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN  = 5
