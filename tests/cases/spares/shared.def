# Written by scripts/spare_cases.py for the spare checks; do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 600000 ) ;
COMPONENTS 271 ;
    - u_arb.g_bank\[0\].u_node.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 480 3780 ) N ;
    - u_scan.state_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 110000 300000 ) N ;
    - u_scan._100_ sg13g2_nand2_1 + PLACED ( 110000 311340 ) N ;
    - u_scan.state_q\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 130160 300000 ) N ;
    - u_scan._101_ sg13g2_nand2_1 + PLACED ( 130160 311340 ) N ;
    - u_scan.state_q\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150320 300000 ) N ;
    - u_scan._102_ sg13g2_nand2_1 + PLACED ( 150320 311340 ) N ;
    - u_scan.state_q\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 170480 300000 ) N ;
    - u_scan._103_ sg13g2_nand2_1 + PLACED ( 170480 311340 ) N ;
    - u_scan.state_q\[4\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 110000 303780 ) N ;
    - u_scan._104_ sg13g2_nand2_1 + PLACED ( 110000 315120 ) N ;
    - u_scan.state_q\[5\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 130160 303780 ) N ;
    - u_scan._105_ sg13g2_nand2_1 + PLACED ( 130160 315120 ) N ;
    - u_scan.state_q\[6\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150320 303780 ) N ;
    - u_scan._106_ sg13g2_nand2_1 + PLACED ( 150320 315120 ) N ;
    - u_scan.state_q\[7\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 170480 303780 ) N ;
    - u_scan._107_ sg13g2_nand2_1 + PLACED ( 170480 315120 ) N ;
    - u_scan.state_q\[8\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 110000 307560 ) N ;
    - u_scan._108_ sg13g2_nand2_1 + PLACED ( 110000 318900 ) N ;
    - u_scan.state_q\[9\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 130160 307560 ) N ;
    - u_scan._109_ sg13g2_nand2_1 + PLACED ( 130160 318900 ) N ;
    - u_scan.state_q\[10\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150320 307560 ) N ;
    - u_scan._110_ sg13g2_nand2_1 + PLACED ( 150320 318900 ) N ;
    - u_scan.state_q\[11\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 170480 307560 ) N ;
    - u_scan._111_ sg13g2_nand2_1 + PLACED ( 170480 318900 ) N ;
    - u_store.state_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 430000 300000 ) N ;
    - u_store._100_ sg13g2_nand2_1 + PLACED ( 430000 311340 ) N ;
    - u_store.state_q\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 450160 300000 ) N ;
    - u_store._101_ sg13g2_nand2_1 + PLACED ( 450160 311340 ) N ;
    - u_store.state_q\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 470320 300000 ) N ;
    - u_store._102_ sg13g2_nand2_1 + PLACED ( 470320 311340 ) N ;
    - u_store.state_q\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 490480 300000 ) N ;
    - u_store._103_ sg13g2_nand2_1 + PLACED ( 490480 311340 ) N ;
    - u_store.state_q\[4\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 430000 303780 ) N ;
    - u_store._104_ sg13g2_nand2_1 + PLACED ( 430000 315120 ) N ;
    - u_store.state_q\[5\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 450160 303780 ) N ;
    - u_store._105_ sg13g2_nand2_1 + PLACED ( 450160 315120 ) N ;
    - u_store.state_q\[6\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 470320 303780 ) N ;
    - u_store._106_ sg13g2_nand2_1 + PLACED ( 470320 315120 ) N ;
    - u_store.state_q\[7\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 490480 303780 ) N ;
    - u_store._107_ sg13g2_nand2_1 + PLACED ( 490480 315120 ) N ;
    - u_store.state_q\[8\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 430000 307560 ) N ;
    - u_store._108_ sg13g2_nand2_1 + PLACED ( 430000 318900 ) N ;
    - u_store.state_q\[9\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 450160 307560 ) N ;
    - u_store._109_ sg13g2_nand2_1 + PLACED ( 450160 318900 ) N ;
    - u_store.state_q\[10\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 470320 307560 ) N ;
    - u_store._110_ sg13g2_nand2_1 + PLACED ( 470320 318900 ) N ;
    - u_store.state_q\[11\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 490480 307560 ) N ;
    - u_store._111_ sg13g2_nand2_1 + PLACED ( 490480 318900 ) N ;
    - g_ctx\[1\].state_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 740000 300000 ) N ;
    - g_ctx\[1\]._100_ sg13g2_nand2_1 + PLACED ( 740000 311340 ) N ;
    - g_ctx\[1\].state_q\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 760160 300000 ) N ;
    - g_ctx\[1\]._101_ sg13g2_nand2_1 + PLACED ( 760160 311340 ) N ;
    - g_ctx\[1\].state_q\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 780320 300000 ) N ;
    - g_ctx\[1\]._102_ sg13g2_nand2_1 + PLACED ( 780320 311340 ) N ;
    - g_ctx\[1\].state_q\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 800480 300000 ) N ;
    - g_ctx\[1\]._103_ sg13g2_nand2_1 + PLACED ( 800480 311340 ) N ;
    - g_ctx\[1\].state_q\[4\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 740000 303780 ) N ;
    - g_ctx\[1\]._104_ sg13g2_nand2_1 + PLACED ( 740000 315120 ) N ;
    - g_ctx\[1\].state_q\[5\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 760160 303780 ) N ;
    - g_ctx\[1\]._105_ sg13g2_nand2_1 + PLACED ( 760160 315120 ) N ;
    - g_ctx\[1\].state_q\[6\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 780320 303780 ) N ;
    - g_ctx\[1\]._106_ sg13g2_nand2_1 + PLACED ( 780320 315120 ) N ;
    - g_ctx\[1\].state_q\[7\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 800480 303780 ) N ;
    - g_ctx\[1\]._107_ sg13g2_nand2_1 + PLACED ( 800480 315120 ) N ;
    - g_ctx\[1\].state_q\[8\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 740000 307560 ) N ;
    - g_ctx\[1\]._108_ sg13g2_nand2_1 + PLACED ( 740000 318900 ) N ;
    - g_ctx\[1\].state_q\[9\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 760160 307560 ) N ;
    - g_ctx\[1\]._109_ sg13g2_nand2_1 + PLACED ( 760160 318900 ) N ;
    - g_ctx\[1\].state_q\[10\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 780320 307560 ) N ;
    - g_ctx\[1\]._110_ sg13g2_nand2_1 + PLACED ( 780320 318900 ) N ;
    - g_ctx\[1\].state_q\[11\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 800480 307560 ) N ;
    - g_ctx\[1\]._111_ sg13g2_nand2_1 + PLACED ( 800480 318900 ) N ;
    - state_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 180000 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 1000000 206460 ) N ;
    - state_q\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1020160 180000 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 1020160 206460 ) N ;
    - state_q\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1040320 180000 ) N ;
    - _102_ sg13g2_nand2_1 + PLACED ( 1040320 206460 ) N ;
    - state_q\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1060480 180000 ) N ;
    - _103_ sg13g2_nand2_1 + PLACED ( 1060480 206460 ) N ;
    - state_q\[4\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 183780 ) N ;
    - _104_ sg13g2_nand2_1 + PLACED ( 1000000 210240 ) N ;
    - state_q\[5\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1020160 183780 ) N ;
    - _105_ sg13g2_nand2_1 + PLACED ( 1020160 210240 ) N ;
    - state_q\[6\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1040320 183780 ) N ;
    - _106_ sg13g2_nand2_1 + PLACED ( 1040320 210240 ) N ;
    - state_q\[7\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1060480 183780 ) N ;
    - _107_ sg13g2_nand2_1 + PLACED ( 1060480 210240 ) N ;
    - state_q\[8\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 187560 ) N ;
    - _108_ sg13g2_nand2_1 + PLACED ( 1000000 214020 ) N ;
    - state_q\[9\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1020160 187560 ) N ;
    - _109_ sg13g2_nand2_1 + PLACED ( 1020160 214020 ) N ;
    - state_q\[10\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1040320 187560 ) N ;
    - _110_ sg13g2_nand2_1 + PLACED ( 1040320 214020 ) N ;
    - state_q\[11\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1060480 187560 ) N ;
    - _111_ sg13g2_nand2_1 + PLACED ( 1060480 214020 ) N ;
    - state_q\[12\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 191340 ) N ;
    - _112_ sg13g2_nand2_1 + PLACED ( 1000000 217800 ) N ;
    - state_q\[13\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1020160 191340 ) N ;
    - _113_ sg13g2_nand2_1 + PLACED ( 1020160 217800 ) N ;
    - state_q\[14\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1040320 191340 ) N ;
    - _114_ sg13g2_nand2_1 + PLACED ( 1040320 217800 ) N ;
    - state_q\[15\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1060480 191340 ) N ;
    - _115_ sg13g2_nand2_1 + PLACED ( 1060480 217800 ) N ;
    - state_q\[16\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 195120 ) N ;
    - _116_ sg13g2_nand2_1 + PLACED ( 1000000 221580 ) N ;
    - state_q\[17\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1020160 195120 ) N ;
    - _117_ sg13g2_nand2_1 + PLACED ( 1020160 221580 ) N ;
    - state_q\[18\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1040320 195120 ) N ;
    - _118_ sg13g2_nand2_1 + PLACED ( 1040320 221580 ) N ;
    - state_q\[19\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1060480 195120 ) N ;
    - _119_ sg13g2_nand2_1 + PLACED ( 1060480 221580 ) N ;
    - state_q\[20\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 198900 ) N ;
    - _120_ sg13g2_nand2_1 + PLACED ( 1000000 225360 ) N ;
    - state_q\[21\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1020160 198900 ) N ;
    - _121_ sg13g2_nand2_1 + PLACED ( 1020160 225360 ) N ;
    - state_q\[22\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1040320 198900 ) N ;
    - _122_ sg13g2_nand2_1 + PLACED ( 1040320 225360 ) N ;
    - state_q\[23\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1060480 198900 ) N ;
    - _123_ sg13g2_nand2_1 + PLACED ( 1060480 225360 ) N ;
    - state_q\[24\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 202680 ) N ;
    - _124_ sg13g2_nand2_1 + PLACED ( 1000000 229140 ) N ;
    - state_q\[25\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1020160 202680 ) N ;
    - _125_ sg13g2_nand2_1 + PLACED ( 1020160 229140 ) N ;
    - state_q\[26\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1040320 202680 ) N ;
    - _126_ sg13g2_nand2_1 + PLACED ( 1040320 229140 ) N ;
    - state_q\[27\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1060480 202680 ) N ;
    - _127_ sg13g2_nand2_1 + PLACED ( 1060480 229140 ) N ;
    - _900_ sg13g2_buf_1 + PLACED ( 1150000 580000 ) N ;
    - far_q$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1150000 560000 ) N ;
    - spare_m00_inv_2_0 sg13g2_inv_2 + PLACED ( 150000 330000 ) N ;
    - spare_m00_inv_2_1 sg13g2_inv_2 + PLACED ( 157680 330000 ) N ;
    - spare_m00_inv_4_0 sg13g2_inv_4 + PLACED ( 165360 330000 ) N ;
    - spare_m00_nand2_2_0 sg13g2_nand2_2 + PLACED ( 173040 330000 ) N ;
    - spare_m00_nand2_2_1 sg13g2_nand2_2 + PLACED ( 180720 330000 ) N ;
    - spare_m00_nor2_2_0 sg13g2_nor2_2 + PLACED ( 188400 330000 ) N ;
    - spare_m00_nor2_2_1 sg13g2_nor2_2 + PLACED ( 150000 333780 ) N ;
    - spare_m00_and2_2_0 sg13g2_and2_2 + PLACED ( 157680 333780 ) N ;
    - spare_m00_and2_2_1 sg13g2_and2_2 + PLACED ( 165360 333780 ) N ;
    - spare_m00_or2_2_0 sg13g2_or2_2 + PLACED ( 173040 333780 ) N ;
    - spare_m00_or2_2_1 sg13g2_or2_2 + PLACED ( 180720 333780 ) N ;
    - spare_m00_a21o_2_0 sg13g2_a21o_2 + PLACED ( 188400 333780 ) N ;
    - spare_m00_a21o_2_1 sg13g2_a21o_2 + PLACED ( 150000 337560 ) N ;
    - spare_m00_a21oi_2_0 sg13g2_a21oi_2 + PLACED ( 157680 337560 ) N ;
    - spare_m00_xor2_1_0 sg13g2_xor2_1 + PLACED ( 165360 337560 ) N ;
    - spare_m00_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 173040 337560 ) N ;
    - spare_m00_mux2_2_0 sg13g2_mux2_2 + PLACED ( 180720 337560 ) N ;
    - spare_m00_buf_4_0 sg13g2_buf_4 + PLACED ( 188400 337560 ) N ;
    - spare_m00_buf_4_1 sg13g2_buf_4 + PLACED ( 150000 341340 ) N ;
    - spare_m00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 157680 341340 ) N ;
    - spare_m00_tiehi_0 sg13g2_tiehi + PLACED ( 150000 345120 ) N ;
    - spare_m00_tielo_0 sg13g2_tielo + PLACED ( 152400 345120 ) N ;
    - spare_m00_tielo_1 sg13g2_tielo + PLACED ( 154800 345120 ) N ;
    - spare_m00_tielo_2 sg13g2_tielo + PLACED ( 157200 345120 ) N ;
    - spare_m00_tielo_3 sg13g2_tielo + PLACED ( 159600 345120 ) N ;
    - spare_m00_tielo_4 sg13g2_tielo + PLACED ( 162000 345120 ) N ;
    - spare_m00_tielo_5 sg13g2_tielo + PLACED ( 164400 345120 ) N ;
    - spare_m01_inv_2_0 sg13g2_inv_2 + PLACED ( 450000 330000 ) N ;
    - spare_m01_inv_2_1 sg13g2_inv_2 + PLACED ( 457680 330000 ) N ;
    - spare_m01_inv_4_0 sg13g2_inv_4 + PLACED ( 465360 330000 ) N ;
    - spare_m01_nand2_2_0 sg13g2_nand2_2 + PLACED ( 473040 330000 ) N ;
    - spare_m01_nand2_2_1 sg13g2_nand2_2 + PLACED ( 480720 330000 ) N ;
    - spare_m01_nor2_2_0 sg13g2_nor2_2 + PLACED ( 488400 330000 ) N ;
    - spare_m01_nor2_2_1 sg13g2_nor2_2 + PLACED ( 450000 333780 ) N ;
    - spare_m01_and2_2_0 sg13g2_and2_2 + PLACED ( 457680 333780 ) N ;
    - spare_m01_and2_2_1 sg13g2_and2_2 + PLACED ( 465360 333780 ) N ;
    - spare_m01_or2_2_0 sg13g2_or2_2 + PLACED ( 473040 333780 ) N ;
    - spare_m01_or2_2_1 sg13g2_or2_2 + PLACED ( 480720 333780 ) N ;
    - spare_m01_a21o_2_0 sg13g2_a21o_2 + PLACED ( 488400 333780 ) N ;
    - spare_m01_a21o_2_1 sg13g2_a21o_2 + PLACED ( 450000 337560 ) N ;
    - spare_m01_a21oi_2_0 sg13g2_a21oi_2 + PLACED ( 457680 337560 ) N ;
    - spare_m01_xor2_1_0 sg13g2_xor2_1 + PLACED ( 465360 337560 ) N ;
    - spare_m01_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 473040 337560 ) N ;
    - spare_m01_mux2_2_0 sg13g2_mux2_2 + PLACED ( 480720 337560 ) N ;
    - spare_m01_buf_4_0 sg13g2_buf_4 + PLACED ( 488400 337560 ) N ;
    - spare_m01_buf_4_1 sg13g2_buf_4 + PLACED ( 450000 341340 ) N ;
    - spare_m01_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 457680 341340 ) N ;
    - spare_m01_tiehi_0 sg13g2_tiehi + PLACED ( 450000 345120 ) N ;
    - spare_m01_tielo_0 sg13g2_tielo + PLACED ( 452400 345120 ) N ;
    - spare_m01_tielo_1 sg13g2_tielo + PLACED ( 454800 345120 ) N ;
    - spare_m01_tielo_2 sg13g2_tielo + PLACED ( 457200 345120 ) N ;
    - spare_m01_tielo_3 sg13g2_tielo + PLACED ( 459600 345120 ) N ;
    - spare_m01_tielo_4 sg13g2_tielo + PLACED ( 462000 345120 ) N ;
    - spare_m01_tielo_5 sg13g2_tielo + PLACED ( 464400 345120 ) N ;
    - spare_m02_inv_2_0 sg13g2_inv_2 + PLACED ( 750000 330000 ) N ;
    - spare_m02_inv_2_1 sg13g2_inv_2 + PLACED ( 757680 330000 ) N ;
    - spare_m02_inv_4_0 sg13g2_inv_4 + PLACED ( 765360 330000 ) N ;
    - spare_m02_nand2_2_0 sg13g2_nand2_2 + PLACED ( 773040 330000 ) N ;
    - spare_m02_nand2_2_1 sg13g2_nand2_2 + PLACED ( 780720 330000 ) N ;
    - spare_m02_nor2_2_0 sg13g2_nor2_2 + PLACED ( 788400 330000 ) N ;
    - spare_m02_nor2_2_1 sg13g2_nor2_2 + PLACED ( 750000 333780 ) N ;
    - spare_m02_and2_2_0 sg13g2_and2_2 + PLACED ( 757680 333780 ) N ;
    - spare_m02_and2_2_1 sg13g2_and2_2 + PLACED ( 765360 333780 ) N ;
    - spare_m02_or2_2_0 sg13g2_or2_2 + PLACED ( 773040 333780 ) N ;
    - spare_m02_or2_2_1 sg13g2_or2_2 + PLACED ( 780720 333780 ) N ;
    - spare_m02_a21o_2_0 sg13g2_a21o_2 + PLACED ( 788400 333780 ) N ;
    - spare_m02_a21o_2_1 sg13g2_a21o_2 + PLACED ( 750000 337560 ) N ;
    - spare_m02_a21oi_2_0 sg13g2_a21oi_2 + PLACED ( 757680 337560 ) N ;
    - spare_m02_xor2_1_0 sg13g2_xor2_1 + PLACED ( 765360 337560 ) N ;
    - spare_m02_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 773040 337560 ) N ;
    - spare_m02_mux2_2_0 sg13g2_mux2_2 + PLACED ( 780720 337560 ) N ;
    - spare_m02_buf_4_0 sg13g2_buf_4 + PLACED ( 788400 337560 ) N ;
    - spare_m02_buf_4_1 sg13g2_buf_4 + PLACED ( 750000 341340 ) N ;
    - spare_m02_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 757680 341340 ) N ;
    - spare_m02_tiehi_0 sg13g2_tiehi + PLACED ( 750000 345120 ) N ;
    - spare_m02_tielo_0 sg13g2_tielo + PLACED ( 752400 345120 ) N ;
    - spare_m02_tielo_1 sg13g2_tielo + PLACED ( 754800 345120 ) N ;
    - spare_m02_tielo_2 sg13g2_tielo + PLACED ( 757200 345120 ) N ;
    - spare_m02_tielo_3 sg13g2_tielo + PLACED ( 759600 345120 ) N ;
    - spare_m02_tielo_4 sg13g2_tielo + PLACED ( 762000 345120 ) N ;
    - spare_m02_tielo_5 sg13g2_tielo + PLACED ( 764400 345120 ) N ;
    - spare_m03_inv_2_0 sg13g2_inv_2 + PLACED ( 1000000 250000 ) N ;
    - spare_m03_inv_2_1 sg13g2_inv_2 + PLACED ( 1007680 250000 ) N ;
    - spare_m03_inv_4_0 sg13g2_inv_4 + PLACED ( 1015360 250000 ) N ;
    - spare_m03_nand2_2_0 sg13g2_nand2_2 + PLACED ( 1023040 250000 ) N ;
    - spare_m03_nand2_2_1 sg13g2_nand2_2 + PLACED ( 1030720 250000 ) N ;
    - spare_m03_nor2_2_0 sg13g2_nor2_2 + PLACED ( 1038400 250000 ) N ;
    - spare_m03_nor2_2_1 sg13g2_nor2_2 + PLACED ( 1000000 253780 ) N ;
    - spare_m03_and2_2_0 sg13g2_and2_2 + PLACED ( 1007680 253780 ) N ;
    - spare_m03_and2_2_1 sg13g2_and2_2 + PLACED ( 1015360 253780 ) N ;
    - spare_m03_or2_2_0 sg13g2_or2_2 + PLACED ( 1023040 253780 ) N ;
    - spare_m03_or2_2_1 sg13g2_or2_2 + PLACED ( 1030720 253780 ) N ;
    - spare_m03_a21o_2_0 sg13g2_a21o_2 + PLACED ( 1038400 253780 ) N ;
    - spare_m03_a21o_2_1 sg13g2_a21o_2 + PLACED ( 1000000 257560 ) N ;
    - spare_m03_a21oi_2_0 sg13g2_a21oi_2 + PLACED ( 1007680 257560 ) N ;
    - spare_m03_xor2_1_0 sg13g2_xor2_1 + PLACED ( 1015360 257560 ) N ;
    - spare_m03_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 1023040 257560 ) N ;
    - spare_m03_mux2_2_0 sg13g2_mux2_2 + PLACED ( 1030720 257560 ) N ;
    - spare_m03_buf_4_0 sg13g2_buf_4 + PLACED ( 1038400 257560 ) N ;
    - spare_m03_buf_4_1 sg13g2_buf_4 + PLACED ( 1000000 261340 ) N ;
    - spare_m03_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 1007680 261340 ) N ;
    - spare_m03_tiehi_0 sg13g2_tiehi + PLACED ( 1000000 265120 ) N ;
    - spare_m03_tielo_0 sg13g2_tielo + PLACED ( 1002400 265120 ) N ;
    - spare_m03_tielo_1 sg13g2_tielo + PLACED ( 1004800 265120 ) N ;
    - spare_m03_tielo_2 sg13g2_tielo + PLACED ( 1007200 265120 ) N ;
    - spare_m03_tielo_3 sg13g2_tielo + PLACED ( 1009600 265120 ) N ;
    - spare_m03_tielo_4 sg13g2_tielo + PLACED ( 1012000 265120 ) N ;
    - spare_m03_tielo_5 sg13g2_tielo + PLACED ( 1014400 265120 ) N ;
    - u_arb.state_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 940000 270000 ) N ;
    - u_arb._100_ sg13g2_nand2_1 + PLACED ( 940000 277560 ) N ;
    - u_arb.state_q\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 960160 270000 ) N ;
    - u_arb._101_ sg13g2_nand2_1 + PLACED ( 960160 277560 ) N ;
    - u_arb.state_q\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 980320 270000 ) N ;
    - u_arb._102_ sg13g2_nand2_1 + PLACED ( 980320 277560 ) N ;
    - u_arb.state_q\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1000480 270000 ) N ;
    - u_arb._103_ sg13g2_nand2_1 + PLACED ( 1000480 277560 ) N ;
    - u_arb.state_q\[4\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 940000 273780 ) N ;
    - u_arb._104_ sg13g2_nand2_1 + PLACED ( 940000 281340 ) N ;
    - u_arb.state_q\[5\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 960160 273780 ) N ;
    - u_arb._105_ sg13g2_nand2_1 + PLACED ( 960160 281340 ) N ;
    - u_arb.state_q\[6\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 980320 273780 ) N ;
    - u_arb._106_ sg13g2_nand2_1 + PLACED ( 980320 281340 ) N ;
    - u_arb.state_q\[7\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1000480 273780 ) N ;
    - u_arb._107_ sg13g2_nand2_1 + PLACED ( 1000480 281340 ) N ;
    - u_desc.state_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 290000 ) N ;
    - u_desc._100_ sg13g2_nand2_1 + PLACED ( 1000000 297560 ) N ;
    - u_desc.state_q\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1020160 290000 ) N ;
    - u_desc._101_ sg13g2_nand2_1 + PLACED ( 1020160 297560 ) N ;
    - u_desc.state_q\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1040320 290000 ) N ;
    - u_desc._102_ sg13g2_nand2_1 + PLACED ( 1040320 297560 ) N ;
    - u_desc.state_q\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1060480 290000 ) N ;
    - u_desc._103_ sg13g2_nand2_1 + PLACED ( 1060480 297560 ) N ;
    - u_desc.state_q\[4\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 293780 ) N ;
    - u_desc._104_ sg13g2_nand2_1 + PLACED ( 1000000 301340 ) N ;
    - u_desc.state_q\[5\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1020160 293780 ) N ;
    - u_desc._105_ sg13g2_nand2_1 + PLACED ( 1020160 301340 ) N ;
    - u_desc.state_q\[6\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1040320 293780 ) N ;
    - u_desc._106_ sg13g2_nand2_1 + PLACED ( 1040320 301340 ) N ;
    - u_desc.state_q\[7\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1060480 293780 ) N ;
    - u_desc._107_ sg13g2_nand2_1 + PLACED ( 1060480 301340 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 186 ;
    - clk ( PIN clk ) ( u_scan.state_q\[0\]$_DFF_PP0_ CLK ) ( u_scan.state_q\[1\]$_DFF_PP0_ CLK ) ( u_scan.state_q\[2\]$_DFF_PP0_ CLK ) ( u_scan.state_q\[3\]$_DFF_PP0_ CLK ) ( u_scan.state_q\[4\]$_DFF_PP0_ CLK ) ( u_scan.state_q\[5\]$_DFF_PP0_ CLK ) ( u_scan.state_q\[6\]$_DFF_PP0_ CLK ) ( u_scan.state_q\[7\]$_DFF_PP0_ CLK ) ( u_scan.state_q\[8\]$_DFF_PP0_ CLK ) ( u_scan.state_q\[9\]$_DFF_PP0_ CLK ) ( u_scan.state_q\[10\]$_DFF_PP0_ CLK ) ( u_scan.state_q\[11\]$_DFF_PP0_ CLK ) ( u_store.state_q\[0\]$_DFF_PP0_ CLK ) ( u_store.state_q\[1\]$_DFF_PP0_ CLK ) ( u_store.state_q\[2\]$_DFF_PP0_ CLK ) ( u_store.state_q\[3\]$_DFF_PP0_ CLK ) ( u_store.state_q\[4\]$_DFF_PP0_ CLK ) ( u_store.state_q\[5\]$_DFF_PP0_ CLK ) ( u_store.state_q\[6\]$_DFF_PP0_ CLK ) ( u_store.state_q\[7\]$_DFF_PP0_ CLK ) ( u_store.state_q\[8\]$_DFF_PP0_ CLK ) ( u_store.state_q\[9\]$_DFF_PP0_ CLK ) ( u_store.state_q\[10\]$_DFF_PP0_ CLK ) ( u_store.state_q\[11\]$_DFF_PP0_ CLK ) ( g_ctx\[1\].state_q\[0\]$_DFF_PP0_ CLK ) ( g_ctx\[1\].state_q\[1\]$_DFF_PP0_ CLK ) ( g_ctx\[1\].state_q\[2\]$_DFF_PP0_ CLK ) ( g_ctx\[1\].state_q\[3\]$_DFF_PP0_ CLK ) ( g_ctx\[1\].state_q\[4\]$_DFF_PP0_ CLK ) ( g_ctx\[1\].state_q\[5\]$_DFF_PP0_ CLK ) ( g_ctx\[1\].state_q\[6\]$_DFF_PP0_ CLK ) ( g_ctx\[1\].state_q\[7\]$_DFF_PP0_ CLK ) ( g_ctx\[1\].state_q\[8\]$_DFF_PP0_ CLK ) ( g_ctx\[1\].state_q\[9\]$_DFF_PP0_ CLK ) ( g_ctx\[1\].state_q\[10\]$_DFF_PP0_ CLK ) ( g_ctx\[1\].state_q\[11\]$_DFF_PP0_ CLK ) ( state_q\[0\]$_DFF_PP0_ CLK ) ( state_q\[1\]$_DFF_PP0_ CLK ) ( state_q\[2\]$_DFF_PP0_ CLK ) ( state_q\[3\]$_DFF_PP0_ CLK ) ( state_q\[4\]$_DFF_PP0_ CLK ) ( state_q\[5\]$_DFF_PP0_ CLK ) ( state_q\[6\]$_DFF_PP0_ CLK ) ( state_q\[7\]$_DFF_PP0_ CLK ) ( state_q\[8\]$_DFF_PP0_ CLK ) ( state_q\[9\]$_DFF_PP0_ CLK ) ( state_q\[10\]$_DFF_PP0_ CLK ) ( state_q\[11\]$_DFF_PP0_ CLK ) ( state_q\[12\]$_DFF_PP0_ CLK ) ( state_q\[13\]$_DFF_PP0_ CLK ) ( state_q\[14\]$_DFF_PP0_ CLK ) ( state_q\[15\]$_DFF_PP0_ CLK ) ( state_q\[16\]$_DFF_PP0_ CLK ) ( state_q\[17\]$_DFF_PP0_ CLK ) ( state_q\[18\]$_DFF_PP0_ CLK ) ( state_q\[19\]$_DFF_PP0_ CLK ) ( state_q\[20\]$_DFF_PP0_ CLK ) ( state_q\[21\]$_DFF_PP0_ CLK ) ( state_q\[22\]$_DFF_PP0_ CLK ) ( state_q\[23\]$_DFF_PP0_ CLK ) ( state_q\[24\]$_DFF_PP0_ CLK ) ( state_q\[25\]$_DFF_PP0_ CLK ) ( state_q\[26\]$_DFF_PP0_ CLK ) ( state_q\[27\]$_DFF_PP0_ CLK ) ( u_arb.state_q\[0\]$_DFF_PP0_ CLK ) ( u_arb.state_q\[1\]$_DFF_PP0_ CLK ) ( u_arb.state_q\[2\]$_DFF_PP0_ CLK ) ( u_arb.state_q\[3\]$_DFF_PP0_ CLK ) ( u_arb.state_q\[4\]$_DFF_PP0_ CLK ) ( u_arb.state_q\[5\]$_DFF_PP0_ CLK ) ( u_arb.state_q\[6\]$_DFF_PP0_ CLK ) ( u_arb.state_q\[7\]$_DFF_PP0_ CLK ) ( u_desc.state_q\[0\]$_DFF_PP0_ CLK ) ( u_desc.state_q\[1\]$_DFF_PP0_ CLK ) ( u_desc.state_q\[2\]$_DFF_PP0_ CLK ) ( u_desc.state_q\[3\]$_DFF_PP0_ CLK ) ( u_desc.state_q\[4\]$_DFF_PP0_ CLK ) ( u_desc.state_q\[5\]$_DFF_PP0_ CLK ) ( u_desc.state_q\[6\]$_DFF_PP0_ CLK ) ( u_desc.state_q\[7\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - u_scan.next\[0\] ( u_scan._100_ Y ) ( u_scan.state_q\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_scan.state\[0\] ( u_scan.state_q\[0\]$_DFF_PP0_ Q ) ( u_scan._100_ A ) + USE SIGNAL ;
    - u_scan.next\[1\] ( u_scan._101_ Y ) ( u_scan.state_q\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_scan.state\[1\] ( u_scan.state_q\[1\]$_DFF_PP0_ Q ) ( u_scan._101_ A ) + USE SIGNAL ;
    - u_scan.next\[2\] ( u_scan._102_ Y ) ( u_scan.state_q\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_scan.state\[2\] ( u_scan.state_q\[2\]$_DFF_PP0_ Q ) ( u_scan._102_ A ) + USE SIGNAL ;
    - u_scan.next\[3\] ( u_scan._103_ Y ) ( u_scan.state_q\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_scan.state\[3\] ( u_scan.state_q\[3\]$_DFF_PP0_ Q ) ( u_scan._103_ A ) + USE SIGNAL ;
    - u_scan.next\[4\] ( u_scan._104_ Y ) ( u_scan.state_q\[4\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_scan.state\[4\] ( u_scan.state_q\[4\]$_DFF_PP0_ Q ) ( u_scan._104_ A ) + USE SIGNAL ;
    - u_scan.next\[5\] ( u_scan._105_ Y ) ( u_scan.state_q\[5\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_scan.state\[5\] ( u_scan.state_q\[5\]$_DFF_PP0_ Q ) ( u_scan._105_ A ) + USE SIGNAL ;
    - u_scan.next\[6\] ( u_scan._106_ Y ) ( u_scan.state_q\[6\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_scan.state\[6\] ( u_scan.state_q\[6\]$_DFF_PP0_ Q ) ( u_scan._106_ A ) + USE SIGNAL ;
    - u_scan.next\[7\] ( u_scan._107_ Y ) ( u_scan.state_q\[7\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_scan.state\[7\] ( u_scan.state_q\[7\]$_DFF_PP0_ Q ) ( u_scan._107_ A ) + USE SIGNAL ;
    - u_scan.next\[8\] ( u_scan._108_ Y ) ( u_scan.state_q\[8\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_scan.state\[8\] ( u_scan.state_q\[8\]$_DFF_PP0_ Q ) ( u_scan._108_ A ) + USE SIGNAL ;
    - u_scan.next\[9\] ( u_scan._109_ Y ) ( u_scan.state_q\[9\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_scan.state\[9\] ( u_scan.state_q\[9\]$_DFF_PP0_ Q ) ( u_scan._109_ A ) + USE SIGNAL ;
    - u_scan.next\[10\] ( u_scan._110_ Y ) ( u_scan.state_q\[10\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_scan.state\[10\] ( u_scan.state_q\[10\]$_DFF_PP0_ Q ) ( u_scan._110_ A ) + USE SIGNAL ;
    - u_scan.next\[11\] ( u_scan._111_ Y ) ( u_scan.state_q\[11\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_scan.state\[11\] ( u_scan.state_q\[11\]$_DFF_PP0_ Q ) ( u_scan._111_ A ) + USE SIGNAL ;
    - u_store.next\[0\] ( u_store._100_ Y ) ( u_store.state_q\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_store.state\[0\] ( u_store.state_q\[0\]$_DFF_PP0_ Q ) ( u_store._100_ A ) + USE SIGNAL ;
    - u_store.next\[1\] ( u_store._101_ Y ) ( u_store.state_q\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_store.state\[1\] ( u_store.state_q\[1\]$_DFF_PP0_ Q ) ( u_store._101_ A ) + USE SIGNAL ;
    - u_store.next\[2\] ( u_store._102_ Y ) ( u_store.state_q\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_store.state\[2\] ( u_store.state_q\[2\]$_DFF_PP0_ Q ) ( u_store._102_ A ) + USE SIGNAL ;
    - u_store.next\[3\] ( u_store._103_ Y ) ( u_store.state_q\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_store.state\[3\] ( u_store.state_q\[3\]$_DFF_PP0_ Q ) ( u_store._103_ A ) + USE SIGNAL ;
    - u_store.next\[4\] ( u_store._104_ Y ) ( u_store.state_q\[4\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_store.state\[4\] ( u_store.state_q\[4\]$_DFF_PP0_ Q ) ( u_store._104_ A ) + USE SIGNAL ;
    - u_store.next\[5\] ( u_store._105_ Y ) ( u_store.state_q\[5\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_store.state\[5\] ( u_store.state_q\[5\]$_DFF_PP0_ Q ) ( u_store._105_ A ) + USE SIGNAL ;
    - u_store.next\[6\] ( u_store._106_ Y ) ( u_store.state_q\[6\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_store.state\[6\] ( u_store.state_q\[6\]$_DFF_PP0_ Q ) ( u_store._106_ A ) + USE SIGNAL ;
    - u_store.next\[7\] ( u_store._107_ Y ) ( u_store.state_q\[7\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_store.state\[7\] ( u_store.state_q\[7\]$_DFF_PP0_ Q ) ( u_store._107_ A ) + USE SIGNAL ;
    - u_store.next\[8\] ( u_store._108_ Y ) ( u_store.state_q\[8\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_store.state\[8\] ( u_store.state_q\[8\]$_DFF_PP0_ Q ) ( u_store._108_ A ) + USE SIGNAL ;
    - u_store.next\[9\] ( u_store._109_ Y ) ( u_store.state_q\[9\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_store.state\[9\] ( u_store.state_q\[9\]$_DFF_PP0_ Q ) ( u_store._109_ A ) + USE SIGNAL ;
    - u_store.next\[10\] ( u_store._110_ Y ) ( u_store.state_q\[10\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_store.state\[10\] ( u_store.state_q\[10\]$_DFF_PP0_ Q ) ( u_store._110_ A ) + USE SIGNAL ;
    - u_store.next\[11\] ( u_store._111_ Y ) ( u_store.state_q\[11\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_store.state\[11\] ( u_store.state_q\[11\]$_DFF_PP0_ Q ) ( u_store._111_ A ) + USE SIGNAL ;
    - g_ctx\[1\].next\[0\] ( g_ctx\[1\]._100_ Y ) ( g_ctx\[1\].state_q\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - g_ctx\[1\].state\[0\] ( g_ctx\[1\].state_q\[0\]$_DFF_PP0_ Q ) ( g_ctx\[1\]._100_ A ) + USE SIGNAL ;
    - g_ctx\[1\].next\[1\] ( g_ctx\[1\]._101_ Y ) ( g_ctx\[1\].state_q\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - g_ctx\[1\].state\[1\] ( g_ctx\[1\].state_q\[1\]$_DFF_PP0_ Q ) ( g_ctx\[1\]._101_ A ) + USE SIGNAL ;
    - g_ctx\[1\].next\[2\] ( g_ctx\[1\]._102_ Y ) ( g_ctx\[1\].state_q\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - g_ctx\[1\].state\[2\] ( g_ctx\[1\].state_q\[2\]$_DFF_PP0_ Q ) ( g_ctx\[1\]._102_ A ) + USE SIGNAL ;
    - g_ctx\[1\].next\[3\] ( g_ctx\[1\]._103_ Y ) ( g_ctx\[1\].state_q\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - g_ctx\[1\].state\[3\] ( g_ctx\[1\].state_q\[3\]$_DFF_PP0_ Q ) ( g_ctx\[1\]._103_ A ) + USE SIGNAL ;
    - g_ctx\[1\].next\[4\] ( g_ctx\[1\]._104_ Y ) ( g_ctx\[1\].state_q\[4\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - g_ctx\[1\].state\[4\] ( g_ctx\[1\].state_q\[4\]$_DFF_PP0_ Q ) ( g_ctx\[1\]._104_ A ) + USE SIGNAL ;
    - g_ctx\[1\].next\[5\] ( g_ctx\[1\]._105_ Y ) ( g_ctx\[1\].state_q\[5\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - g_ctx\[1\].state\[5\] ( g_ctx\[1\].state_q\[5\]$_DFF_PP0_ Q ) ( g_ctx\[1\]._105_ A ) + USE SIGNAL ;
    - g_ctx\[1\].next\[6\] ( g_ctx\[1\]._106_ Y ) ( g_ctx\[1\].state_q\[6\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - g_ctx\[1\].state\[6\] ( g_ctx\[1\].state_q\[6\]$_DFF_PP0_ Q ) ( g_ctx\[1\]._106_ A ) + USE SIGNAL ;
    - g_ctx\[1\].next\[7\] ( g_ctx\[1\]._107_ Y ) ( g_ctx\[1\].state_q\[7\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - g_ctx\[1\].state\[7\] ( g_ctx\[1\].state_q\[7\]$_DFF_PP0_ Q ) ( g_ctx\[1\]._107_ A ) + USE SIGNAL ;
    - g_ctx\[1\].next\[8\] ( g_ctx\[1\]._108_ Y ) ( g_ctx\[1\].state_q\[8\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - g_ctx\[1\].state\[8\] ( g_ctx\[1\].state_q\[8\]$_DFF_PP0_ Q ) ( g_ctx\[1\]._108_ A ) + USE SIGNAL ;
    - g_ctx\[1\].next\[9\] ( g_ctx\[1\]._109_ Y ) ( g_ctx\[1\].state_q\[9\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - g_ctx\[1\].state\[9\] ( g_ctx\[1\].state_q\[9\]$_DFF_PP0_ Q ) ( g_ctx\[1\]._109_ A ) + USE SIGNAL ;
    - g_ctx\[1\].next\[10\] ( g_ctx\[1\]._110_ Y ) ( g_ctx\[1\].state_q\[10\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - g_ctx\[1\].state\[10\] ( g_ctx\[1\].state_q\[10\]$_DFF_PP0_ Q ) ( g_ctx\[1\]._110_ A ) + USE SIGNAL ;
    - g_ctx\[1\].next\[11\] ( g_ctx\[1\]._111_ Y ) ( g_ctx\[1\].state_q\[11\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - g_ctx\[1\].state\[11\] ( g_ctx\[1\].state_q\[11\]$_DFF_PP0_ Q ) ( g_ctx\[1\]._111_ A ) + USE SIGNAL ;
    - next\[0\] ( _100_ Y ) ( state_q\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[0\] ( state_q\[0\]$_DFF_PP0_ Q ) ( _100_ A ) + USE SIGNAL ;
    - next\[1\] ( _101_ Y ) ( state_q\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[1\] ( state_q\[1\]$_DFF_PP0_ Q ) ( _101_ A ) + USE SIGNAL ;
    - next\[2\] ( _102_ Y ) ( state_q\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[2\] ( state_q\[2\]$_DFF_PP0_ Q ) ( _102_ A ) + USE SIGNAL ;
    - next\[3\] ( _103_ Y ) ( state_q\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[3\] ( state_q\[3\]$_DFF_PP0_ Q ) ( _103_ A ) + USE SIGNAL ;
    - next\[4\] ( _104_ Y ) ( state_q\[4\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[4\] ( state_q\[4\]$_DFF_PP0_ Q ) ( _104_ A ) + USE SIGNAL ;
    - next\[5\] ( _105_ Y ) ( state_q\[5\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[5\] ( state_q\[5\]$_DFF_PP0_ Q ) ( _105_ A ) + USE SIGNAL ;
    - next\[6\] ( _106_ Y ) ( state_q\[6\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[6\] ( state_q\[6\]$_DFF_PP0_ Q ) ( _106_ A ) + USE SIGNAL ;
    - next\[7\] ( _107_ Y ) ( state_q\[7\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[7\] ( state_q\[7\]$_DFF_PP0_ Q ) ( _107_ A ) + USE SIGNAL ;
    - next\[8\] ( _108_ Y ) ( state_q\[8\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[8\] ( state_q\[8\]$_DFF_PP0_ Q ) ( _108_ A ) + USE SIGNAL ;
    - next\[9\] ( _109_ Y ) ( state_q\[9\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[9\] ( state_q\[9\]$_DFF_PP0_ Q ) ( _109_ A ) + USE SIGNAL ;
    - next\[10\] ( _110_ Y ) ( state_q\[10\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[10\] ( state_q\[10\]$_DFF_PP0_ Q ) ( _110_ A ) + USE SIGNAL ;
    - next\[11\] ( _111_ Y ) ( state_q\[11\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[11\] ( state_q\[11\]$_DFF_PP0_ Q ) ( _111_ A ) + USE SIGNAL ;
    - next\[12\] ( _112_ Y ) ( state_q\[12\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[12\] ( state_q\[12\]$_DFF_PP0_ Q ) ( _112_ A ) + USE SIGNAL ;
    - next\[13\] ( _113_ Y ) ( state_q\[13\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[13\] ( state_q\[13\]$_DFF_PP0_ Q ) ( _113_ A ) + USE SIGNAL ;
    - next\[14\] ( _114_ Y ) ( state_q\[14\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[14\] ( state_q\[14\]$_DFF_PP0_ Q ) ( _114_ A ) + USE SIGNAL ;
    - next\[15\] ( _115_ Y ) ( state_q\[15\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[15\] ( state_q\[15\]$_DFF_PP0_ Q ) ( _115_ A ) + USE SIGNAL ;
    - next\[16\] ( _116_ Y ) ( state_q\[16\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[16\] ( state_q\[16\]$_DFF_PP0_ Q ) ( _116_ A ) + USE SIGNAL ;
    - next\[17\] ( _117_ Y ) ( state_q\[17\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[17\] ( state_q\[17\]$_DFF_PP0_ Q ) ( _117_ A ) + USE SIGNAL ;
    - next\[18\] ( _118_ Y ) ( state_q\[18\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[18\] ( state_q\[18\]$_DFF_PP0_ Q ) ( _118_ A ) + USE SIGNAL ;
    - next\[19\] ( _119_ Y ) ( state_q\[19\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[19\] ( state_q\[19\]$_DFF_PP0_ Q ) ( _119_ A ) + USE SIGNAL ;
    - next\[20\] ( _120_ Y ) ( state_q\[20\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[20\] ( state_q\[20\]$_DFF_PP0_ Q ) ( _120_ A ) + USE SIGNAL ;
    - next\[21\] ( _121_ Y ) ( state_q\[21\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[21\] ( state_q\[21\]$_DFF_PP0_ Q ) ( _121_ A ) + USE SIGNAL ;
    - next\[22\] ( _122_ Y ) ( state_q\[22\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[22\] ( state_q\[22\]$_DFF_PP0_ Q ) ( _122_ A ) + USE SIGNAL ;
    - next\[23\] ( _123_ Y ) ( state_q\[23\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[23\] ( state_q\[23\]$_DFF_PP0_ Q ) ( _123_ A ) + USE SIGNAL ;
    - next\[24\] ( _124_ Y ) ( state_q\[24\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[24\] ( state_q\[24\]$_DFF_PP0_ Q ) ( _124_ A ) + USE SIGNAL ;
    - next\[25\] ( _125_ Y ) ( state_q\[25\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[25\] ( state_q\[25\]$_DFF_PP0_ Q ) ( _125_ A ) + USE SIGNAL ;
    - next\[26\] ( _126_ Y ) ( state_q\[26\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[26\] ( state_q\[26\]$_DFF_PP0_ Q ) ( _126_ A ) + USE SIGNAL ;
    - next\[27\] ( _127_ Y ) ( state_q\[27\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state\[27\] ( state_q\[27\]$_DFF_PP0_ Q ) ( _127_ A ) + USE SIGNAL ;
    - far ( _900_ X ) ( far_q$_DFF_PP0_ D ) + USE SIGNAL ;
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
    - spare_m02_tie_0 ( spare_m02_tielo_0 L_LO ) ( spare_m02_inv_2_0 A ) ( spare_m02_inv_2_1 A ) ( spare_m02_inv_4_0 A ) ( spare_m02_nand2_2_0 A ) ( spare_m02_nand2_2_0 B ) ( spare_m02_nand2_2_1 A ) ( spare_m02_nand2_2_1 B ) ( spare_m02_nor2_2_0 A ) + USE SIGNAL ;
    - spare_m02_tie_1 ( spare_m02_tielo_1 L_LO ) ( spare_m02_nor2_2_0 B ) ( spare_m02_nor2_2_1 A ) ( spare_m02_nor2_2_1 B ) ( spare_m02_and2_2_0 A ) ( spare_m02_and2_2_0 B ) ( spare_m02_and2_2_1 A ) ( spare_m02_and2_2_1 B ) ( spare_m02_or2_2_0 A ) + USE SIGNAL ;
    - spare_m02_tie_2 ( spare_m02_tielo_2 L_LO ) ( spare_m02_or2_2_0 B ) ( spare_m02_or2_2_1 A ) ( spare_m02_or2_2_1 B ) ( spare_m02_a21o_2_0 A1 ) ( spare_m02_a21o_2_0 A2 ) ( spare_m02_a21o_2_0 B1 ) ( spare_m02_a21o_2_1 A1 ) ( spare_m02_a21o_2_1 A2 ) + USE SIGNAL ;
    - spare_m02_tie_3 ( spare_m02_tielo_3 L_LO ) ( spare_m02_a21o_2_1 B1 ) ( spare_m02_a21oi_2_0 A1 ) ( spare_m02_a21oi_2_0 A2 ) ( spare_m02_a21oi_2_0 B1 ) ( spare_m02_xor2_1_0 A ) ( spare_m02_xor2_1_0 B ) ( spare_m02_xnor2_1_0 A ) ( spare_m02_xnor2_1_0 B ) + USE SIGNAL ;
    - spare_m02_tie_4 ( spare_m02_tielo_4 L_LO ) ( spare_m02_mux2_2_0 A0 ) ( spare_m02_mux2_2_0 A1 ) ( spare_m02_mux2_2_0 S ) ( spare_m02_buf_4_0 A ) ( spare_m02_buf_4_1 A ) ( spare_m02_sdfrbpq_1_0 D ) ( spare_m02_sdfrbpq_1_0 SCD ) ( spare_m02_sdfrbpq_1_0 SCE ) + USE SIGNAL ;
    - spare_m02_tie_5 ( spare_m02_tielo_5 L_LO ) ( spare_m02_sdfrbpq_1_0 CLK ) ( spare_m02_sdfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - spare_m03_tie_0 ( spare_m03_tielo_0 L_LO ) ( spare_m03_inv_2_0 A ) ( spare_m03_inv_2_1 A ) ( spare_m03_inv_4_0 A ) ( spare_m03_nand2_2_0 A ) ( spare_m03_nand2_2_0 B ) ( spare_m03_nand2_2_1 A ) ( spare_m03_nand2_2_1 B ) ( spare_m03_nor2_2_0 A ) + USE SIGNAL ;
    - spare_m03_tie_1 ( spare_m03_tielo_1 L_LO ) ( spare_m03_nor2_2_0 B ) ( spare_m03_nor2_2_1 A ) ( spare_m03_nor2_2_1 B ) ( spare_m03_and2_2_0 A ) ( spare_m03_and2_2_0 B ) ( spare_m03_and2_2_1 A ) ( spare_m03_and2_2_1 B ) ( spare_m03_or2_2_0 A ) + USE SIGNAL ;
    - spare_m03_tie_2 ( spare_m03_tielo_2 L_LO ) ( spare_m03_or2_2_0 B ) ( spare_m03_or2_2_1 A ) ( spare_m03_or2_2_1 B ) ( spare_m03_a21o_2_0 A1 ) ( spare_m03_a21o_2_0 A2 ) ( spare_m03_a21o_2_0 B1 ) ( spare_m03_a21o_2_1 A1 ) ( spare_m03_a21o_2_1 A2 ) + USE SIGNAL ;
    - spare_m03_tie_3 ( spare_m03_tielo_3 L_LO ) ( spare_m03_a21o_2_1 B1 ) ( spare_m03_a21oi_2_0 A1 ) ( spare_m03_a21oi_2_0 A2 ) ( spare_m03_a21oi_2_0 B1 ) ( spare_m03_xor2_1_0 A ) ( spare_m03_xor2_1_0 B ) ( spare_m03_xnor2_1_0 A ) ( spare_m03_xnor2_1_0 B ) + USE SIGNAL ;
    - spare_m03_tie_4 ( spare_m03_tielo_4 L_LO ) ( spare_m03_mux2_2_0 A0 ) ( spare_m03_mux2_2_0 A1 ) ( spare_m03_mux2_2_0 S ) ( spare_m03_buf_4_0 A ) ( spare_m03_buf_4_1 A ) ( spare_m03_sdfrbpq_1_0 D ) ( spare_m03_sdfrbpq_1_0 SCD ) ( spare_m03_sdfrbpq_1_0 SCE ) + USE SIGNAL ;
    - spare_m03_tie_5 ( spare_m03_tielo_5 L_LO ) ( spare_m03_sdfrbpq_1_0 CLK ) ( spare_m03_sdfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - u_arb.next\[0\] ( u_arb._100_ Y ) ( u_arb.state_q\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_arb.state\[0\] ( u_arb.state_q\[0\]$_DFF_PP0_ Q ) ( u_arb._100_ A ) + USE SIGNAL ;
    - u_arb.next\[1\] ( u_arb._101_ Y ) ( u_arb.state_q\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_arb.state\[1\] ( u_arb.state_q\[1\]$_DFF_PP0_ Q ) ( u_arb._101_ A ) + USE SIGNAL ;
    - u_arb.next\[2\] ( u_arb._102_ Y ) ( u_arb.state_q\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_arb.state\[2\] ( u_arb.state_q\[2\]$_DFF_PP0_ Q ) ( u_arb._102_ A ) + USE SIGNAL ;
    - u_arb.next\[3\] ( u_arb._103_ Y ) ( u_arb.state_q\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_arb.state\[3\] ( u_arb.state_q\[3\]$_DFF_PP0_ Q ) ( u_arb._103_ A ) + USE SIGNAL ;
    - u_arb.next\[4\] ( u_arb._104_ Y ) ( u_arb.state_q\[4\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_arb.state\[4\] ( u_arb.state_q\[4\]$_DFF_PP0_ Q ) ( u_arb._104_ A ) + USE SIGNAL ;
    - u_arb.next\[5\] ( u_arb._105_ Y ) ( u_arb.state_q\[5\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_arb.state\[5\] ( u_arb.state_q\[5\]$_DFF_PP0_ Q ) ( u_arb._105_ A ) + USE SIGNAL ;
    - u_arb.next\[6\] ( u_arb._106_ Y ) ( u_arb.state_q\[6\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_arb.state\[6\] ( u_arb.state_q\[6\]$_DFF_PP0_ Q ) ( u_arb._106_ A ) + USE SIGNAL ;
    - u_arb.next\[7\] ( u_arb._107_ Y ) ( u_arb.state_q\[7\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_arb.state\[7\] ( u_arb.state_q\[7\]$_DFF_PP0_ Q ) ( u_arb._107_ A ) + USE SIGNAL ;
    - u_desc.next\[0\] ( u_desc._100_ Y ) ( u_desc.state_q\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_desc.state\[0\] ( u_desc.state_q\[0\]$_DFF_PP0_ Q ) ( u_desc._100_ A ) + USE SIGNAL ;
    - u_desc.next\[1\] ( u_desc._101_ Y ) ( u_desc.state_q\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_desc.state\[1\] ( u_desc.state_q\[1\]$_DFF_PP0_ Q ) ( u_desc._101_ A ) + USE SIGNAL ;
    - u_desc.next\[2\] ( u_desc._102_ Y ) ( u_desc.state_q\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_desc.state\[2\] ( u_desc.state_q\[2\]$_DFF_PP0_ Q ) ( u_desc._102_ A ) + USE SIGNAL ;
    - u_desc.next\[3\] ( u_desc._103_ Y ) ( u_desc.state_q\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_desc.state\[3\] ( u_desc.state_q\[3\]$_DFF_PP0_ Q ) ( u_desc._103_ A ) + USE SIGNAL ;
    - u_desc.next\[4\] ( u_desc._104_ Y ) ( u_desc.state_q\[4\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_desc.state\[4\] ( u_desc.state_q\[4\]$_DFF_PP0_ Q ) ( u_desc._104_ A ) + USE SIGNAL ;
    - u_desc.next\[5\] ( u_desc._105_ Y ) ( u_desc.state_q\[5\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_desc.state\[5\] ( u_desc.state_q\[5\]$_DFF_PP0_ Q ) ( u_desc._105_ A ) + USE SIGNAL ;
    - u_desc.next\[6\] ( u_desc._106_ Y ) ( u_desc.state_q\[6\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_desc.state\[6\] ( u_desc.state_q\[6\]$_DFF_PP0_ Q ) ( u_desc._106_ A ) + USE SIGNAL ;
    - u_desc.next\[7\] ( u_desc._107_ Y ) ( u_desc.state_q\[7\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_desc.state\[7\] ( u_desc.state_q\[7\]$_DFF_PP0_ Q ) ( u_desc._107_ A ) + USE SIGNAL ;
END NETS
END DESIGN
