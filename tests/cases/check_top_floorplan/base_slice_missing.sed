# u_slice3 left out of the floorplan.
/^    - u_slice3 efb_slice /d
