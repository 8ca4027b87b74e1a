VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 850000 222040 ) ;
COMPONENTS 16 ;
    - g_lane\[0\].u_tile dfe_tile + FIXED ( 10000 14040 ) N ;
    - g_lane\[1\].u_tile dfe_tile + FIXED ( 118000 14040 ) N ;
    - g_lane\[2\].u_tile dfe_tile + FIXED ( 214000 14040 ) N ;
    - g_lane\[3\].u_tile dfe_tile + FIXED ( 322000 14040 ) N ;
    - g_lane\[4\].u_tile dfe_tile + FIXED ( 426000 14040 ) N ;
    - g_lane\[5\].u_tile dfe_tile + FIXED ( 534000 14040 ) N ;
    - g_lane\[6\].u_tile dfe_tile + FIXED ( 630000 14040 ) N ;
    - g_lane\[7\].u_tile dfe_tile + FIXED ( 738000 14040 ) N ;
    - g_lane\[0\].u_hist.u_sram.u_macro fakeram7_256x32 + FIXED ( 107000 14040 ) N ;
    - g_lane\[1\].u_hist.u_sram.u_macro fakeram7_256x32 + FIXED ( 107000 64040 ) N ;
    - g_lane\[2\].u_hist.u_sram.u_macro fakeram7_256x32 + FIXED ( 311000 14040 ) N ;
    - g_lane\[3\].u_hist.u_sram.u_macro fakeram7_256x32 + FIXED ( 311000 64040 ) N ;
    - g_lane\[4\].u_hist.u_sram.u_macro fakeram7_256x32 + FIXED ( 523000 14040 ) N ;
    - g_lane\[5\].u_hist.u_sram.u_macro fakeram7_256x32 + FIXED ( 523000 64040 ) N ;
    - g_lane\[6\].u_hist.u_sram.u_macro fakeram7_256x32 + FIXED ( 727000 14040 ) N ;
    - g_lane\[7\].u_hist.u_sram.u_macro fakeram7_256x32 + FIXED ( 727000 64040 ) N ;
END COMPONENTS
END DESIGN
