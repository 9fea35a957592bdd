# fails: decap_window
# The decap cells of one 100 um window of the east spine taken out
/^ *- decap_[0-9]* sg13g2_decap_[48] + PLACED ( 11[0-9]\{5\} 10[0-9]\{5\} )/d
