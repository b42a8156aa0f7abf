VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN beamformer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3192860 3043680 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6897 BY 1 STEP 460 0 ;
ROW ROW_1110 unithd 10120 3030080 FS DO 6897 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - u_hist0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 69920 2047560 ) N ;
    - u_hist1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 69920 81060 ) W ;
    - u_coef.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 780000 2047560 ) N ;
END COMPONENTS
PINS 4 ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 1500000 3043530 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 200000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met5 ( -800 -800 ) ( 800 800 )
      + PLACED ( 400000 800 ) N ;
    - vccd1 + NET vccd1 + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER met5 ( -1500000 -1600 ) ( 1500000 1600 )
      + PLACED ( 1596430 1500000 ) N ;
END PINS
NETS 3 ;
    - rx_valid ( PIN rx_valid ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
