VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecr_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 150000 ) ;
COMPONENTS 6 ;
    - u_landing.g_bank\[0\].u_sram.u_macro fakeram7_64x256 + FIXED ( 0 0 ) N ;
    - u_landing.g_bank\[1\].u_sram.u_macro fakeram7_64x256 + FIXED ( 0 52200 ) FN ;
    - u_landing.g_bank\[2\].u_sram.u_macro fakeram7_64x256 + FIXED ( 116750 0 ) N ;
    - u_outbuf.u_sram.u_macro fakeram7_64x256 + FIXED ( 116750 110000 ) N ;
    - u_crc.s3_final_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
    - u_jobs.pos_q\[3\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 70000 ) FS ;
END COMPONENTS
PINS 3 ;
    - ing_data[0] + NET ing_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90000 149958 ) N ;
    - egr_data[0] + NET egr_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 149958 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 75000 ) N ;
END PINS
END DESIGN
