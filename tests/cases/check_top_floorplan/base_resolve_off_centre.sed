# u_resolve moved two M5 tracks east, off the middle of the vertical channel.
/^    - u_resolve efb_resolve /s/FIXED ( [0-9]* /FIXED ( 92352 /
