VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 300000 ) ;
ROW ROW_0 CoreSite 10080 9450 N DO 200 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_sram RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 50000 100000 ) N ;
    - data_reg sg13g2_dfrbpq_1 + PLACED ( 10080 9450 ) N ;
    - address_reg sg13g2_dfrbpq_1 + PLACED ( 30240 9450 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 50400 9450 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 55200 9450 ) N ;
    - delay_fix sg13g2_dlygate4sd3_1 + PLACED ( 60000 9450 ) N ;
END COMPONENTS
NETS 5 ;
    - data ( data_reg Q ) ( hold1 A ) + USE SIGNAL ;
    - data_hold1 ( hold1 X ) ( hold2 A ) + USE SIGNAL ;
    - data_hold2 ( hold2 X ) ( u_sram A_DIN[0] ) + USE SIGNAL ;
    - address ( address_reg Q ) ( delay_fix A ) + USE SIGNAL ;
    - address_delayed ( delay_fix X ) ( u_sram A_ADDR[0] ) + USE SIGNAL ;
END NETS
END DESIGN
