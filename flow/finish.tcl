# =============================================================================
# finish.tcl : final database, DEF and netlist for streaming
# =============================================================================

source flow/common.tcl

load_stage [setting FLOW_STAGE_IN eco2]
global_connect

# The final database must match the GDS exactly, so it is written before any
# extraction, which would drop the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
report_design_area
