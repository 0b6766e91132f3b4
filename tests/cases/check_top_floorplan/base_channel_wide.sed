# u_resolve moved south, which narrows the lower channel and widens the upper one past 12 um.
/^    - u_resolve efb_resolve /s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 189000 )/
