# fails: spare_share
# Every spare group taken out
/^ *- spare_[0-9]*_/d
