VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_clean ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 N DO 300 BY 1 STEP 54 0 ;

COMPONENTS 29 ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1296 1350 ) N ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 2430 1350 ) N ;
    - u_flop_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3564 1350 ) N ;
    - u_flop_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 4698 1350 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 1296 1890 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 1512 1890 ) N ;
    - u_inv_2 INVx1_ASAP7_75t_L + PLACED ( 1728 1890 ) N ;
    - u_inv_3 INVx1_ASAP7_75t_L + PLACED ( 1944 1890 ) N ;
    - u_inv_4 INVx1_ASAP7_75t_L + PLACED ( 2160 1890 ) N ;
    - u_inv_5 INVx1_ASAP7_75t_L + PLACED ( 2376 1890 ) N ;
    - u_inv_6 INVx1_ASAP7_75t_L + PLACED ( 2592 1890 ) N ;
    - u_inv_7 INVx1_ASAP7_75t_L + PLACED ( 2808 1890 ) N ;
    - u_inv_8 INVx1_ASAP7_75t_L + PLACED ( 3024 1890 ) N ;
    - u_inv_9 INVx1_ASAP7_75t_L + PLACED ( 3240 1890 ) N ;
    - u_inv_10 INVx1_ASAP7_75t_L + PLACED ( 3456 1890 ) N ;
    - u_inv_11 INVx1_ASAP7_75t_L + PLACED ( 3672 1890 ) N ;
    - u_inv_12 INVx1_ASAP7_75t_L + PLACED ( 3888 1890 ) N ;
    - u_inv_13 INVx1_ASAP7_75t_L + PLACED ( 4104 1890 ) N ;
    - u_inv_14 INVx1_ASAP7_75t_L + PLACED ( 4320 1890 ) N ;
    - u_inv_15 INVx1_ASAP7_75t_L + PLACED ( 4536 1890 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 17226 1080 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1620 ) FS ;
    - fill_1 FILLERxp5_ASAP7_75t_L + PLACED ( 17226 1620 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
    - fill_2 FILLERxp5_ASAP7_75t_L + PLACED ( 17226 2160 ) FS ;
    - tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2700 ) FS ;
    - fill_3 FILLERxp5_ASAP7_75t_L + PLACED ( 17226 2700 ) FS ;
    - u_ram_0 fakeram_64x20 + FIXED ( 2160 3240 ) N ;
END COMPONENTS

END DESIGN
