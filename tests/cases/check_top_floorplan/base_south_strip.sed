# The southern slices moved south into the south strip.
/^    - u_slice[23] efb_slice /s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 10000 )/
