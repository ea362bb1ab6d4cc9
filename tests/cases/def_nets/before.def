VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nets_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 10000 1350 ) ;
END SPECIALNETS
NETS 3 ;
    - n_ab ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1200 ) ( 3100 * )
      NEW M1 ( 1100 1200 ) V1_0 ;
    - n_in ( PIN in ) ( u_a A ) + USE SIGNAL
      + ROUTED M3 ( 500 500 ) ( * 1200 ) ;
    - n_out ( u_b Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M3 ( 3200 1200 ) ( * 5000 ) ;
END NETS
END DESIGN
