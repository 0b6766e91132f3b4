# A 9.45 um row added in the vertical channel between the slice columns.
0,/^ROW /s/^ROW .*/&\nROW ROW_CASE asap7sc7p5t 193300 100170 N DO 175 BY 1 STEP 54 0 ;/
