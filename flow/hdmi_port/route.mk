# ===========================================================================
# route.mk
# Routing and finishing settings of the port partition
# ===========================================================================

export SKIP_INCREMENTAL_REPAIR = 0
