# fails: scan-chains
# The first scan input in the nets left open
0,/ ( [^ ]* SCD )/s/ ( [^ ]* SCD )//
