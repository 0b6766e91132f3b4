# quad0_data[5] moved off the M5 tracks.
/^    - quad0_data\[5\] + NET/,/;/s/FIXED ( [0-9]* /FIXED ( 4000 /
