VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 14 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4968 0 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 5076 0 ) N ;
    - count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 1782 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2052 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2322 0 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 2592 0 ) N ;
    - place3 BUFx2_ASAP7_75t_R + PLACED ( 108 270 ) N ;
    - output4 BUFx2_ASAP7_75t_L + PLACED ( 378 270 ) N ;
    - spare_g00_inv INVx2_ASAP7_75t_R + PLACED ( 648 270 ) N ;
    - _102__1 TIELOx1_ASAP7_75t_L + PLACED ( 864 270 ) N ;
    - fix_1 BUFx2_ASAP7_75t_R + PLACED ( 1134 270 ) N ;
END COMPONENTS
END DESIGN
