VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vec_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 78000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10260 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 10530 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10800 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11070 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 540 11340 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 540 11610 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 540 11880 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 540 12150 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 540 12420 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 540 12690 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 540 12960 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 540 13230 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 540 13500 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 540 13770 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 540 14040 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 540 14310 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 540 14580 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 540 14850 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 540 15120 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 540 15390 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 540 15660 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 540 15930 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 540 16200 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 540 16470 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 540 16740 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 540 17010 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 540 17280 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 540 17550 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 540 17820 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 540 18090 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 540 18360 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 540 18630 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 540 18900 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 540 19170 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 540 19440 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 540 19710 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 540 19980 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 540 20250 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 540 20520 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 540 20790 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 540 21060 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 540 21330 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 540 21600 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 540 21870 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 540 22140 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 540 22410 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 540 22680 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 540 22950 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 540 23220 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 540 23490 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 540 23760 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 540 24030 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 540 24300 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 540 24570 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 540 24840 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 540 25110 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 540 25380 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 540 25650 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 540 25920 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 540 26190 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
    - u_ram fakeregfile_128x64 + FIXED ( 10540 540 ) N ;
    - u_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) FS ;
    - u_1 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 810 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 4000 810 ) N ;
END COMPONENTS
END DESIGN
