# u_slice0 moved west into the edge margin, outside the core.
/^    - u_slice0 efb_slice /s/FIXED ( [0-9]* /FIXED ( 1080 /
