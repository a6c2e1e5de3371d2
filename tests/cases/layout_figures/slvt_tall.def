VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_tall ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 8640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
- buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 1200 1080 ) FS ;
- buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 1500 1080 ) FS ;
- inverter_0 INVx1_ASAP7_75t_L + PLACED ( 1200 1350 ) N ;
- inverter_1 INVx1_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN
