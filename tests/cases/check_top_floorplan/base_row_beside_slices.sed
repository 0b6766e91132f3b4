# A row added in the east strip beside u_slice3, where the rows were removed.
0,/^ROW /s/^ROW .*/&\nROW ROW_CASE asap7sc7p5t 396000 100170 N DO 400 BY 1 STEP 54 0 ;/
