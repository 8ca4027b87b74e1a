VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 92000 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 N DO 1684 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 FS DO 1684 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1620 N DO 1684 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1890 FS DO 1684 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - g_symbol\[0\].sample_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 756 1080 ) N ;
    - g_symbol\[1\].sample_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 756 1350 ) FS ;
    - g_symbol\[47\].sample_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 89640 1620 ) N ;
    - g_symbol\[20\].sample_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 10044 1890 ) FS ;
END COMPONENTS
END DESIGN
