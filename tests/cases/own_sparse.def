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
COMPONENTS 7 ;
    - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 216 216 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 216 486 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 216 756 ) FS ;
    - fill_2 FILLERxp5_ASAP7_75t_R + PLACED ( 1242 756 ) FS ;
    - inv_6 INVx1_ASAP7_75t_R + PLACED ( 216 1026 ) N ;
    - decap_3 DECAPx4_ASAP7_75t_R + PLACED ( 702 1026 ) N ;
    - fill_3 FILLERxp5_ASAP7_75t_R + PLACED ( 1242 1026 ) N ;
END COMPONENTS
END DESIGN
