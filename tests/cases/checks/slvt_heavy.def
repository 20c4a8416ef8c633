VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hds_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- decap_0 DECAPx2_ASAP7_75t_L + PLACED ( 108 0 ) N ;
- fill_0 FILLER_ASAP7_75t_L + PLACED ( 108 270 ) FS ;
- lvt_0 INVx1_ASAP7_75t_L + PLACED ( 432 0 ) N ;
- lvt_1 NAND2x1_ASAP7_75t_L + PLACED ( 648 0 ) N ;
- lvt_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
- lvt_3 OR2x2_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
- slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 432 270 ) FS ;
- slvt_1 NAND2x1_ASAP7_75t_SL + PLACED ( 648 270 ) FS ;
- slvt_2 BUFx2_ASAP7_75t_SL + PLACED ( 1080 270 ) FS ;
- slvt_3 AND2x2_ASAP7_75t_SL + PLACED ( 1620 270 ) FS ;
END COMPONENTS
END DESIGN
