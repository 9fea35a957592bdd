# fails: scan-ends
# Chain 3 reaches its scan output without test mode
s/ ( scan_out_gate_3 B )//
