VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tru_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;

COMPONENTS 90 ;
    - spare_00_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 130720 100000 ) FS ;
    - spare_00_a21oi_1_1 sg13g2_a21oi_1 + FIXED ( 135040 100000 ) FS ;
    - spare_00_antennanp_0 sg13g2_antennanp + FIXED ( 125440 100000 ) FS ;
    - spare_00_buf_2_0 sg13g2_buf_2 + FIXED ( 129760 103780 ) N ;
    - spare_00_buf_2_1 sg13g2_buf_2 + FIXED ( 132160 103780 ) N ;
    - spare_00_inv_1_0 sg13g2_inv_1 + FIXED ( 121120 103780 ) N ;
    - spare_00_inv_1_1 sg13g2_inv_1 + FIXED ( 122560 103780 ) N ;
    - spare_00_inv_1_2 sg13g2_inv_1 + FIXED ( 124000 103780 ) N ;
    - spare_00_inv_1_3 sg13g2_inv_1 + FIXED ( 125440 103780 ) N ;
    - spare_00_inv_1_4 sg13g2_inv_1 + FIXED ( 126880 103780 ) N ;
    - spare_00_inv_1_5 sg13g2_inv_1 + FIXED ( 128320 103780 ) N ;
    - spare_00_mux2_1_0 sg13g2_mux2_1 + FIXED ( 118720 100000 ) FS ;
    - spare_00_nand2_1_0 sg13g2_nand2_1 + FIXED ( 101920 103780 ) N ;
    - spare_00_nand2_1_1 sg13g2_nand2_1 + FIXED ( 103840 103780 ) N ;
    - spare_00_nand2_1_2 sg13g2_nand2_1 + FIXED ( 105760 103780 ) N ;
    - spare_00_nand2_1_3 sg13g2_nand2_1 + FIXED ( 107680 103780 ) N ;
    - spare_00_nor2_1_0 sg13g2_nor2_1 + FIXED ( 111520 103780 ) N ;
    - spare_00_nor2_1_1 sg13g2_nor2_1 + FIXED ( 113440 103780 ) N ;
    - spare_00_nor2_1_2 sg13g2_nor2_1 + FIXED ( 115360 103780 ) N ;
    - spare_00_nor2_1_3 sg13g2_nor2_1 + FIXED ( 117280 103780 ) N ;
    - spare_00_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 137440 100000 ) FS ;
    - spare_00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 101920 100000 ) FS ;
    - spare_00_tiehi_0 sg13g2_tiehi + FIXED ( 134560 103780 ) N ;
    - spare_00_tielo_0 sg13g2_tielo + FIXED ( 100000 100000 ) FS ;
    - spare_00_tielo_1 sg13g2_tielo + FIXED ( 123520 100000 ) FS ;
    - spare_00_tielo_2 sg13g2_tielo + FIXED ( 133120 100000 ) FS ;
    - spare_00_tielo_3 sg13g2_tielo + FIXED ( 100000 103780 ) N ;
    - spare_00_tielo_4 sg13g2_tielo + FIXED ( 109600 103780 ) N ;
    - spare_00_tielo_5 sg13g2_tielo + FIXED ( 119200 103780 ) N ;
    - spare_00_xor2_1_0 sg13g2_xor2_1 + FIXED ( 126880 100000 ) FS ;
    - spare_01_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 330720 100000 ) FS ;
    - spare_01_a21oi_1_1 sg13g2_a21oi_1 + FIXED ( 335040 100000 ) FS ;
    - spare_01_antennanp_0 sg13g2_antennanp + FIXED ( 325440 100000 ) FS ;
    - spare_01_buf_2_0 sg13g2_buf_2 + FIXED ( 329760 103780 ) N ;
    - spare_01_buf_2_1 sg13g2_buf_2 + FIXED ( 332160 103780 ) N ;
    - spare_01_inv_1_0 sg13g2_inv_1 + FIXED ( 321120 103780 ) N ;
    - spare_01_inv_1_1 sg13g2_inv_1 + FIXED ( 322560 103780 ) N ;
    - spare_01_inv_1_2 sg13g2_inv_1 + FIXED ( 324000 103780 ) N ;
    - spare_01_inv_1_3 sg13g2_inv_1 + FIXED ( 325440 103780 ) N ;
    - spare_01_inv_1_4 sg13g2_inv_1 + FIXED ( 326880 103780 ) N ;
    - spare_01_inv_1_5 sg13g2_inv_1 + FIXED ( 328320 103780 ) N ;
    - spare_01_mux2_1_0 sg13g2_mux2_1 + FIXED ( 318720 100000 ) FS ;
    - spare_01_nand2_1_0 sg13g2_nand2_1 + FIXED ( 301920 103780 ) N ;
    - spare_01_nand2_1_1 sg13g2_nand2_1 + FIXED ( 303840 103780 ) N ;
    - spare_01_nand2_1_2 sg13g2_nand2_1 + FIXED ( 305760 103780 ) N ;
    - spare_01_nand2_1_3 sg13g2_nand2_1 + FIXED ( 307680 103780 ) N ;
    - spare_01_nor2_1_0 sg13g2_nor2_1 + FIXED ( 311520 103780 ) N ;
    - spare_01_nor2_1_1 sg13g2_nor2_1 + FIXED ( 313440 103780 ) N ;
    - spare_01_nor2_1_2 sg13g2_nor2_1 + FIXED ( 315360 103780 ) N ;
    - spare_01_nor2_1_3 sg13g2_nor2_1 + FIXED ( 317280 103780 ) N ;
    - spare_01_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 337440 100000 ) FS ;
    - spare_01_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 301920 100000 ) FS ;
    - spare_01_tiehi_0 sg13g2_tiehi + FIXED ( 334560 103780 ) N ;
    - spare_01_tielo_0 sg13g2_tielo + FIXED ( 300000 100000 ) FS ;
    - spare_01_tielo_1 sg13g2_tielo + FIXED ( 323520 100000 ) FS ;
    - spare_01_tielo_2 sg13g2_tielo + FIXED ( 333120 100000 ) FS ;
    - spare_01_tielo_3 sg13g2_tielo + FIXED ( 300000 103780 ) N ;
    - spare_01_tielo_4 sg13g2_tielo + FIXED ( 309600 103780 ) N ;
    - spare_01_tielo_5 sg13g2_tielo + FIXED ( 319200 103780 ) N ;
    - spare_01_xor2_1_0 sg13g2_xor2_1 + FIXED ( 326880 100000 ) FS ;
    - spare_02_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 530720 100000 ) FS ;
    - spare_02_a21oi_1_1 sg13g2_a21oi_1 + FIXED ( 535040 100000 ) FS ;
    - spare_02_antennanp_0 sg13g2_antennanp + FIXED ( 525440 100000 ) FS ;
    - spare_02_buf_2_0 sg13g2_buf_2 + FIXED ( 529760 103780 ) N ;
    - spare_02_buf_2_1 sg13g2_buf_2 + FIXED ( 532160 103780 ) N ;
    - spare_02_inv_1_0 sg13g2_inv_1 + FIXED ( 521120 103780 ) N ;
    - spare_02_inv_1_1 sg13g2_inv_1 + FIXED ( 522560 103780 ) N ;
    - spare_02_inv_1_2 sg13g2_inv_1 + FIXED ( 524000 103780 ) N ;
    - spare_02_inv_1_3 sg13g2_inv_1 + FIXED ( 525440 103780 ) N ;
    - spare_02_inv_1_4 sg13g2_inv_1 + FIXED ( 526880 103780 ) N ;
    - spare_02_inv_1_5 sg13g2_inv_1 + FIXED ( 528320 103780 ) N ;
    - spare_02_mux2_1_0 sg13g2_mux2_1 + FIXED ( 518720 100000 ) FS ;
    - spare_02_nand2_1_0 sg13g2_nand2_1 + FIXED ( 501920 103780 ) N ;
    - spare_02_nand2_1_1 sg13g2_nand2_1 + FIXED ( 503840 103780 ) N ;
    - spare_02_nand2_1_2 sg13g2_nand2_1 + FIXED ( 505760 103780 ) N ;
    - spare_02_nand2_1_3 sg13g2_nand2_1 + FIXED ( 507680 103780 ) N ;
    - spare_02_nor2_1_0 sg13g2_nor2_1 + FIXED ( 511520 103780 ) N ;
    - spare_02_nor2_1_1 sg13g2_nor2_1 + FIXED ( 513440 103780 ) N ;
    - spare_02_nor2_1_2 sg13g2_nor2_1 + FIXED ( 515360 103780 ) N ;
    - spare_02_nor2_1_3 sg13g2_nor2_1 + FIXED ( 517280 103780 ) N ;
    - spare_02_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 537440 100000 ) FS ;
    - spare_02_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 501920 100000 ) FS ;
    - spare_02_tiehi_0 sg13g2_tiehi + FIXED ( 534560 103780 ) N ;
    - spare_02_tielo_0 sg13g2_tielo + FIXED ( 500000 100000 ) FS ;
    - spare_02_tielo_1 sg13g2_tielo + FIXED ( 523520 100000 ) FS ;
    - spare_02_tielo_2 sg13g2_tielo + FIXED ( 533120 100000 ) FS ;
    - spare_02_tielo_3 sg13g2_tielo + FIXED ( 500000 103780 ) N ;
    - spare_02_tielo_4 sg13g2_tielo + FIXED ( 509600 103780 ) N ;
    - spare_02_tielo_5 sg13g2_tielo + FIXED ( 519200 103780 ) N ;
    - spare_02_xor2_1_0 sg13g2_xor2_1 + FIXED ( 526880 100000 ) FS ;
END COMPONENTS

END DESIGN
