VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tru_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1758720 1171800 ) ;
COMPONENTS 7 ;
    - u_ram0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 3780 ) N ;
    - u_ram1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 268380 ) N ;
    - u_ram2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 459720 ) FS ;
    - u_ram3 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 24800 725760 ) N ;
    - u_inv_in_keepout sg13g2_inv_1 + PLACED ( 1650000 100000 ) N ;
    - u_plain_flop sg13g2_dfrbp_1 + PLACED ( 1000000 500000 ) N ;
    - u_scan_flop sg13g2_sdfrbp_1 + PLACED ( 1000000 503780 ) FS ;
END COMPONENTS
PINS 3 ;
    - prb_data[0] + NET prb_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 900000 0 ) N ;
    - rd_valid + NET rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 1000000 0 ) N ;
    - st_wrap + NET st_wrap + DIRECTION OUTPUT + USE SIGNAL
      + LAYER TopMetal2 ( -100 0 ) ( 100 200 ) + PLACED ( 1000000 1171800 ) S ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 1558720 0 ) ( 1758720 200000 ) ;
    - LAYER Metal1 RECT ( 1558720 0 ) ( 1758720 200000 ) ;
END BLOCKAGES
END DESIGN
