# fails: decap_share
# Every decap cell taken out
/^ *- decap_[0-9]* sg13g2_decap_/d
