# fails: does not shift
# One flop's scan input tied low, which cuts its chain in two
/^ *sg13g2_[a-z0-9_]* \\u_compose\.level1_q\[6\]\[5\]\$[^ ]* /,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
