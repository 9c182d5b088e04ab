VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tru_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1742400 1164240 ) ;
COMPONENTS 57 ;
    - spare_00_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 912000 98280 ) FS ;
    - spare_00_a21oi_1_1 sg13g2_a21oi_1 + FIXED ( 914400 98280 ) FS ;
    - spare_00_buf_2_0 sg13g2_buf_2 + FIXED ( 912480 102060 ) N ;
    - spare_00_buf_2_1 sg13g2_buf_2 + FIXED ( 914880 102060 ) N ;
    - spare_00_inv_1_0 sg13g2_inv_1 + FIXED ( 903840 102060 ) N ;
    - spare_00_inv_1_1 sg13g2_inv_1 + FIXED ( 905280 102060 ) N ;
    - spare_00_inv_1_2 sg13g2_inv_1 + FIXED ( 906720 102060 ) N ;
    - spare_00_inv_1_3 sg13g2_inv_1 + FIXED ( 908160 102060 ) N ;
    - spare_00_inv_1_4 sg13g2_inv_1 + FIXED ( 909600 102060 ) N ;
    - spare_00_inv_1_5 sg13g2_inv_1 + FIXED ( 911040 102060 ) N ;
    - spare_00_mux2_1_0 sg13g2_mux2_1 + FIXED ( 901440 98280 ) FS ;
    - spare_00_nand2_1_0 sg13g2_nand2_1 + FIXED ( 884640 102060 ) N ;
    - spare_00_nand2_1_1 sg13g2_nand2_1 + FIXED ( 886560 102060 ) N ;
    - spare_00_nand2_1_2 sg13g2_nand2_1 + FIXED ( 888480 102060 ) N ;
    - spare_00_nand2_1_3 sg13g2_nand2_1 + FIXED ( 890400 102060 ) N ;
    - spare_00_nor2_1_0 sg13g2_nor2_1 + FIXED ( 894240 102060 ) N ;
    - spare_00_nor2_1_1 sg13g2_nor2_1 + FIXED ( 896160 102060 ) N ;
    - spare_00_nor2_1_2 sg13g2_nor2_1 + FIXED ( 898080 102060 ) N ;
    - spare_00_nor2_1_3 sg13g2_nor2_1 + FIXED ( 900000 102060 ) N ;
    - spare_00_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 918720 98280 ) FS ;
    - spare_00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 884640 98280 ) FS ;
    - spare_00_tielo_0 sg13g2_tielo + FIXED ( 882720 98280 ) FS ;
    - spare_00_tielo_1 sg13g2_tielo + FIXED ( 906240 98280 ) FS ;
    - spare_00_tielo_2 sg13g2_tielo + FIXED ( 916800 98280 ) FS ;
    - spare_00_tielo_3 sg13g2_tielo + FIXED ( 882720 102060 ) N ;
    - spare_00_tielo_4 sg13g2_tielo + FIXED ( 892320 102060 ) N ;
    - spare_00_tielo_5 sg13g2_tielo + FIXED ( 901920 102060 ) N ;
    - spare_00_xor2_1_0 sg13g2_xor2_1 + FIXED ( 908160 98280 ) FS ;
    - spare_01_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 912000 291060 ) N ;
    - spare_01_a21oi_1_1 sg13g2_a21oi_1 + FIXED ( 914400 291060 ) N ;
    - spare_01_buf_2_0 sg13g2_buf_2 + FIXED ( 912480 294840 ) FS ;
    - spare_01_buf_2_1 sg13g2_buf_2 + FIXED ( 914880 294840 ) FS ;
    - spare_01_inv_1_0 sg13g2_inv_1 + FIXED ( 903840 294840 ) FS ;
    - spare_01_inv_1_1 sg13g2_inv_1 + FIXED ( 905280 294840 ) FS ;
    - spare_01_inv_1_2 sg13g2_inv_1 + FIXED ( 906720 294840 ) FS ;
    - spare_01_inv_1_3 sg13g2_inv_1 + FIXED ( 908160 294840 ) FS ;
    - spare_01_inv_1_4 sg13g2_inv_1 + FIXED ( 909600 294840 ) FS ;
    - spare_01_inv_1_5 sg13g2_inv_1 + FIXED ( 911040 294840 ) FS ;
    - spare_01_mux2_1_0 sg13g2_mux2_1 + FIXED ( 901440 291060 ) N ;
    - spare_01_nand2_1_0 sg13g2_nand2_1 + FIXED ( 884640 294840 ) FS ;
    - spare_01_nand2_1_1 sg13g2_nand2_1 + FIXED ( 886560 294840 ) FS ;
    - spare_01_nand2_1_2 sg13g2_nand2_1 + FIXED ( 888480 294840 ) FS ;
    - spare_01_nor2 sg13g2_nor2_1 + FIXED ( 894240 294840 ) FS ;
    - spare_01_nor2_1_1 sg13g2_nor2_1 + FIXED ( 896160 294840 ) FS ;
    - spare_01_nor2_1_2 sg13g2_nor2_1 + FIXED ( 898080 294840 ) FS ;
    - spare_01_nor2_1_3 sg13g2_nor2_1 + FIXED ( 900000 294840 ) FS ;
    - spare_01_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 918720 291060 ) N ;
    - spare_01_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 884640 291060 ) N ;
    - spare_01_tielo_0 sg13g2_tielo + FIXED ( 882720 291060 ) N ;
    - spare_01_tielo_1 sg13g2_tielo + FIXED ( 906240 291060 ) N ;
    - spare_01_tielo_2 sg13g2_tielo + FIXED ( 916800 291060 ) N ;
    - spare_01_tielo_3 sg13g2_tielo + FIXED ( 882720 294840 ) FS ;
    - spare_01_tielo_4 sg13g2_tielo + FIXED ( 892320 294840 ) FS ;
    - spare_01_tielo_5 sg13g2_tielo + FIXED ( 901920 294840 ) FS ;
    - spare_01_xor2_1_0 sg13g2_xor2_1 + FIXED ( 908160 291060 ) N ;
    - u_near_flop sg13g2_sdfrbpq_1 + PLACED ( 900000 110000 ) N ;
    - u_far_flop sg13g2_sdfrbpq_1 + PLACED ( 1500000 1100000 ) N ;
END COMPONENTS
NETS 13 ;
    - spare_00_tie_0 ( spare_00_tielo_0 L_LO ) ( spare_00_sdfrbpq_1_0 RESET_B ) ( spare_00_sdfrbpq_1_0 SCD ) ( spare_00_sdfrbpq_1_0 D ) ( spare_00_sdfrbpq_1_0 SCE ) ( spare_00_mux2_1_0 A0 )
      ( spare_00_mux2_1_0 A1 ) ( spare_00_mux2_1_0 S ) + USE SIGNAL ;
    - spare_00_tie_1 ( spare_00_tielo_1 L_LO ) ( spare_00_xor2_1_0 B ) ( spare_00_xor2_1_0 A ) ( spare_00_a21oi_1_0 A1 ) ( spare_00_a21oi_1_0 A2 ) ( spare_00_a21oi_1_0 B1 ) ( spare_00_a21oi_1_1 A1 )
      ( spare_00_a21oi_1_1 A2 ) ( spare_00_a21oi_1_1 B1 ) + USE SIGNAL ;
    - spare_00_tie_2 ( spare_00_tielo_2 L_LO ) ( spare_00_o21ai_1_0 B1 ) ( spare_00_o21ai_1_0 A1 ) ( spare_00_o21ai_1_0 A2 ) + USE SIGNAL ;
    - spare_00_tie_3 ( spare_00_tielo_3 L_LO ) ( spare_00_nand2_1_0 A ) ( spare_00_nand2_1_0 B ) ( spare_00_nand2_1_1 A ) ( spare_00_nand2_1_1 B ) ( spare_00_nand2_1_2 A ) ( spare_00_nand2_1_2 B )
      ( spare_00_nand2_1_3 A ) ( spare_00_nand2_1_3 B ) + USE SIGNAL ;
    - spare_00_tie_4 ( spare_00_tielo_4 L_LO ) ( spare_00_nor2_1_0 A ) ( spare_00_nor2_1_0 B ) ( spare_00_nor2_1_1 A ) ( spare_00_nor2_1_1 B ) ( spare_00_nor2_1_2 A ) ( spare_00_nor2_1_2 B )
      ( spare_00_nor2_1_3 A ) ( spare_00_nor2_1_3 B ) + USE SIGNAL ;
    - spare_00_tie_5 ( spare_00_tielo_5 L_LO ) ( spare_00_inv_1_0 A ) ( spare_00_inv_1_1 A ) ( spare_00_inv_1_2 A ) ( spare_00_inv_1_3 A ) ( spare_00_inv_1_4 A ) ( spare_00_inv_1_5 A )
      ( spare_00_buf_2_0 A ) ( spare_00_buf_2_1 A ) + USE SIGNAL ;
    - spare_01_tie_0 ( spare_01_tielo_0 L_LO ) ( spare_01_sdfrbpq_1_0 CLK ) ( spare_01_sdfrbpq_1_0 RESET_B ) ( spare_01_sdfrbpq_1_0 SCD ) ( spare_01_sdfrbpq_1_0 D ) ( spare_01_sdfrbpq_1_0 SCE ) ( spare_01_mux2_1_0 A0 )
      ( spare_01_mux2_1_0 A1 ) ( spare_01_mux2_1_0 S ) + USE SIGNAL ;
    - spare_01_tie_1 ( spare_01_tielo_1 L_LO ) ( spare_01_xor2_1_0 B ) ( spare_01_xor2_1_0 A ) ( spare_01_a21oi_1_0 A1 ) ( spare_01_a21oi_1_0 A2 ) ( spare_01_a21oi_1_0 B1 ) ( spare_01_a21oi_1_1 A1 )
      ( spare_01_a21oi_1_1 A2 ) ( spare_01_a21oi_1_1 B1 ) + USE SIGNAL ;
    - spare_01_tie_2 ( spare_01_tielo_2 L_LO ) ( spare_01_o21ai_1_0 B1 ) ( spare_01_o21ai_1_0 A1 ) ( spare_01_o21ai_1_0 A2 ) + USE SIGNAL ;
    - spare_01_tie_3 ( spare_01_tielo_3 L_LO ) ( spare_01_nand2_1_0 A ) ( spare_01_nand2_1_0 B ) ( spare_01_nand2_1_1 A ) ( spare_01_nand2_1_1 B ) ( spare_01_nand2_1_2 A ) ( spare_01_nand2_1_2 B ) ( u_near_flop D ) + USE SIGNAL ;
    - spare_01_tie_4 ( spare_01_tielo_4 L_LO ) ( spare_01_nor2 A ) ( spare_01_nor2 B ) ( spare_01_nor2_1_1 A ) ( spare_01_nor2_1_1 B ) ( spare_01_nor2_1_2 A ) ( spare_01_nor2_1_2 B )
      ( spare_01_nor2_1_3 A ) ( spare_01_nor2_1_3 B ) + USE SIGNAL ;
    - spare_01_tie_5 ( spare_01_tielo_5 L_LO ) ( spare_01_inv_1_0 A ) ( spare_01_inv_1_1 A ) ( spare_01_inv_1_2 A ) ( spare_01_inv_1_3 A ) ( spare_01_inv_1_4 A ) ( spare_01_inv_1_5 A )
      ( spare_01_buf_2_0 A ) ( spare_01_buf_2_1 A ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_near_flop CLK ) ( u_far_flop CLK ) ( spare_00_sdfrbpq_1_0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
