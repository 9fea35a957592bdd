# fails: utilization
# Every single-strength buffer grown to the largest one
s/ sg13g2_buf_1 + / sg13g2_buf_16 + /
