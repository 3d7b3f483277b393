# Utilization's bad case: 14 buffers fill 87.5% of two rows
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 270 0 ) N ;
- buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
- buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 810 0 ) N ;
- buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
- buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
- buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 1890 0 ) N ;
- buffer_8 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- buffer_9 BUFx2_ASAP7_75t_R + PLACED ( 270 270 ) FS ;
- buffer_10 BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
- buffer_11 BUFx2_ASAP7_75t_R + PLACED ( 810 270 ) FS ;
- buffer_12 BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
- buffer_13 BUFx2_ASAP7_75t_R + PLACED ( 1350 270 ) FS ;
END COMPONENTS
END DESIGN
