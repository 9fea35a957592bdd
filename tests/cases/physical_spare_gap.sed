# fails: spare_reach
# Ten spare groups taken out, which leaves their area out of reach
/^ *- spare_1[0-9]_/d
