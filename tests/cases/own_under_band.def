VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN replay_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5832 1512 ) ;
ROW ROW_0 asap7sc7p5t 216 216 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 486 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 216 756 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 216 1026 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - flop_a0 DFFHQNx1_ASAP7_75t_R + PLACED ( 216 216 ) FS ;
    - flop_a1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1296 216 ) FS ;
    - flop_a2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2376 216 ) FS ;
    - flop_a3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3456 216 ) FS ;
    - flop_a4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4536 216 ) FS ;
    - flop_b0 DFFHQNx1_ASAP7_75t_R + PLACED ( 216 486 ) N ;
    - flop_b1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1296 486 ) N ;
    - flop_b2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2376 486 ) N ;
    - flop_b3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3456 486 ) N ;
    - flop_b4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4536 486 ) N ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 216 756 ) FS ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 378 756 ) FS ;
    - inv_2 INVx1_ASAP7_75t_R + PLACED ( 540 756 ) FS ;
    - inv_3 INVx1_ASAP7_75t_R + PLACED ( 702 756 ) FS ;
    - inv_4 INVx1_ASAP7_75t_R + PLACED ( 864 756 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 216 1026 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 1242 1026 ) N ;
END COMPONENTS
END DESIGN
