# SLVT share's bad case: two of the four functional cells are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- decap_0 DECAPx1_ASAP7_75t_L + PLACED ( 108 0 ) N ;
- buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 324 0 ) N ;
- inverter_0 INVx1_ASAP7_75t_R + PLACED ( 594 0 ) N ;
- inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
- nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 216 270 ) FS ;
END COMPONENTS
END DESIGN
