# quad1_data[0] moved east along the north edge into the east strip.
/^    - quad1_data\[0\] + NET/,/;/s/FIXED ( [0-9]* /FIXED ( 400044 /
