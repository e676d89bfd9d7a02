VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN replay_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1512 1512 ) ;
ROW ROW_0 asap7sc7p5t 216 216 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 486 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 216 756 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 216 1026 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 216 216 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 216 486 ) N ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 324 486 ) N ;
    - inv_1 INVx1_ASAP7_75t_SL + PLACED ( 486 486 ) N ;
    - inv_2 INVx1_ASAP7_75t_SL + PLACED ( 648 486 ) N ;
    - inv_3 INVx1_ASAP7_75t_SL + PLACED ( 810 486 ) N ;
    - inv_4 INVx1_ASAP7_75t_SL + PLACED ( 972 486 ) N ;
    - inv_5 INVx1_ASAP7_75t_SL + PLACED ( 1134 486 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 216 756 ) FS ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 324 756 ) FS ;
    - nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 648 756 ) FS ;
    - buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 972 756 ) FS ;
    - fill_2 FILLERxp5_ASAP7_75t_R + PLACED ( 1242 756 ) FS ;
    - inv_6 INVx1_ASAP7_75t_R + PLACED ( 216 1026 ) N ;
    - and_0 AND2x2_ASAP7_75t_L + PLACED ( 378 1026 ) N ;
    - decap_3 DECAPx4_ASAP7_75t_R + PLACED ( 702 1026 ) N ;
    - fill_3 FILLERxp5_ASAP7_75t_R + PLACED ( 1242 1026 ) N ;
END COMPONENTS
END DESIGN
