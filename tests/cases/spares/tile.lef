# Written by scripts/spare_cases.py for the spare checks; do not edit.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO orc_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 400 BY 300 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
END orc_tile
END LIBRARY
