[tasks]
prove induction one_edge
prove_edges induction
bmc one_edge

[options]
induction: mode prove
induction: depth 2
bmc: mode bmc
bmc: depth 135
prove_edges: multiclock on
timeout 900

[engines]
induction: smtbmc yices
bmc: smtbmc --keep-going yices

[script]
prove_edges: read_verilog -formal link_clock.v
plugin -i slang
prove: read_slang lrm_pkg.sv lrm_lane_align.sv lrm_lane_descramble.sv lrm_lane_crc.sv lane_copy.sv align_miter.sv --top align_miter
prove_edges: read_slang -D MULTICLOCK lrm_pkg.sv lrm_lane_align.sv lrm_lane_descramble.sv lrm_lane_crc.sv lane_copy.sv align_miter.sv --top align_miter
bmc: read_slang -D STEADY_LINK lrm_pkg.sv lrm_lane_align.sv lrm_lane_descramble.sv lrm_lane_crc.sv lane_copy.sv align_miter.sv --top align_miter
prep -top align_miter
one_edge: setparam -set CLK_POLARITY 1 t:$dff r:CLK_POLARITY=0 %i

[files]
verify/align_proof/link_clock.v
verify/align_proof/align_miter.sv
rtl/lrm_pkg.sv
rtl/lrm_lane_align.sv
rtl/lrm_lane_descramble.sv
rtl/lrm_lane_crc.sv
lane_copy.sv ${ALIGN_PROOF_COPY}
