# ============================================================================
# config.mk : an ECO whose router stops too early
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/cqf_port/config.mk

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# These margins have the ECO resize or move 138 cells, insert 53 hold
# buffers and route 393 nets again. Two detailed passes leave violations,
# which the ECO must refuse.
export ECO_SETUP_MARGIN = 40
export ECO_HOLD_MARGIN  = 10
export DETAILED_ROUTE_END_ITERATION = 1
