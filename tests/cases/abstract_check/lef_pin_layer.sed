/^  PIN rb_start$/,/^  END rb_start$/s/LAYER M5 ;/LAYER M4 ;/
