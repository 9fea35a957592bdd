# fails: LAST_TIME reads
# edits: rtl/tseq_timestamp.sv
# Bit 41 of the group count's increment stuck at 0
s/group_count <= group_count + 45'd1;/group_count <= (group_count + 45'd1) \& ~(45'd1 << 41);/
