/^  PIN quad_credit$/,/^  END quad_credit$/s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/
