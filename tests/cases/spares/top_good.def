# Written by scripts/spare_cases.py for the spare checks; do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 700000 ) ;
COMPONENTS 176 ;
    - u_tile0 orc_tile + FIXED ( 0 0 ) N ;
    - u_tile1 orc_tile + FIXED ( 500000 0 ) N ;
    - u_merge.state_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150000 440000 ) N ;
    - u_merge._100_ sg13g2_nand2_1 + PLACED ( 150000 470240 ) N ;
    - u_merge.state_q\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 170160 440000 ) N ;
    - u_merge._101_ sg13g2_nand2_1 + PLACED ( 170160 470240 ) N ;
    - u_merge.state_q\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 190320 440000 ) N ;
    - u_merge._102_ sg13g2_nand2_1 + PLACED ( 190320 470240 ) N ;
    - u_merge.state_q\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 210480 440000 ) N ;
    - u_merge._103_ sg13g2_nand2_1 + PLACED ( 210480 470240 ) N ;
    - u_merge.state_q\[4\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150000 443780 ) N ;
    - u_merge._104_ sg13g2_nand2_1 + PLACED ( 150000 474020 ) N ;
    - u_merge.state_q\[5\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 170160 443780 ) N ;
    - u_merge._105_ sg13g2_nand2_1 + PLACED ( 170160 474020 ) N ;
    - u_merge.state_q\[6\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 190320 443780 ) N ;
    - u_merge._106_ sg13g2_nand2_1 + PLACED ( 190320 474020 ) N ;
    - u_merge.state_q\[7\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 210480 443780 ) N ;
    - u_merge._107_ sg13g2_nand2_1 + PLACED ( 210480 474020 ) N ;
    - u_merge.state_q\[8\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150000 447560 ) N ;
    - u_merge._108_ sg13g2_nand2_1 + PLACED ( 150000 477800 ) N ;
    - u_merge.state_q\[9\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 170160 447560 ) N ;
    - u_merge._109_ sg13g2_nand2_1 + PLACED ( 170160 477800 ) N ;
    - u_merge.state_q\[10\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 190320 447560 ) N ;
    - u_merge._110_ sg13g2_nand2_1 + PLACED ( 190320 477800 ) N ;
    - u_merge.state_q\[11\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 210480 447560 ) N ;
    - u_merge._111_ sg13g2_nand2_1 + PLACED ( 210480 477800 ) N ;
    - u_merge.state_q\[12\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150000 451340 ) N ;
    - u_merge._112_ sg13g2_nand2_1 + PLACED ( 150000 481580 ) N ;
    - u_merge.state_q\[13\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 170160 451340 ) N ;
    - u_merge._113_ sg13g2_nand2_1 + PLACED ( 170160 481580 ) N ;
    - u_merge.state_q\[14\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 190320 451340 ) N ;
    - u_merge._114_ sg13g2_nand2_1 + PLACED ( 190320 481580 ) N ;
    - u_merge.state_q\[15\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 210480 451340 ) N ;
    - u_merge._115_ sg13g2_nand2_1 + PLACED ( 210480 481580 ) N ;
    - u_merge.state_q\[16\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150000 455120 ) N ;
    - u_merge._116_ sg13g2_nand2_1 + PLACED ( 150000 485360 ) N ;
    - u_merge.state_q\[17\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 170160 455120 ) N ;
    - u_merge._117_ sg13g2_nand2_1 + PLACED ( 170160 485360 ) N ;
    - u_merge.state_q\[18\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 190320 455120 ) N ;
    - u_merge._118_ sg13g2_nand2_1 + PLACED ( 190320 485360 ) N ;
    - u_merge.state_q\[19\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 210480 455120 ) N ;
    - u_merge._119_ sg13g2_nand2_1 + PLACED ( 210480 485360 ) N ;
    - u_merge.state_q\[20\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150000 458900 ) N ;
    - u_merge._120_ sg13g2_nand2_1 + PLACED ( 150000 489140 ) N ;
    - u_merge.state_q\[21\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 170160 458900 ) N ;
    - u_merge._121_ sg13g2_nand2_1 + PLACED ( 170160 489140 ) N ;
    - u_merge.state_q\[22\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 190320 458900 ) N ;
    - u_merge._122_ sg13g2_nand2_1 + PLACED ( 190320 489140 ) N ;
    - u_merge.state_q\[23\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 210480 458900 ) N ;
    - u_merge._123_ sg13g2_nand2_1 + PLACED ( 210480 489140 ) N ;
    - u_merge.state_q\[24\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150000 462680 ) N ;
    - u_merge._124_ sg13g2_nand2_1 + PLACED ( 150000 492920 ) N ;
    - u_merge.state_q\[25\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 170160 462680 ) N ;
    - u_merge._125_ sg13g2_nand2_1 + PLACED ( 170160 492920 ) N ;
    - u_merge.state_q\[26\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 190320 462680 ) N ;
    - u_merge._126_ sg13g2_nand2_1 + PLACED ( 190320 492920 ) N ;
    - u_merge.state_q\[27\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 210480 462680 ) N ;
    - u_merge._127_ sg13g2_nand2_1 + PLACED ( 210480 492920 ) N ;
    - u_merge.state_q\[28\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150000 466460 ) N ;
    - u_merge._128_ sg13g2_nand2_1 + PLACED ( 150000 496700 ) N ;
    - u_merge.state_q\[29\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 170160 466460 ) N ;
    - u_merge._129_ sg13g2_nand2_1 + PLACED ( 170160 496700 ) N ;
    - u_labeler.state_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 600000 440000 ) N ;
    - u_labeler._100_ sg13g2_nand2_1 + PLACED ( 600000 470240 ) N ;
    - u_labeler.state_q\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 620160 440000 ) N ;
    - u_labeler._101_ sg13g2_nand2_1 + PLACED ( 620160 470240 ) N ;
    - u_labeler.state_q\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 640320 440000 ) N ;
    - u_labeler._102_ sg13g2_nand2_1 + PLACED ( 640320 470240 ) N ;
    - u_labeler.state_q\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 660480 440000 ) N ;
    - u_labeler._103_ sg13g2_nand2_1 + PLACED ( 660480 470240 ) N ;
    - u_labeler.state_q\[4\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 600000 443780 ) N ;
    - u_labeler._104_ sg13g2_nand2_1 + PLACED ( 600000 474020 ) N ;
    - u_labeler.state_q\[5\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 620160 443780 ) N ;
    - u_labeler._105_ sg13g2_nand2_1 + PLACED ( 620160 474020 ) N ;
    - u_labeler.state_q\[6\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 640320 443780 ) N ;
    - u_labeler._106_ sg13g2_nand2_1 + PLACED ( 640320 474020 ) N ;
    - u_labeler.state_q\[7\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 660480 443780 ) N ;
    - u_labeler._107_ sg13g2_nand2_1 + PLACED ( 660480 474020 ) N ;
    - u_labeler.state_q\[8\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 600000 447560 ) N ;
    - u_labeler._108_ sg13g2_nand2_1 + PLACED ( 600000 477800 ) N ;
    - u_labeler.state_q\[9\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 620160 447560 ) N ;
    - u_labeler._109_ sg13g2_nand2_1 + PLACED ( 620160 477800 ) N ;
    - u_labeler.state_q\[10\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 640320 447560 ) N ;
    - u_labeler._110_ sg13g2_nand2_1 + PLACED ( 640320 477800 ) N ;
    - u_labeler.state_q\[11\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 660480 447560 ) N ;
    - u_labeler._111_ sg13g2_nand2_1 + PLACED ( 660480 477800 ) N ;
    - u_labeler.state_q\[12\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 600000 451340 ) N ;
    - u_labeler._112_ sg13g2_nand2_1 + PLACED ( 600000 481580 ) N ;
    - u_labeler.state_q\[13\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 620160 451340 ) N ;
    - u_labeler._113_ sg13g2_nand2_1 + PLACED ( 620160 481580 ) N ;
    - u_labeler.state_q\[14\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 640320 451340 ) N ;
    - u_labeler._114_ sg13g2_nand2_1 + PLACED ( 640320 481580 ) N ;
    - u_labeler.state_q\[15\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 660480 451340 ) N ;
    - u_labeler._115_ sg13g2_nand2_1 + PLACED ( 660480 481580 ) N ;
    - u_labeler.state_q\[16\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 600000 455120 ) N ;
    - u_labeler._116_ sg13g2_nand2_1 + PLACED ( 600000 485360 ) N ;
    - u_labeler.state_q\[17\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 620160 455120 ) N ;
    - u_labeler._117_ sg13g2_nand2_1 + PLACED ( 620160 485360 ) N ;
    - u_labeler.state_q\[18\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 640320 455120 ) N ;
    - u_labeler._118_ sg13g2_nand2_1 + PLACED ( 640320 485360 ) N ;
    - u_labeler.state_q\[19\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 660480 455120 ) N ;
    - u_labeler._119_ sg13g2_nand2_1 + PLACED ( 660480 485360 ) N ;
    - u_labeler.state_q\[20\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 600000 458900 ) N ;
    - u_labeler._120_ sg13g2_nand2_1 + PLACED ( 600000 489140 ) N ;
    - u_labeler.state_q\[21\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 620160 458900 ) N ;
    - u_labeler._121_ sg13g2_nand2_1 + PLACED ( 620160 489140 ) N ;
    - u_labeler.state_q\[22\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 640320 458900 ) N ;
    - u_labeler._122_ sg13g2_nand2_1 + PLACED ( 640320 489140 ) N ;
    - u_labeler.state_q\[23\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 660480 458900 ) N ;
    - u_labeler._123_ sg13g2_nand2_1 + PLACED ( 660480 489140 ) N ;
    - u_labeler.state_q\[24\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 600000 462680 ) N ;
    - u_labeler._124_ sg13g2_nand2_1 + PLACED ( 600000 492920 ) N ;
    - u_labeler.state_q\[25\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 620160 462680 ) N ;
    - u_labeler._125_ sg13g2_nand2_1 + PLACED ( 620160 492920 ) N ;
    - u_labeler.state_q\[26\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 640320 462680 ) N ;
    - u_labeler._126_ sg13g2_nand2_1 + PLACED ( 640320 492920 ) N ;
    - u_labeler.state_q\[27\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 660480 462680 ) N ;
    - u_labeler._127_ sg13g2_nand2_1 + PLACED ( 660480 492920 ) N ;
    - u_labeler.state_q\[28\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 600000 466460 ) N ;
    - u_labeler._128_ sg13g2_nand2_1 + PLACED ( 600000 496700 ) N ;
    - u_labeler.state_q\[29\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 620160 466460 ) N ;
    - u_labeler._129_ sg13g2_nand2_1 + PLACED ( 620160 496700 ) N ;
    - spare_m00_inv_2_0 sg13g2_inv_2 + PLACED ( 180000 500000 ) N ;
    - spare_m00_inv_2_1 sg13g2_inv_2 + PLACED ( 187680 500000 ) N ;
    - spare_m00_inv_4_0 sg13g2_inv_4 + PLACED ( 195360 500000 ) N ;
    - spare_m00_nand2_2_0 sg13g2_nand2_2 + PLACED ( 203040 500000 ) N ;
    - spare_m00_nand2_2_1 sg13g2_nand2_2 + PLACED ( 210720 500000 ) N ;
    - spare_m00_nor2_2_0 sg13g2_nor2_2 + PLACED ( 218400 500000 ) N ;
    - spare_m00_nor2_2_1 sg13g2_nor2_2 + PLACED ( 180000 503780 ) N ;
    - spare_m00_and2_2_0 sg13g2_and2_2 + PLACED ( 187680 503780 ) N ;
    - spare_m00_and2_2_1 sg13g2_and2_2 + PLACED ( 195360 503780 ) N ;
    - spare_m00_or2_2_0 sg13g2_or2_2 + PLACED ( 203040 503780 ) N ;
    - spare_m00_or2_2_1 sg13g2_or2_2 + PLACED ( 210720 503780 ) N ;
    - spare_m00_a21o_2_0 sg13g2_a21o_2 + PLACED ( 218400 503780 ) N ;
    - spare_m00_a21o_2_1 sg13g2_a21o_2 + PLACED ( 180000 507560 ) N ;
    - spare_m00_a21oi_2_0 sg13g2_a21oi_2 + PLACED ( 187680 507560 ) N ;
    - spare_m00_xor2_1_0 sg13g2_xor2_1 + PLACED ( 195360 507560 ) N ;
    - spare_m00_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 203040 507560 ) N ;
    - spare_m00_mux2_2_0 sg13g2_mux2_2 + PLACED ( 210720 507560 ) N ;
    - spare_m00_buf_4_0 sg13g2_buf_4 + PLACED ( 218400 507560 ) N ;
    - spare_m00_buf_4_1 sg13g2_buf_4 + PLACED ( 180000 511340 ) N ;
    - spare_m00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 187680 511340 ) N ;
    - spare_m00_tiehi_0 sg13g2_tiehi + PLACED ( 180000 515120 ) N ;
    - spare_m00_tielo_0 sg13g2_tielo + PLACED ( 182400 515120 ) N ;
    - spare_m00_tielo_1 sg13g2_tielo + PLACED ( 184800 515120 ) N ;
    - spare_m00_tielo_2 sg13g2_tielo + PLACED ( 187200 515120 ) N ;
    - spare_m00_tielo_3 sg13g2_tielo + PLACED ( 189600 515120 ) N ;
    - spare_m00_tielo_4 sg13g2_tielo + PLACED ( 192000 515120 ) N ;
    - spare_m00_tielo_5 sg13g2_tielo + PLACED ( 194400 515120 ) N ;
    - spare_m01_inv_2_0 sg13g2_inv_2 + PLACED ( 620000 500000 ) N ;
    - spare_m01_inv_2_1 sg13g2_inv_2 + PLACED ( 627680 500000 ) N ;
    - spare_m01_inv_4_0 sg13g2_inv_4 + PLACED ( 635360 500000 ) N ;
    - spare_m01_nand2_2_0 sg13g2_nand2_2 + PLACED ( 643040 500000 ) N ;
    - spare_m01_nand2_2_1 sg13g2_nand2_2 + PLACED ( 650720 500000 ) N ;
    - spare_m01_nor2_2_0 sg13g2_nor2_2 + PLACED ( 658400 500000 ) N ;
    - spare_m01_nor2_2_1 sg13g2_nor2_2 + PLACED ( 620000 503780 ) N ;
    - spare_m01_and2_2_0 sg13g2_and2_2 + PLACED ( 627680 503780 ) N ;
    - spare_m01_and2_2_1 sg13g2_and2_2 + PLACED ( 635360 503780 ) N ;
    - spare_m01_or2_2_0 sg13g2_or2_2 + PLACED ( 643040 503780 ) N ;
    - spare_m01_or2_2_1 sg13g2_or2_2 + PLACED ( 650720 503780 ) N ;
    - spare_m01_a21o_2_0 sg13g2_a21o_2 + PLACED ( 658400 503780 ) N ;
    - spare_m01_a21o_2_1 sg13g2_a21o_2 + PLACED ( 620000 507560 ) N ;
    - spare_m01_a21oi_2_0 sg13g2_a21oi_2 + PLACED ( 627680 507560 ) N ;
    - spare_m01_xor2_1_0 sg13g2_xor2_1 + PLACED ( 635360 507560 ) N ;
    - spare_m01_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 643040 507560 ) N ;
    - spare_m01_mux2_2_0 sg13g2_mux2_2 + PLACED ( 650720 507560 ) N ;
    - spare_m01_buf_4_0 sg13g2_buf_4 + PLACED ( 658400 507560 ) N ;
    - spare_m01_buf_4_1 sg13g2_buf_4 + PLACED ( 620000 511340 ) N ;
    - spare_m01_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 627680 511340 ) N ;
    - spare_m01_tiehi_0 sg13g2_tiehi + PLACED ( 620000 515120 ) N ;
    - spare_m01_tielo_0 sg13g2_tielo + PLACED ( 622400 515120 ) N ;
    - spare_m01_tielo_1 sg13g2_tielo + PLACED ( 624800 515120 ) N ;
    - spare_m01_tielo_2 sg13g2_tielo + PLACED ( 627200 515120 ) N ;
    - spare_m01_tielo_3 sg13g2_tielo + PLACED ( 629600 515120 ) N ;
    - spare_m01_tielo_4 sg13g2_tielo + PLACED ( 632000 515120 ) N ;
    - spare_m01_tielo_5 sg13g2_tielo + PLACED ( 634400 515120 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 133 ;
    - clk ( PIN clk ) ( u_tile0 clk ) ( u_tile1 clk ) ( u_merge.state_q\[0\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[1\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[2\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[3\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[4\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[5\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[6\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[7\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[8\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[9\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[10\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[11\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[12\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[13\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[14\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[15\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[16\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[17\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[18\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[19\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[20\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[21\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[22\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[23\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[24\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[25\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[26\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[27\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[28\]$_DFF_PP0_ CLK ) ( u_merge.state_q\[29\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[0\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[1\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[2\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[3\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[4\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[5\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[6\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[7\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[8\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[9\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[10\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[11\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[12\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[13\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[14\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[15\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[16\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[17\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[18\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[19\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[20\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[21\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[22\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[23\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[24\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[25\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[26\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[27\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[28\]$_DFF_PP0_ CLK ) ( u_labeler.state_q\[29\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - u_merge.next\[0\] ( u_merge._100_ Y ) ( u_merge.state_q\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[0\] ( u_merge.state_q\[0\]$_DFF_PP0_ Q ) ( u_merge._100_ A ) + USE SIGNAL ;
    - u_merge.next\[1\] ( u_merge._101_ Y ) ( u_merge.state_q\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[1\] ( u_merge.state_q\[1\]$_DFF_PP0_ Q ) ( u_merge._101_ A ) + USE SIGNAL ;
    - u_merge.next\[2\] ( u_merge._102_ Y ) ( u_merge.state_q\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[2\] ( u_merge.state_q\[2\]$_DFF_PP0_ Q ) ( u_merge._102_ A ) + USE SIGNAL ;
    - u_merge.next\[3\] ( u_merge._103_ Y ) ( u_merge.state_q\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[3\] ( u_merge.state_q\[3\]$_DFF_PP0_ Q ) ( u_merge._103_ A ) + USE SIGNAL ;
    - u_merge.next\[4\] ( u_merge._104_ Y ) ( u_merge.state_q\[4\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[4\] ( u_merge.state_q\[4\]$_DFF_PP0_ Q ) ( u_merge._104_ A ) + USE SIGNAL ;
    - u_merge.next\[5\] ( u_merge._105_ Y ) ( u_merge.state_q\[5\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[5\] ( u_merge.state_q\[5\]$_DFF_PP0_ Q ) ( u_merge._105_ A ) + USE SIGNAL ;
    - u_merge.next\[6\] ( u_merge._106_ Y ) ( u_merge.state_q\[6\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[6\] ( u_merge.state_q\[6\]$_DFF_PP0_ Q ) ( u_merge._106_ A ) + USE SIGNAL ;
    - u_merge.next\[7\] ( u_merge._107_ Y ) ( u_merge.state_q\[7\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[7\] ( u_merge.state_q\[7\]$_DFF_PP0_ Q ) ( u_merge._107_ A ) + USE SIGNAL ;
    - u_merge.next\[8\] ( u_merge._108_ Y ) ( u_merge.state_q\[8\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[8\] ( u_merge.state_q\[8\]$_DFF_PP0_ Q ) ( u_merge._108_ A ) + USE SIGNAL ;
    - u_merge.next\[9\] ( u_merge._109_ Y ) ( u_merge.state_q\[9\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[9\] ( u_merge.state_q\[9\]$_DFF_PP0_ Q ) ( u_merge._109_ A ) + USE SIGNAL ;
    - u_merge.next\[10\] ( u_merge._110_ Y ) ( u_merge.state_q\[10\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[10\] ( u_merge.state_q\[10\]$_DFF_PP0_ Q ) ( u_merge._110_ A ) + USE SIGNAL ;
    - u_merge.next\[11\] ( u_merge._111_ Y ) ( u_merge.state_q\[11\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[11\] ( u_merge.state_q\[11\]$_DFF_PP0_ Q ) ( u_merge._111_ A ) + USE SIGNAL ;
    - u_merge.next\[12\] ( u_merge._112_ Y ) ( u_merge.state_q\[12\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[12\] ( u_merge.state_q\[12\]$_DFF_PP0_ Q ) ( u_merge._112_ A ) + USE SIGNAL ;
    - u_merge.next\[13\] ( u_merge._113_ Y ) ( u_merge.state_q\[13\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[13\] ( u_merge.state_q\[13\]$_DFF_PP0_ Q ) ( u_merge._113_ A ) + USE SIGNAL ;
    - u_merge.next\[14\] ( u_merge._114_ Y ) ( u_merge.state_q\[14\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[14\] ( u_merge.state_q\[14\]$_DFF_PP0_ Q ) ( u_merge._114_ A ) + USE SIGNAL ;
    - u_merge.next\[15\] ( u_merge._115_ Y ) ( u_merge.state_q\[15\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[15\] ( u_merge.state_q\[15\]$_DFF_PP0_ Q ) ( u_merge._115_ A ) + USE SIGNAL ;
    - u_merge.next\[16\] ( u_merge._116_ Y ) ( u_merge.state_q\[16\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[16\] ( u_merge.state_q\[16\]$_DFF_PP0_ Q ) ( u_merge._116_ A ) + USE SIGNAL ;
    - u_merge.next\[17\] ( u_merge._117_ Y ) ( u_merge.state_q\[17\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[17\] ( u_merge.state_q\[17\]$_DFF_PP0_ Q ) ( u_merge._117_ A ) + USE SIGNAL ;
    - u_merge.next\[18\] ( u_merge._118_ Y ) ( u_merge.state_q\[18\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[18\] ( u_merge.state_q\[18\]$_DFF_PP0_ Q ) ( u_merge._118_ A ) + USE SIGNAL ;
    - u_merge.next\[19\] ( u_merge._119_ Y ) ( u_merge.state_q\[19\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[19\] ( u_merge.state_q\[19\]$_DFF_PP0_ Q ) ( u_merge._119_ A ) + USE SIGNAL ;
    - u_merge.next\[20\] ( u_merge._120_ Y ) ( u_merge.state_q\[20\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[20\] ( u_merge.state_q\[20\]$_DFF_PP0_ Q ) ( u_merge._120_ A ) + USE SIGNAL ;
    - u_merge.next\[21\] ( u_merge._121_ Y ) ( u_merge.state_q\[21\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[21\] ( u_merge.state_q\[21\]$_DFF_PP0_ Q ) ( u_merge._121_ A ) + USE SIGNAL ;
    - u_merge.next\[22\] ( u_merge._122_ Y ) ( u_merge.state_q\[22\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[22\] ( u_merge.state_q\[22\]$_DFF_PP0_ Q ) ( u_merge._122_ A ) + USE SIGNAL ;
    - u_merge.next\[23\] ( u_merge._123_ Y ) ( u_merge.state_q\[23\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[23\] ( u_merge.state_q\[23\]$_DFF_PP0_ Q ) ( u_merge._123_ A ) + USE SIGNAL ;
    - u_merge.next\[24\] ( u_merge._124_ Y ) ( u_merge.state_q\[24\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[24\] ( u_merge.state_q\[24\]$_DFF_PP0_ Q ) ( u_merge._124_ A ) + USE SIGNAL ;
    - u_merge.next\[25\] ( u_merge._125_ Y ) ( u_merge.state_q\[25\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[25\] ( u_merge.state_q\[25\]$_DFF_PP0_ Q ) ( u_merge._125_ A ) + USE SIGNAL ;
    - u_merge.next\[26\] ( u_merge._126_ Y ) ( u_merge.state_q\[26\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[26\] ( u_merge.state_q\[26\]$_DFF_PP0_ Q ) ( u_merge._126_ A ) + USE SIGNAL ;
    - u_merge.next\[27\] ( u_merge._127_ Y ) ( u_merge.state_q\[27\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[27\] ( u_merge.state_q\[27\]$_DFF_PP0_ Q ) ( u_merge._127_ A ) + USE SIGNAL ;
    - u_merge.next\[28\] ( u_merge._128_ Y ) ( u_merge.state_q\[28\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[28\] ( u_merge.state_q\[28\]$_DFF_PP0_ Q ) ( u_merge._128_ A ) + USE SIGNAL ;
    - u_merge.next\[29\] ( u_merge._129_ Y ) ( u_merge.state_q\[29\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_merge.state\[29\] ( u_merge.state_q\[29\]$_DFF_PP0_ Q ) ( u_merge._129_ A ) + USE SIGNAL ;
    - u_labeler.next\[0\] ( u_labeler._100_ Y ) ( u_labeler.state_q\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[0\] ( u_labeler.state_q\[0\]$_DFF_PP0_ Q ) ( u_labeler._100_ A ) + USE SIGNAL ;
    - u_labeler.next\[1\] ( u_labeler._101_ Y ) ( u_labeler.state_q\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[1\] ( u_labeler.state_q\[1\]$_DFF_PP0_ Q ) ( u_labeler._101_ A ) + USE SIGNAL ;
    - u_labeler.next\[2\] ( u_labeler._102_ Y ) ( u_labeler.state_q\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[2\] ( u_labeler.state_q\[2\]$_DFF_PP0_ Q ) ( u_labeler._102_ A ) + USE SIGNAL ;
    - u_labeler.next\[3\] ( u_labeler._103_ Y ) ( u_labeler.state_q\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[3\] ( u_labeler.state_q\[3\]$_DFF_PP0_ Q ) ( u_labeler._103_ A ) + USE SIGNAL ;
    - u_labeler.next\[4\] ( u_labeler._104_ Y ) ( u_labeler.state_q\[4\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[4\] ( u_labeler.state_q\[4\]$_DFF_PP0_ Q ) ( u_labeler._104_ A ) + USE SIGNAL ;
    - u_labeler.next\[5\] ( u_labeler._105_ Y ) ( u_labeler.state_q\[5\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[5\] ( u_labeler.state_q\[5\]$_DFF_PP0_ Q ) ( u_labeler._105_ A ) + USE SIGNAL ;
    - u_labeler.next\[6\] ( u_labeler._106_ Y ) ( u_labeler.state_q\[6\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[6\] ( u_labeler.state_q\[6\]$_DFF_PP0_ Q ) ( u_labeler._106_ A ) + USE SIGNAL ;
    - u_labeler.next\[7\] ( u_labeler._107_ Y ) ( u_labeler.state_q\[7\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[7\] ( u_labeler.state_q\[7\]$_DFF_PP0_ Q ) ( u_labeler._107_ A ) + USE SIGNAL ;
    - u_labeler.next\[8\] ( u_labeler._108_ Y ) ( u_labeler.state_q\[8\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[8\] ( u_labeler.state_q\[8\]$_DFF_PP0_ Q ) ( u_labeler._108_ A ) + USE SIGNAL ;
    - u_labeler.next\[9\] ( u_labeler._109_ Y ) ( u_labeler.state_q\[9\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[9\] ( u_labeler.state_q\[9\]$_DFF_PP0_ Q ) ( u_labeler._109_ A ) + USE SIGNAL ;
    - u_labeler.next\[10\] ( u_labeler._110_ Y ) ( u_labeler.state_q\[10\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[10\] ( u_labeler.state_q\[10\]$_DFF_PP0_ Q ) ( u_labeler._110_ A ) + USE SIGNAL ;
    - u_labeler.next\[11\] ( u_labeler._111_ Y ) ( u_labeler.state_q\[11\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[11\] ( u_labeler.state_q\[11\]$_DFF_PP0_ Q ) ( u_labeler._111_ A ) + USE SIGNAL ;
    - u_labeler.next\[12\] ( u_labeler._112_ Y ) ( u_labeler.state_q\[12\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[12\] ( u_labeler.state_q\[12\]$_DFF_PP0_ Q ) ( u_labeler._112_ A ) + USE SIGNAL ;
    - u_labeler.next\[13\] ( u_labeler._113_ Y ) ( u_labeler.state_q\[13\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[13\] ( u_labeler.state_q\[13\]$_DFF_PP0_ Q ) ( u_labeler._113_ A ) + USE SIGNAL ;
    - u_labeler.next\[14\] ( u_labeler._114_ Y ) ( u_labeler.state_q\[14\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[14\] ( u_labeler.state_q\[14\]$_DFF_PP0_ Q ) ( u_labeler._114_ A ) + USE SIGNAL ;
    - u_labeler.next\[15\] ( u_labeler._115_ Y ) ( u_labeler.state_q\[15\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[15\] ( u_labeler.state_q\[15\]$_DFF_PP0_ Q ) ( u_labeler._115_ A ) + USE SIGNAL ;
    - u_labeler.next\[16\] ( u_labeler._116_ Y ) ( u_labeler.state_q\[16\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[16\] ( u_labeler.state_q\[16\]$_DFF_PP0_ Q ) ( u_labeler._116_ A ) + USE SIGNAL ;
    - u_labeler.next\[17\] ( u_labeler._117_ Y ) ( u_labeler.state_q\[17\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[17\] ( u_labeler.state_q\[17\]$_DFF_PP0_ Q ) ( u_labeler._117_ A ) + USE SIGNAL ;
    - u_labeler.next\[18\] ( u_labeler._118_ Y ) ( u_labeler.state_q\[18\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[18\] ( u_labeler.state_q\[18\]$_DFF_PP0_ Q ) ( u_labeler._118_ A ) + USE SIGNAL ;
    - u_labeler.next\[19\] ( u_labeler._119_ Y ) ( u_labeler.state_q\[19\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[19\] ( u_labeler.state_q\[19\]$_DFF_PP0_ Q ) ( u_labeler._119_ A ) + USE SIGNAL ;
    - u_labeler.next\[20\] ( u_labeler._120_ Y ) ( u_labeler.state_q\[20\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[20\] ( u_labeler.state_q\[20\]$_DFF_PP0_ Q ) ( u_labeler._120_ A ) + USE SIGNAL ;
    - u_labeler.next\[21\] ( u_labeler._121_ Y ) ( u_labeler.state_q\[21\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[21\] ( u_labeler.state_q\[21\]$_DFF_PP0_ Q ) ( u_labeler._121_ A ) + USE SIGNAL ;
    - u_labeler.next\[22\] ( u_labeler._122_ Y ) ( u_labeler.state_q\[22\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[22\] ( u_labeler.state_q\[22\]$_DFF_PP0_ Q ) ( u_labeler._122_ A ) + USE SIGNAL ;
    - u_labeler.next\[23\] ( u_labeler._123_ Y ) ( u_labeler.state_q\[23\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[23\] ( u_labeler.state_q\[23\]$_DFF_PP0_ Q ) ( u_labeler._123_ A ) + USE SIGNAL ;
    - u_labeler.next\[24\] ( u_labeler._124_ Y ) ( u_labeler.state_q\[24\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[24\] ( u_labeler.state_q\[24\]$_DFF_PP0_ Q ) ( u_labeler._124_ A ) + USE SIGNAL ;
    - u_labeler.next\[25\] ( u_labeler._125_ Y ) ( u_labeler.state_q\[25\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[25\] ( u_labeler.state_q\[25\]$_DFF_PP0_ Q ) ( u_labeler._125_ A ) + USE SIGNAL ;
    - u_labeler.next\[26\] ( u_labeler._126_ Y ) ( u_labeler.state_q\[26\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[26\] ( u_labeler.state_q\[26\]$_DFF_PP0_ Q ) ( u_labeler._126_ A ) + USE SIGNAL ;
    - u_labeler.next\[27\] ( u_labeler._127_ Y ) ( u_labeler.state_q\[27\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[27\] ( u_labeler.state_q\[27\]$_DFF_PP0_ Q ) ( u_labeler._127_ A ) + USE SIGNAL ;
    - u_labeler.next\[28\] ( u_labeler._128_ Y ) ( u_labeler.state_q\[28\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[28\] ( u_labeler.state_q\[28\]$_DFF_PP0_ Q ) ( u_labeler._128_ A ) + USE SIGNAL ;
    - u_labeler.next\[29\] ( u_labeler._129_ Y ) ( u_labeler.state_q\[29\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_labeler.state\[29\] ( u_labeler.state_q\[29\]$_DFF_PP0_ Q ) ( u_labeler._129_ A ) + USE SIGNAL ;
    - spare_m00_tie_0 ( spare_m00_tielo_0 L_LO ) ( spare_m00_inv_2_0 A ) ( spare_m00_inv_2_1 A ) ( spare_m00_inv_4_0 A ) ( spare_m00_nand2_2_0 A ) ( spare_m00_nand2_2_0 B ) ( spare_m00_nand2_2_1 A ) ( spare_m00_nand2_2_1 B ) ( spare_m00_nor2_2_0 A ) + USE SIGNAL ;
    - spare_m00_tie_1 ( spare_m00_tielo_1 L_LO ) ( spare_m00_nor2_2_0 B ) ( spare_m00_nor2_2_1 A ) ( spare_m00_nor2_2_1 B ) ( spare_m00_and2_2_0 A ) ( spare_m00_and2_2_0 B ) ( spare_m00_and2_2_1 A ) ( spare_m00_and2_2_1 B ) ( spare_m00_or2_2_0 A ) + USE SIGNAL ;
    - spare_m00_tie_2 ( spare_m00_tielo_2 L_LO ) ( spare_m00_or2_2_0 B ) ( spare_m00_or2_2_1 A ) ( spare_m00_or2_2_1 B ) ( spare_m00_a21o_2_0 A1 ) ( spare_m00_a21o_2_0 A2 ) ( spare_m00_a21o_2_0 B1 ) ( spare_m00_a21o_2_1 A1 ) ( spare_m00_a21o_2_1 A2 ) + USE SIGNAL ;
    - spare_m00_tie_3 ( spare_m00_tielo_3 L_LO ) ( spare_m00_a21o_2_1 B1 ) ( spare_m00_a21oi_2_0 A1 ) ( spare_m00_a21oi_2_0 A2 ) ( spare_m00_a21oi_2_0 B1 ) ( spare_m00_xor2_1_0 A ) ( spare_m00_xor2_1_0 B ) ( spare_m00_xnor2_1_0 A ) ( spare_m00_xnor2_1_0 B ) + USE SIGNAL ;
    - spare_m00_tie_4 ( spare_m00_tielo_4 L_LO ) ( spare_m00_mux2_2_0 A0 ) ( spare_m00_mux2_2_0 A1 ) ( spare_m00_mux2_2_0 S ) ( spare_m00_buf_4_0 A ) ( spare_m00_buf_4_1 A ) ( spare_m00_sdfrbpq_1_0 D ) ( spare_m00_sdfrbpq_1_0 SCD ) ( spare_m00_sdfrbpq_1_0 SCE ) + USE SIGNAL ;
    - spare_m00_tie_5 ( spare_m00_tielo_5 L_LO ) ( spare_m00_sdfrbpq_1_0 CLK ) ( spare_m00_sdfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - spare_m01_tie_0 ( spare_m01_tielo_0 L_LO ) ( spare_m01_inv_2_0 A ) ( spare_m01_inv_2_1 A ) ( spare_m01_inv_4_0 A ) ( spare_m01_nand2_2_0 A ) ( spare_m01_nand2_2_0 B ) ( spare_m01_nand2_2_1 A ) ( spare_m01_nand2_2_1 B ) ( spare_m01_nor2_2_0 A ) + USE SIGNAL ;
    - spare_m01_tie_1 ( spare_m01_tielo_1 L_LO ) ( spare_m01_nor2_2_0 B ) ( spare_m01_nor2_2_1 A ) ( spare_m01_nor2_2_1 B ) ( spare_m01_and2_2_0 A ) ( spare_m01_and2_2_0 B ) ( spare_m01_and2_2_1 A ) ( spare_m01_and2_2_1 B ) ( spare_m01_or2_2_0 A ) + USE SIGNAL ;
    - spare_m01_tie_2 ( spare_m01_tielo_2 L_LO ) ( spare_m01_or2_2_0 B ) ( spare_m01_or2_2_1 A ) ( spare_m01_or2_2_1 B ) ( spare_m01_a21o_2_0 A1 ) ( spare_m01_a21o_2_0 A2 ) ( spare_m01_a21o_2_0 B1 ) ( spare_m01_a21o_2_1 A1 ) ( spare_m01_a21o_2_1 A2 ) + USE SIGNAL ;
    - spare_m01_tie_3 ( spare_m01_tielo_3 L_LO ) ( spare_m01_a21o_2_1 B1 ) ( spare_m01_a21oi_2_0 A1 ) ( spare_m01_a21oi_2_0 A2 ) ( spare_m01_a21oi_2_0 B1 ) ( spare_m01_xor2_1_0 A ) ( spare_m01_xor2_1_0 B ) ( spare_m01_xnor2_1_0 A ) ( spare_m01_xnor2_1_0 B ) + USE SIGNAL ;
    - spare_m01_tie_4 ( spare_m01_tielo_4 L_LO ) ( spare_m01_mux2_2_0 A0 ) ( spare_m01_mux2_2_0 A1 ) ( spare_m01_mux2_2_0 S ) ( spare_m01_buf_4_0 A ) ( spare_m01_buf_4_1 A ) ( spare_m01_sdfrbpq_1_0 D ) ( spare_m01_sdfrbpq_1_0 SCD ) ( spare_m01_sdfrbpq_1_0 SCE ) + USE SIGNAL ;
    - spare_m01_tie_5 ( spare_m01_tielo_5 L_LO ) ( spare_m01_sdfrbpq_1_0 CLK ) ( spare_m01_sdfrbpq_1_0 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
