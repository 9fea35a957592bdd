# fails: spare_reach
# The gates of ten spare groups connected to a logic net, as an ECO would
s/^\( *- \)spare_1\([0-9]\)_tie_gates_net /\1logic_net_1\2 /
