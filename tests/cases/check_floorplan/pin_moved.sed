# rb_data[0] moved off the south edge, 50 um up the east side.
/^    - rb_data\[0\] + NET/,/;/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 50000 )/
