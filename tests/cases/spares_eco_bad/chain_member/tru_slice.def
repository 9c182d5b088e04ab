VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tru_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1742400 1164240 ) ;

COMPONENTS 63 ;
    - clk_tap_0n sg13g2_buf_4 + FIXED ( 1001760 98280 ) N ;
    - spare_00_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 912480 98280 ) FS ;
    - spare_00_a21oi_1_1 sg13g2_a21oi_1 + FIXED ( 916800 98280 ) FS ;
    - spare_00_antennanp_0 sg13g2_antennanp + FIXED ( 907200 98280 ) FS ;
    - spare_00_buf_2_0 sg13g2_buf_2 + FIXED ( 911520 102060 ) N ;
    - spare_00_buf_2_1 sg13g2_buf_2 + FIXED ( 913920 102060 ) N ;
    - spare_00_inv_1_0 sg13g2_inv_1 + FIXED ( 902880 102060 ) N ;
    - spare_00_inv_1_1 sg13g2_inv_1 + FIXED ( 904320 102060 ) N ;
    - spare_00_inv_1_2 sg13g2_inv_1 + FIXED ( 905760 102060 ) N ;
    - spare_00_inv_1_3 sg13g2_inv_1 + FIXED ( 907200 102060 ) N ;
    - spare_00_inv_1_4 sg13g2_inv_1 + FIXED ( 908640 102060 ) N ;
    - spare_00_inv_1_5 sg13g2_inv_1 + FIXED ( 910080 102060 ) N ;
    - spare_00_mux2_1_0 sg13g2_mux2_1 + FIXED ( 900480 98280 ) FS ;
    - spare_00_nand2_1_0 sg13g2_nand2_1 + FIXED ( 883680 102060 ) N ;
    - spare_00_nand2_1_1 sg13g2_nand2_1 + FIXED ( 885600 102060 ) N ;
    - spare_00_nand2_1_2 sg13g2_nand2_1 + FIXED ( 887520 102060 ) N ;
    - spare_00_nand2_1_3 sg13g2_nand2_1 + FIXED ( 889440 102060 ) N ;
    - spare_00_nor2_1_0 sg13g2_nor2_1 + FIXED ( 893280 102060 ) N ;
    - spare_00_nor2_1_1 sg13g2_nor2_1 + FIXED ( 895200 102060 ) N ;
    - spare_00_nor2_1_2 sg13g2_nor2_1 + FIXED ( 897120 102060 ) N ;
    - spare_00_nor2_1_3 sg13g2_nor2_1 + FIXED ( 899040 102060 ) N ;
    - spare_00_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 919200 98280 ) FS ;
    - spare_00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 883680 98280 ) FS ;
    - spare_00_tiehi_0 sg13g2_tiehi + FIXED ( 916320 102060 ) N ;
    - spare_00_tielo_0 sg13g2_tielo + FIXED ( 881760 98280 ) FS ;
    - spare_00_tielo_1 sg13g2_tielo + FIXED ( 905280 98280 ) FS ;
    - spare_00_tielo_2 sg13g2_tielo + FIXED ( 914880 98280 ) FS ;
    - spare_00_tielo_3 sg13g2_tielo + FIXED ( 881760 102060 ) N ;
    - spare_00_tielo_4 sg13g2_tielo + FIXED ( 891360 102060 ) N ;
    - spare_00_tielo_5 sg13g2_tielo + FIXED ( 900960 102060 ) N ;
    - spare_00_xor2_1_0 sg13g2_xor2_1 + FIXED ( 908640 98280 ) FS ;
    - spare_01_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 912480 291060 ) N ;
    - spare_01_a21oi_1_1 sg13g2_a21oi_1 + FIXED ( 916800 291060 ) N ;
    - spare_01_antennanp_0 sg13g2_antennanp + FIXED ( 907200 291060 ) N ;
    - spare_01_buf_2_0 sg13g2_buf_2 + FIXED ( 911520 294840 ) FS ;
    - spare_01_buf_2_1 sg13g2_buf_2 + FIXED ( 913920 294840 ) FS ;
    - spare_01_inv_1_0 sg13g2_inv_1 + FIXED ( 902880 294840 ) FS ;
    - spare_01_inv_1_1 sg13g2_inv_1 + FIXED ( 904320 294840 ) FS ;
    - spare_01_inv_1_2 sg13g2_inv_1 + FIXED ( 905760 294840 ) FS ;
    - spare_01_inv_1_3 sg13g2_inv_1 + FIXED ( 907200 294840 ) FS ;
    - spare_01_inv_1_4 sg13g2_inv_1 + FIXED ( 908640 294840 ) FS ;
    - spare_01_inv_1_5 sg13g2_inv_1 + FIXED ( 910080 294840 ) FS ;
    - spare_01_mux2_1_0 sg13g2_mux2_1 + FIXED ( 900480 291060 ) N ;
    - spare_01_nand2_1_0 sg13g2_nand2_1 + FIXED ( 883680 294840 ) FS ;
    - spare_01_nand2_1_1 sg13g2_nand2_1 + FIXED ( 885600 294840 ) FS ;
    - spare_01_nand2_1_2 sg13g2_nand2_1 + FIXED ( 887520 294840 ) FS ;
    - spare_01_nand2_1_3 sg13g2_nand2_1 + FIXED ( 889440 294840 ) FS ;
    - spare_01_nor2_1_0 sg13g2_nor2_1 + FIXED ( 893280 294840 ) FS ;
    - spare_01_nor2_1_1 sg13g2_nor2_1 + FIXED ( 895200 294840 ) FS ;
    - spare_01_nor2_1_2 sg13g2_nor2_1 + FIXED ( 897120 294840 ) FS ;
    - spare_01_nor2_1_3 sg13g2_nor2_1 + FIXED ( 899040 294840 ) FS ;
    - spare_01_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 919200 291060 ) N ;
    - spare_01_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 883680 291060 ) N ;
    - spare_01_tiehi_0 sg13g2_tiehi + FIXED ( 916320 294840 ) FS ;
    - spare_01_tielo_0 sg13g2_tielo + FIXED ( 881760 291060 ) N ;
    - spare_01_tielo_1 sg13g2_tielo + FIXED ( 905280 291060 ) N ;
    - spare_01_tielo_2 sg13g2_tielo + FIXED ( 914880 291060 ) N ;
    - spare_01_tielo_3 sg13g2_tielo + FIXED ( 881760 294840 ) FS ;
    - spare_01_tielo_4 sg13g2_tielo + FIXED ( 891360 294840 ) FS ;
    - spare_01_tielo_5 sg13g2_tielo + FIXED ( 900960 294840 ) FS ;
    - spare_01_xor2_1_0 sg13g2_xor2_1 + FIXED ( 908640 291060 ) N ;
    - u_near_flop sg13g2_sdfrbpq_1 + PLACED ( 901760 138280 ) N ;
    - u_other_flop sg13g2_sdfrbpq_1 + PLACED ( 901760 331060 ) N ;
END COMPONENTS

SPECIALNETS 2 ;
    - VDD_CAP ( PIN VDD_CAP ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND ;
END SPECIALNETS

NETS 17 ;
    - clk_core ( PIN clk_core ) ( u_near_flop CLK ) ( u_other_flop CLK ) ( spare_00_sdfrbpq_1_0 CLK ) + USE SIGNAL ;
    - spare_00_tie_0 ( spare_00_tielo_0 L_LO ) ( spare_00_sdfrbpq_1_0 SCD ) ( spare_00_sdfrbpq_1_0 SCE ) ( spare_00_mux2_1_0 A0 ) ( spare_00_mux2_1_0 A1 ) ( spare_00_mux2_1_0 S ) + USE SIGNAL ;
    - spare_00_tie_1 ( spare_00_tielo_1 L_LO ) ( spare_00_antennanp_0 A ) ( spare_00_xor2_1_0 B ) ( spare_00_xor2_1_0 A ) ( spare_00_a21oi_1_0 A1 ) ( spare_00_a21oi_1_0 A2 ) ( spare_00_a21oi_1_0 B1 ) + USE SIGNAL ;
    - spare_00_tie_2 ( spare_00_tielo_2 L_LO ) ( spare_00_a21oi_1_1 A1 ) ( spare_00_a21oi_1_1 A2 ) ( spare_00_a21oi_1_1 B1 ) ( spare_00_o21ai_1_0 B1 ) ( spare_00_o21ai_1_0 A1 ) ( spare_00_o21ai_1_0 A2 ) + USE SIGNAL ;
    - spare_00_tie_3 ( spare_00_tielo_3 L_LO ) ( spare_00_nand2_1_0 A ) ( spare_00_nand2_1_0 B ) ( spare_00_nand2_1_1 A ) ( spare_00_nand2_1_1 B ) ( spare_00_nand2_1_2 A ) ( spare_00_nand2_1_2 B ) ( spare_00_nand2_1_3 A ) ( spare_00_nand2_1_3 B ) + USE SIGNAL ;
    - spare_00_tie_4 ( spare_00_tielo_4 L_LO ) ( spare_00_nor2_1_0 A ) ( spare_00_nor2_1_0 B ) ( spare_00_nor2_1_1 A ) ( spare_00_nor2_1_1 B ) ( spare_00_nor2_1_2 A ) ( spare_00_nor2_1_2 B ) ( spare_00_nor2_1_3 A ) ( spare_00_nor2_1_3 B ) + USE SIGNAL ;
    - spare_00_tie_5 ( spare_00_tielo_5 L_LO ) ( spare_00_inv_1_1 A ) ( spare_00_inv_1_2 A ) ( spare_00_inv_1_3 A ) ( spare_00_inv_1_4 A ) ( spare_00_inv_1_5 A ) ( spare_00_buf_2_0 A ) ( spare_00_buf_2_1 A ) + USE SIGNAL ;
    - spare_01_tie_0 ( spare_01_tielo_0 L_LO ) ( spare_01_sdfrbpq_1_0 CLK ) ( spare_01_sdfrbpq_1_0 RESET_B ) ( spare_01_sdfrbpq_1_0 SCD ) ( spare_01_sdfrbpq_1_0 D ) ( spare_01_sdfrbpq_1_0 SCE ) ( spare_01_mux2_1_0 A0 ) ( spare_01_mux2_1_0 A1 ) ( spare_01_mux2_1_0 S ) + USE SIGNAL ;
    - spare_01_tie_1 ( spare_01_tielo_1 L_LO ) ( spare_01_antennanp_0 A ) ( spare_01_xor2_1_0 B ) ( spare_01_xor2_1_0 A ) ( spare_01_a21oi_1_0 A1 ) ( spare_01_a21oi_1_0 A2 ) ( spare_01_a21oi_1_0 B1 ) + USE SIGNAL ;
    - spare_01_tie_2 ( spare_01_tielo_2 L_LO ) ( spare_01_a21oi_1_1 A1 ) ( spare_01_a21oi_1_1 A2 ) ( spare_01_a21oi_1_1 B1 ) ( spare_01_o21ai_1_0 B1 ) ( spare_01_o21ai_1_0 A1 ) ( spare_01_o21ai_1_0 A2 ) + USE SIGNAL ;
    - spare_01_tie_3 ( spare_01_tielo_3 L_LO ) ( spare_01_nand2_1_0 A ) ( spare_01_nand2_1_0 B ) ( spare_01_nand2_1_1 A ) ( spare_01_nand2_1_1 B ) ( spare_01_nand2_1_2 A ) ( spare_01_nand2_1_2 B ) ( spare_01_nand2_1_3 A ) ( spare_01_nand2_1_3 B ) + USE SIGNAL ;
    - spare_01_tie_4 ( spare_01_tielo_4 L_LO ) ( spare_01_nor2_1_0 A ) ( spare_01_nor2_1_0 B ) ( spare_01_nor2_1_1 A ) ( spare_01_nor2_1_1 B ) ( spare_01_nor2_1_2 A ) ( spare_01_nor2_1_2 B ) ( spare_01_nor2_1_3 A ) ( spare_01_nor2_1_3 B ) + USE SIGNAL ;
    - spare_01_tie_5 ( spare_01_tielo_5 L_LO ) ( spare_01_inv_1_0 A ) ( spare_01_inv_1_1 A ) ( spare_01_inv_1_2 A ) ( spare_01_inv_1_3 A ) ( spare_01_inv_1_4 A ) ( spare_01_inv_1_5 A ) ( spare_01_buf_2_0 A ) ( spare_01_buf_2_1 A ) + USE SIGNAL ;
    - eco_in ( u_near_flop Q ) ( spare_00_inv_1_0 A ) + USE SIGNAL ;
    - eco_d ( spare_00_inv_1_0 Y ) ( spare_00_sdfrbpq_1_0 D ) + USE SIGNAL ;
    - eco_reset_b ( spare_00_tiehi_0 L_HI ) ( spare_00_sdfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - eco_out ( spare_00_sdfrbpq_1_0 Q ) ( u_other_flop D ) + USE SIGNAL ;
END NETS

END DESIGN
