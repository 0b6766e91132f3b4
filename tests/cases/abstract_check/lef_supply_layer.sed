/^  PIN VDD$/,/^  END VDD$/s/LAYER M6 ;/LAYER M5 ;/
