VERSION 5.8 ;
DESIGN vt_share_over ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - a BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - b INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - c NAND2xp5_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - d TAPCELL_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - e FILLERxp5_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
