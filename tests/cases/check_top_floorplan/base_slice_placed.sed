# u_slice1 only placed, so that a later stage may move it.
/^    - u_slice1 efb_slice /s/+ FIXED/+ PLACED/
