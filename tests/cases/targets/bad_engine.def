VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecr_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 216000 ) ;
TRACKS X 60 DO 2249 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 3375 STEP 64 LAYER M6 ;
COMPONENTS 10 ;
    - u_a BUFx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_b BUFx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_c INVx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_d INVx1_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
    - u_e NAND2x1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_f NAND2x1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_g DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - u_h DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11000 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 156384 ) ( 108000 156384 )
      NEW M6 288 + SHAPE STRIPE ( 0 180384 ) ( 108000 180384 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 156768 ) ( 108000 156768 )
      NEW M6 288 + SHAPE STRIPE ( 0 180768 ) ( 108000 180768 ) ;
END SPECIALNETS
NETS 3 ;
    - local ( u_a A ) ( u_b Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 2000 * )
      NEW M1 ( 1000 1000 ) VIA12 ;
    - across_the_band ( u_c A ) ( u_d Y ) + USE SIGNAL
      + ROUTED M6 ( 10000 200016 ) ( 40000 * )
      NEW M5 ( 10000 200016 ) VIA56 ;
    - over_the_roof ( u_e A ) ( u_f Y ) + USE SIGNAL
      + ROUTED M7 ( 5000 5000 ) ( * 30000 )
      NEW M6 ( 5000 5000 ) VIA67 ;
END NETS
END DESIGN
