VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN beamformer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3392960 2570400 ) ;
PINS 9 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1285200 ) N ;
    - clk_audio + NET clk_audio + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 985200 ) N ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -400 ) ( 150 400 )
        + PLACED ( 1500000 2570000 ) N ;
    - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 3392560 1300000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 400000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 1400000 800 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 50000 1100000 ) N ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -400 ) ( 150 400 )
        + PLACED ( 1600000 400 ) N ;
    - vccd1 + NET vccd1 + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met4 ( -1600 -1600 ) ( 1600 1600 )
        + FIXED ( 1600 1235880 ) N
      + PORT
        + LAYER met5 ( -1600 -1600 ) ( 1600 1600 )
        + FIXED ( 1600000 1600 ) N ;
END PINS
END DESIGN
