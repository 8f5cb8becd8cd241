VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 590000 235000 ) ;
TRACKS Y 16 DO 3671 STEP 64 LAYER M6 ;
COMPONENTS 3 ;
    - u_engine0 ecr_engine + FIXED ( 122000 12000 ) N ;
    - u_x BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_y BUFx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1000 + SHAPE STRIPE ( 0 50000 ) ( 590000 50000 )
      NEW M8 1000 + SHAPE STRIPE ( 100000 0 ) ( 100000 235000 ) ;
END SPECIALNETS
NETS 3 ;
    - lane_in ( u_x Y ) ( u_engine0 ing_valid ) + USE SIGNAL
      + ROUTED M6 ( 110000 200016 ) ( 240000 * ) ;
    - below_the_band ( u_y Y ) ( u_engine0 egr_ready ) + USE SIGNAL
      + ROUTED M6 ( 130000 100048 ) ( 200000 * ) ;
    - on_the_mesh ( u_x A ) ( u_y A ) + USE SIGNAL
      + ROUTED M8 ( 5000 5000 ) ( * 30000 ) ;
END NETS
END DESIGN
