# The narrow die made wider than 94% of the base width.
s/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( 397000 \1 ) ;/
