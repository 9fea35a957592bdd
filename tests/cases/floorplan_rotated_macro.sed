# fails: orientation
# Map lane 3 turned by 90 degrees
/g_lane\\\[3\\\]\.u_lane\.u_sram\.u_macro RM_IHPSG13/s/ ) N / ) E /
