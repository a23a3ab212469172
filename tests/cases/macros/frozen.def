# Written by scripts/macro_cases.py for the macro check; do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orc_macro_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3436800 2290680 ) ;
COMPONENTS 6 ;
    - u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 480 715860 ) N ;
    - u_bank1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 457120 3780 ) FS ;
    - u_tile0 orc_tile + FIXED ( 1730880 1382640 ) N ;
    - _1001_ sg13g2_nand2_1 + PLACED ( 900480 30240 ) N ;
    - hold17 sg13g2_buf_1
      + SOURCE TIMING + PLACED ( 901440 34020 ) FS ;
    - FILLER_0_12 sg13g2_fill_2 + PLACED ( 902400 30240 ) N ;
END COMPONENTS
END DESIGN
