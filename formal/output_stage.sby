# =============================================================================
# output_stage.sby : resampler output stage against a mutated copy
# =============================================================================

[tasks]
lost_reset
held_reset

[options]
mode prove
multiclock on
timeout 600
lost_reset: expect pass
held_reset: expect fail

[engines]
abc pdr

[script]
lost_reset: read_rtlil lost_reset.il
held_reset: read_rtlil held_reset.il
read_verilog -formal -sv output_stage_proof.sv
hierarchy -top output_stage_proof
proc
flatten
setundef -undriven -anyseq

[files]
lost_reset: ../build/formal/lost_reset.il
held_reset: ../build/formal/held_reset.il
output_stage_proof.sv
