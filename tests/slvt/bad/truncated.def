# ==================================================================
# truncated.def   DEF whose component list stops short
# ==================================================================
VERSION 5.8 ;
DESIGN slvt_truncated ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
END DESIGN
