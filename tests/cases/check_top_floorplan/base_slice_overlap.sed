# u_slice1 moved west onto u_slice0.
/^    - u_slice1 efb_slice /s/FIXED ( [0-9]* /FIXED ( 190000 /
