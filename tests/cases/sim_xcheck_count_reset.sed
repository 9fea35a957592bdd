# fails: quiet after reset: trig_out 0, trig_sample 000, cap_valid x
# The count of buffer entries left to read loses the reset of its lowest bit
/^ *sg13g2_[a-z0-9_]* \\u_capture\.rd_left\[0\]\$[^ ]* /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
