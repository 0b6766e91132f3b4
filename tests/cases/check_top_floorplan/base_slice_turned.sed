# u_slice3 mirrored about the horizontal axis (MX) instead of turned (R180).
/^    - u_slice3 efb_slice /s/) S ;/) FS ;/
