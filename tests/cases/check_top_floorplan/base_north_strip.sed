# The die made 1.46 um lower, which takes it off the north strip.
s/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;/DIEAREA ( 0 0 ) ( \1 484000 ) ;/
