# =============================================================================
# pairing_miter.sby : original and mutated pairing on one CFAR
# =============================================================================

[tasks]
prove
case
reach

[options]
prove: mode prove
prove: timeout 900
prove: expect pass
case: mode prove
case: timeout 900
case: expect pass
reach: mode bmc
reach: depth 540
reach: timeout 1200
reach: expect fail

[engines]
prove: abc pdr
case: abc pdr
reach: abc bmc3

[script]
prove: read_rtlil pairing_prove.il
case: read_rtlil pairing_case.il
reach: read_rtlil pairing_reach.il
hierarchy -top pairing_miter
setundef -undriven -anyseq

[files]
prove: ../build/formal/pairing_prove.il
case: ../build/formal/pairing_case.il
reach: ../build/formal/pairing_reach.il
