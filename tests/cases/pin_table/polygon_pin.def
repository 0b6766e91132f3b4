VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 421450 459000 ) ;
PINS 10 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 1040 35 ) N  ;
    - quad0_data[0] + NET quad0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2316 458958 ) N  ;
    - quad0_valid + NET quad0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 99948 458958 ) N  ;
    - quad1_ready + NET quad1_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 296172 458958 ) N  ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 207660 ) N  ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 169740 ) N  ;
    - axi_wdata[0] + NET axi_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 58896 35 ) N  ;
    - rast_valid + NET rast_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 421408 181836 ) N  ;
    - rast_ready + NET rast_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + POLYGON M4 ( -42 -12 ) ( 42 -12 ) ( 42 12 ) ( -42 12 )
        + FIXED ( 421408 182604 ) N  ;
    - rast_data[0] + NET rast_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 421408 183276 ) N  ;
END PINS
END DESIGN
