# The eastern slices moved east by half an M5 pitch, so their pins miss the top's tracks.
/^    - u_slice[13] efb_slice /s/FIXED ( [0-9]* /FIXED ( 204064 /
