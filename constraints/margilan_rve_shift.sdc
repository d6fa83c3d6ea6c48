# =============================================================================
# margilan_rve_shift.sdc : constraints of the shift mode
# =============================================================================

set rve_mode shift
source constraints/margilan_rve.sdc
