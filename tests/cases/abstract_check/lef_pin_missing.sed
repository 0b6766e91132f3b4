/^  PIN rb_start$/,/^  END rb_start$/d
