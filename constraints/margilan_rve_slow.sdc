# =============================================================================
# margilan_rve_slow.sdc : constraints of the slow mode
# =============================================================================

set rve_mode slow
source constraints/margilan_rve.sdc
