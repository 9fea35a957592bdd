# fails: setup/func/slow_1p08V_125C
# Sign-off's functional setup slack at the slow corner moved far from the layout's
s/\("setup_slack_func_slow_1p08V_125C_ns": \)[-0-9.e][-0-9.e]*,/\1-0.5,/
