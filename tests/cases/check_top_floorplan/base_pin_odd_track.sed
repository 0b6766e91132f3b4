# quad0_data[5] moved to an odd M5 track, next to the tracks kept free.
/^    - quad0_data\[5\] + NET/,/;/s/FIXED ( [0-9]* /FIXED ( 4092 /
