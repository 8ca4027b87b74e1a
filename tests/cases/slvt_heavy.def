VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_2 BUFx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_3 INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_4 SDFHx1_ASAP7_75t_L
      + PLACED ( 4000 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
