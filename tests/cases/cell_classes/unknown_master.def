VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 80000 ) ;
COMPONENTS 14 ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 1080 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - _3_ INVx1_ASAP7_75t_SL + PLACED ( 9000 2160 ) FS ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 3240 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5000 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_Q + SOURCE TIMING + PLACED ( 7000 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6000 2160 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6500 2160 ) FS ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2500 1080 ) N ;
    - rebuffer5 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8000 3240 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 8800 3240 ) N ;
    - stage\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - stage\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - u_bank.u_sram fakeram_256x128 + FIXED ( 20000 20000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3240 ) N ;
    - quad_data\[0\] + NET quad_data\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1080 ) N ;
    - quad_data\[1\] + NET quad_data\[1\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2160 ) N ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 80000 2160 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 4320 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 80000 4320 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( stage\[0\]$_DFF_P_ CLK ) ( stage\[1\]$_DFF_P_ CLK )
      ( u_bank.u_sram clk ) + USE CLOCK
      + ROUTED M2 ( 3000 3240 ) ( 8000 * ) ;
    - quad_data\[0\] ( PIN quad_data\[0\] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( stage\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _1_ ( stage\[0\]$_DFF_P_ QN ) ( hold2 A ) ( hold3 A ) + USE SIGNAL ;
    - net3 ( hold2 Y ) ( u_bank.u_sram wd_in\[0\] ) + USE SIGNAL ;
    - net4 ( hold3 Y ) ( stage\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( hold4 A ) + USE SIGNAL ;
    - net5 ( hold4 Y ) ( stage\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _2_ ( stage\[1\]$_DFF_P_ QN ) ( _3_ A ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - net6 ( _3_ Y ) ( rebuffer5 A ) + USE SIGNAL ;
    - result ( PIN result ) ( rebuffer5 Y ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
