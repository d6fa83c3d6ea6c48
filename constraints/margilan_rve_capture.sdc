# =============================================================================
# margilan_rve_capture.sdc : constraints of the scan capture mode
# =============================================================================

set rve_mode capture
source constraints/margilan_rve.sdc
