# =============================================================================
# extract.tcl : parasitics of a routed stage at both corners
# =============================================================================

source flow/common.tcl

# Extraction rewrites the wires in memory, which the detailed router then
# rejects as non-orthogonal, so it runs in a session of its own.
set stage [setting FLOW_STAGE_IN route]
load_stage $stage

set spef $build_dir/$stage.spef
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $spef
foreach corner $corner_names {
  exec [setting PYTHON_EXE python3] scripts/spef_corner.py $spef $build_dir/${stage}_rc_$corner.spef \
    $wire_factor($corner)
}
