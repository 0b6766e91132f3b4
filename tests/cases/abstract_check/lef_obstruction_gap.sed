/^  OBS$/,/^  END$/{
  /LAYER M3 ;/{
    n
    s/RECT .*;/RECT  0 0 20 20 ;/
  }
}
