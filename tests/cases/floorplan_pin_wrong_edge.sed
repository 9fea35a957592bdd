# fails: pin-sides
# cap_valid moved from the east edge to the west edge at the same height
/^ *- cap_valid + NET/,/;/s/FIXED ( [0-9]* /FIXED ( 360 /
