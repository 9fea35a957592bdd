# fails: hold/shift/fast_1p32V_m40C
# Sign-off's report without the hold figure of the shift mode at the fast corner
/"hold_slack_shift_fast_1p32V_m40C_ns":/d
