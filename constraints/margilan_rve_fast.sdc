# =============================================================================
# margilan_rve_fast.sdc : constraints of the fast mode
# =============================================================================

set rve_mode fast
source constraints/margilan_rve.sdc
