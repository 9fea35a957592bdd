# fails: scan-flops
# One register left as a plain flop
0,/ sg13g2_sdfrbp_1 /s// sg13g2_dfrbp_1 /
