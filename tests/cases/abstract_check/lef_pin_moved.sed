/^  PIN rb_start$/,/^  END rb_start$/s/RECT .*;/RECT  5.016 0 5.04 0.084 ;/
