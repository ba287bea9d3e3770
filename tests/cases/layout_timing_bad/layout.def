VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 24000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 360 BY 1 STEP 54 0 ;
TRACKS X 116 DO 299 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 299 STEP 80 LAYER Pad ;
TRACKS X 116 DO 299 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 299 STEP 80 LAYER M9 ;
TRACKS X 116 DO 299 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 299 STEP 80 LAYER M8 ;
TRACKS X 16 DO 375 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 375 STEP 64 LAYER M7 ;
TRACKS X 60 DO 499 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 375 STEP 64 LAYER M6 ;
TRACKS X 12 DO 500 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 500 STEP 48 LAYER M5 ;
TRACKS X 45 DO 666 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 500 STEP 48 LAYER M4 ;
TRACKS X 9 DO 667 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 667 STEP 36 LAYER M3 ;
TRACKS X 9 DO 667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 667 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 89 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 89 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 89 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 89 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 89 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 89 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 88 STEP 270 LAYER M2 ;
TRACKS X 9 DO 667 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 667 STEP 36 LAYER M1 ;
GCELLGRID X 0 DO 42 STEP 570 ;
GCELLGRID Y 0 DO 42 STEP 570 ;
COMPONENTS 78 ;
    - u_accum.loop_sum\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 11664 19980 ) N ;
    - u_accum.loop_sum\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 9666 19710 ) FS ;
    - u_accum.loop_sum\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 10368 19980 ) N ;
    - u_accum.loop_sum\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 11070 20250 ) FS ;
    - u_axi_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 11664 20790 ) FS ;
    - u_axi_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 12150 21060 ) N ;
    - u_clock_late_1 BUFx2_ASAP7_75t_R + PLACED ( 9558 20790 ) FS ;
    - u_clock_late_10 BUFx2_ASAP7_75t_R + PLACED ( 11016 20520 ) N ;
    - u_clock_late_2 BUFx2_ASAP7_75t_R + PLACED ( 9828 20790 ) FS ;
    - u_clock_late_3 BUFx2_ASAP7_75t_R + PLACED ( 9882 21060 ) N ;
    - u_clock_late_4 BUFx2_ASAP7_75t_R + PLACED ( 10098 20790 ) FS ;
    - u_clock_late_5 BUFx2_ASAP7_75t_R + PLACED ( 10152 21060 ) N ;
    - u_clock_late_6 BUFx2_ASAP7_75t_R + PLACED ( 10476 20790 ) FS ;
    - u_clock_late_7 BUFx2_ASAP7_75t_R + PLACED ( 10530 21060 ) N ;
    - u_clock_late_8 BUFx2_ASAP7_75t_R + PLACED ( 10800 21060 ) N ;
    - u_clock_late_9 BUFx2_ASAP7_75t_R + PLACED ( 10800 20790 ) FS ;
    - u_clock_root BUFx4_ASAP7_75t_R + PLACED ( 11556 21060 ) N ;
    - u_data_out BUFx2_ASAP7_75t_R + PLACED ( 11934 20520 ) N ;
    - u_slow_1 BUFx2_ASAP7_75t_R + PLACED ( 12690 19710 ) FS ;
    - u_slow_10 BUFx2_ASAP7_75t_R + PLACED ( 12312 18900 ) N ;
    - u_slow_11 BUFx2_ASAP7_75t_R + PLACED ( 12150 19170 ) FS ;
    - u_slow_12 BUFx2_ASAP7_75t_R + PLACED ( 11718 18900 ) N ;
    - u_slow_13 BUFx2_ASAP7_75t_R + PLACED ( 11880 19170 ) FS ;
    - u_slow_14 BUFx2_ASAP7_75t_R + PLACED ( 11988 18900 ) N ;
    - u_slow_15 BUFx2_ASAP7_75t_R + PLACED ( 11988 18630 ) FS ;
    - u_slow_16 BUFx2_ASAP7_75t_R + PLACED ( 12258 18630 ) FS ;
    - u_slow_17 BUFx2_ASAP7_75t_R + PLACED ( 12258 18360 ) N ;
    - u_slow_18 BUFx2_ASAP7_75t_R + PLACED ( 12582 18090 ) FS ;
    - u_slow_19 BUFx2_ASAP7_75t_R + PLACED ( 12312 18090 ) FS ;
    - u_slow_2 BUFx2_ASAP7_75t_R + PLACED ( 12852 20250 ) FS ;
    - u_slow_20 BUFx2_ASAP7_75t_R + PLACED ( 12852 17820 ) N ;
    - u_slow_21 BUFx2_ASAP7_75t_R + PLACED ( 12906 18090 ) FS ;
    - u_slow_22 BUFx2_ASAP7_75t_R + PLACED ( 13122 17820 ) N ;
    - u_slow_23 BUFx2_ASAP7_75t_R + PLACED ( 13176 18090 ) FS ;
    - u_slow_24 BUFx2_ASAP7_75t_R + PLACED ( 13392 17820 ) N ;
    - u_slow_25 BUFx2_ASAP7_75t_R + PLACED ( 13230 17550 ) FS ;
    - u_slow_26 BUFx2_ASAP7_75t_R + PLACED ( 13500 17550 ) FS ;
    - u_slow_27 BUFx2_ASAP7_75t_R + PLACED ( 13500 17280 ) N ;
    - u_slow_28 BUFx2_ASAP7_75t_R + PLACED ( 13500 17010 ) FS ;
    - u_slow_29 BUFx2_ASAP7_75t_R + PLACED ( 13554 16740 ) N ;
    - u_slow_3 BUFx2_ASAP7_75t_R + PLACED ( 12744 19980 ) N ;
    - u_slow_30 BUFx2_ASAP7_75t_R + PLACED ( 13284 16740 ) N ;
    - u_slow_31 BUFx2_ASAP7_75t_R + PLACED ( 13014 16740 ) N ;
    - u_slow_32 BUFx2_ASAP7_75t_R + PLACED ( 12852 16470 ) FS ;
    - u_slow_33 BUFx2_ASAP7_75t_R + PLACED ( 12636 16740 ) N ;
    - u_slow_34 BUFx2_ASAP7_75t_R + PLACED ( 12366 16740 ) N ;
    - u_slow_35 BUFx2_ASAP7_75t_R + PLACED ( 12366 16470 ) FS ;
    - u_slow_36 BUFx2_ASAP7_75t_R + PLACED ( 12258 17010 ) FS ;
    - u_slow_37 BUFx2_ASAP7_75t_R + PLACED ( 11988 17010 ) FS ;
    - u_slow_38 BUFx2_ASAP7_75t_R + PLACED ( 12150 17280 ) N ;
    - u_slow_39 BUFx2_ASAP7_75t_R + PLACED ( 12042 17550 ) FS ;
    - u_slow_4 BUFx2_ASAP7_75t_R + PLACED ( 13014 19980 ) N ;
    - u_slow_40 BUFx2_ASAP7_75t_R + PLACED ( 11772 17550 ) FS ;
    - u_slow_41 BUFx2_ASAP7_75t_R + PLACED ( 11502 17550 ) FS ;
    - u_slow_42 BUFx2_ASAP7_75t_R + PLACED ( 11502 17820 ) N ;
    - u_slow_43 BUFx2_ASAP7_75t_R + PLACED ( 11232 17820 ) N ;
    - u_slow_44 BUFx2_ASAP7_75t_R + PLACED ( 11232 17550 ) FS ;
    - u_slow_45 BUFx2_ASAP7_75t_R + PLACED ( 11124 18090 ) FS ;
    - u_slow_46 BUFx2_ASAP7_75t_R + PLACED ( 10854 18090 ) FS ;
    - u_slow_47 BUFx2_ASAP7_75t_R + PLACED ( 11070 18360 ) N ;
    - u_slow_48 BUFx2_ASAP7_75t_R + PLACED ( 11016 18630 ) FS ;
    - u_slow_49 BUFx2_ASAP7_75t_R + PLACED ( 10962 18900 ) N ;
    - u_slow_5 BUFx2_ASAP7_75t_R + PLACED ( 13014 19710 ) FS ;
    - u_slow_50 BUFx2_ASAP7_75t_R + PLACED ( 10692 18900 ) N ;
    - u_slow_51 BUFx2_ASAP7_75t_R + PLACED ( 10800 19170 ) FS ;
    - u_slow_52 BUFx2_ASAP7_75t_R + PLACED ( 10422 18900 ) N ;
    - u_slow_53 BUFx2_ASAP7_75t_R + PLACED ( 10422 18630 ) FS ;
    - u_slow_54 BUFx2_ASAP7_75t_R + PLACED ( 10152 18900 ) N ;
    - u_slow_55 BUFx2_ASAP7_75t_R + PLACED ( 9990 19170 ) FS ;
    - u_slow_56 BUFx2_ASAP7_75t_R + PLACED ( 9720 19170 ) FS ;
    - u_slow_57 BUFx2_ASAP7_75t_R + PLACED ( 9774 18900 ) N ;
    - u_slow_58 BUFx2_ASAP7_75t_R + PLACED ( 9720 19440 ) N ;
    - u_slow_59 BUFx2_ASAP7_75t_R + PLACED ( 9450 19440 ) N ;
    - u_slow_6 BUFx2_ASAP7_75t_R + PLACED ( 13014 19440 ) N ;
    - u_slow_60 BUFx2_ASAP7_75t_R + PLACED ( 9774 19980 ) N ;
    - u_slow_7 BUFx2_ASAP7_75t_R + PLACED ( 13122 19170 ) FS ;
    - u_slow_8 BUFx2_ASAP7_75t_R + PLACED ( 12852 19170 ) FS ;
    - u_slow_9 BUFx2_ASAP7_75t_R + PLACED ( 12582 19170 ) FS ;
END COMPONENTS
PINS 5 ;
    - aclk + NET aclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12204 23958 ) N ;
    - axi_out + NET axi_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11820 23958 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12012 23958 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11916 23958 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12108 23958 ) N ;
END PINS
NETS 81 ;
    - aclk ( PIN aclk ) ( u_axi_1 CLK ) ( u_axi_0 CLK ) + USE SIGNAL
      + ROUTED M3 ( 12249 21249 ) ( * 21276 )
      NEW M4 ( 12204 21276 ) ( 12249 * )
      NEW M2 ( 11745 20943 ) ( 12249 * )
      NEW M3 ( 12249 20943 ) ( * 21249 )
      NEW M5 ( 12204 21276 ) ( * 23952 0 )
      NEW M1 ( 12249 21249 ) VIA12
      NEW M2 ( 12249 21249 ) VIA23
      NEW M3 ( 12249 21276 ) VIA34
      NEW M4 ( 12204 21276 ) VIA45
      NEW M1 ( 11745 20943 ) VIA12
      NEW M2 ( 12249 20943 ) VIA23
      NEW M2 ( 12249 21249 ) RECT ( -23 -9 0 9 )  ;
    - axi_out ( PIN axi_out ) ( u_axi_1 QN ) + USE SIGNAL
      + ROUTED M5 ( 11820 23868 ) ( * 23952 0 )
      NEW M4 ( 11820 23868 ) ( 13185 * )
      NEW M3 ( 13185 21285 ) ( * 23868 )
      NEW M4 ( 11820 23868 ) VIA45
      NEW M3 ( 13185 23868 ) VIA34
      NEW M1 ( 13185 21285 ) VIA12
      NEW M2 ( 13185 21285 ) VIA23
      NEW M2 ( 13185 21285 ) RECT ( -23 -9 0 9 )  ;
    - axi_stage ( u_axi_1 D ) ( u_axi_0 QN ) + USE SIGNAL
      + ROUTED M3 ( 12717 21015 ) ( * 21105 )
      NEW M2 ( 12393 21105 ) ( 12717 * )
      NEW M1 ( 12717 21015 ) VIA12
      NEW M2 ( 12717 21015 ) VIA23
      NEW M2 ( 12717 21105 ) VIA23
      NEW M1 ( 12393 21105 ) VIA12
      NEW M2 ( 12717 21015 ) RECT ( -23 -9 0 9 )  ;
    - clk ( PIN clk ) ( u_clock_root A ) + USE SIGNAL
      + ROUTED M4 ( 11997 23436 ) ( 12012 * )
      NEW M5 ( 12012 23436 ) ( * 23952 0 )
      NEW M2 ( 11601 21249 ) ( 11997 * )
      NEW M3 ( 11997 21249 ) ( * 23436 )
      NEW M3 ( 11997 23436 ) VIA34
      NEW M4 ( 12012 23436 ) VIA45
      NEW M2 ( 11997 21249 ) VIA23
      NEW M1 ( 11601 21249 ) VIA12
      NEW M4 ( 11997 23436 ) RECT ( -49 -12 0 12 ) 
      NEW M4 ( 12012 23436 ) RECT ( 23 -12 33 12 )  ;
    - clk_late ( u_clock_late_10 Y ) ( u_accum.loop_sum\[3\] CLK ) + USE SIGNAL
      + ROUTED M3 ( 11169 20439 ) ( * 20565 )
      NEW M1 ( 11169 20439 ) VIA12
      NEW M2 ( 11169 20439 ) VIA23
      NEW M1 ( 11169 20565 ) VIA12
      NEW M2 ( 11169 20565 ) VIA23
      NEW M2 ( 11169 20439 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 11169 20565 ) RECT ( -23 -9 0 9 )  ;
    - clk_late_1 ( u_clock_late_2 A ) ( u_clock_late_1 Y ) + USE SIGNAL
      + ROUTED M2 ( 9801 20871 ) ( 9873 * )
      NEW M1 ( 9873 20871 ) VIA12
      NEW M1 ( 9801 20871 ) VIA12 ;
    - clk_late_2 ( u_clock_late_3 A ) ( u_clock_late_2 Y ) + USE SIGNAL
      + ROUTED M2 ( 9909 21015 ) ( 9981 * )
      NEW M3 ( 9909 21015 ) ( * 21141 )
      NEW M1 ( 9981 21015 ) VIA12
      NEW M2 ( 9909 21015 ) VIA23
      NEW M1 ( 9909 21141 ) VIA12
      NEW M2 ( 9909 21141 ) VIA23
      NEW M2 ( 9909 21141 ) RECT ( -23 -9 0 9 )  ;
    - clk_late_3 ( u_clock_late_4 A ) ( u_clock_late_3 Y ) + USE SIGNAL
      + ROUTED M3 ( 10125 20979 ) ( * 21105 )
      NEW M1 ( 10125 20979 ) VIA12
      NEW M2 ( 10125 20979 ) VIA23
      NEW M1 ( 10125 21105 ) VIA12
      NEW M2 ( 10125 21105 ) VIA23
      NEW M2 ( 10125 20979 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 10125 21105 ) RECT ( -23 -9 0 9 )  ;
    - clk_late_4 ( u_clock_late_5 A ) ( u_clock_late_4 Y ) + USE SIGNAL
      + ROUTED M3 ( 10269 21015 ) ( * 21141 )
      NEW M2 ( 10197 21141 ) ( 10269 * )
      NEW M1 ( 10269 21015 ) VIA12
      NEW M2 ( 10269 21015 ) VIA23
      NEW M2 ( 10269 21141 ) VIA23
      NEW M1 ( 10197 21141 ) VIA12
      NEW M2 ( 10269 21015 ) RECT ( -23 -9 0 9 )  ;
    - clk_late_5 ( u_clock_late_6 A ) ( u_clock_late_5 Y ) + USE SIGNAL
      + ROUTED M2 ( 10485 20871 ) ( 10521 * )
      NEW M3 ( 10485 20871 ) ( * 21105 )
      NEW M2 ( 10377 21105 ) ( 10485 * )
      NEW M1 ( 10521 20871 ) VIA12
      NEW M2 ( 10485 20871 ) VIA23
      NEW M2 ( 10485 21105 ) VIA23
      NEW M1 ( 10377 21105 ) VIA12 ;
    - clk_late_6 ( u_clock_late_7 A ) ( u_clock_late_6 Y ) + USE SIGNAL
      + ROUTED M2 ( 10557 21015 ) ( 10629 * )
      NEW M3 ( 10557 21015 ) ( * 21141 )
      NEW M1 ( 10629 21015 ) VIA12
      NEW M2 ( 10557 21015 ) VIA23
      NEW M1 ( 10557 21141 ) VIA12
      NEW M2 ( 10557 21141 ) VIA23
      NEW M2 ( 10557 21141 ) RECT ( -23 -9 0 9 )  ;
    - clk_late_7 ( u_clock_late_8 A ) ( u_clock_late_7 Y ) + USE SIGNAL
      + ROUTED M2 ( 10773 21141 ) ( 10845 * )
      NEW M1 ( 10773 21141 ) VIA12
      NEW M1 ( 10845 21141 ) VIA12 ;
    - clk_late_8 ( u_clock_late_9 A ) ( u_clock_late_8 Y ) + USE SIGNAL
      + ROUTED M2 ( 10845 20979 ) ( 10953 * )
      NEW M3 ( 10953 20979 ) ( * 21105 )
      NEW M1 ( 10845 20979 ) VIA12
      NEW M2 ( 10953 20979 ) VIA23
      NEW M1 ( 10953 21105 ) VIA12
      NEW M2 ( 10953 21105 ) VIA23
      NEW M2 ( 10953 21105 ) RECT ( -23 -9 0 9 )  ;
    - clk_late_9 ( u_clock_late_9 Y ) ( u_clock_late_10 A ) + USE SIGNAL
      + ROUTED M3 ( 11061 20709 ) ( * 20835 )
      NEW M2 ( 11025 20835 ) ( 11061 * )
      NEW M1 ( 11061 20709 ) VIA12
      NEW M2 ( 11061 20709 ) VIA23
      NEW M2 ( 11061 20835 ) VIA23
      NEW M1 ( 11025 20835 ) VIA12
      NEW M2 ( 11061 20709 ) RECT ( -23 -9 0 9 )  ;
    - clk_root ( u_clock_root Y ) ( u_clock_late_1 A ) ( u_accum.loop_sum\[2\] CLK ) ( u_accum.loop_sum\[1\] CLK ) ( u_accum.loop_sum\[0\] CLK ) + USE SIGNAL
      + ROUTED M2 ( 9729 19899 ) ( 9765 * )
      NEW M3 ( 9729 19899 ) ( * 20871 )
      NEW M2 ( 9585 20871 ) ( 9729 * )
      NEW M2 ( 9729 20205 ) ( 10485 * )
      NEW M3 ( 10485 20205 ) ( * 20250 )
      NEW M3 ( 11781 20205 ) ( * 21105 )
      NEW M2 ( 10485 20250 ) ( 11781 * )
      NEW M1 ( 9765 19899 ) VIA12
      NEW M2 ( 9729 19899 ) VIA23
      NEW M2 ( 9729 20871 ) VIA23
      NEW M1 ( 9585 20871 ) VIA12
      NEW M1 ( 10485 20205 ) VIA12
      NEW M2 ( 9729 20205 ) VIA23
      NEW M2 ( 10485 20250 ) VIA23
      NEW M2 ( 10485 20205 ) VIA23
      NEW M1 ( 11781 20205 ) VIA12
      NEW M2 ( 11781 20205 ) VIA23
      NEW M1 ( 11781 21105 ) VIA12
      NEW M2 ( 11781 21105 ) VIA23
      NEW M2 ( 11781 20250 ) VIA23
      NEW M3 ( 9729 20205 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 10485 20205 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 11781 20205 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 11781 21105 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 11781 20250 ) RECT ( -9 -23 9 0 )  ;
    - data_in ( PIN data_in ) ( u_axi_0 D ) + USE SIGNAL
      + ROUTED M4 ( 11916 21084 ) ( 11925 * )
      NEW M3 ( 11925 21015 ) ( * 21084 )
      NEW M5 ( 11916 21084 ) ( * 23952 0 )
      NEW M4 ( 11916 21084 ) VIA45
      NEW M3 ( 11925 21084 ) VIA34
      NEW M1 ( 11925 21015 ) VIA12
      NEW M2 ( 11925 21015 ) VIA23
      NEW M4 ( 11916 21084 ) RECT ( -55 -12 0 12 ) 
      NEW M2 ( 11925 21015 ) RECT ( -23 -9 0 9 )  ;
    - data_out ( PIN data_out ) ( u_data_out Y ) + USE SIGNAL
      + ROUTED M4 ( 12105 23388 ) ( 12108 * )
      NEW M5 ( 12108 23388 ) ( * 23952 0 )
      NEW M3 ( 12105 20745 ) ( * 23388 )
      NEW M3 ( 12105 23388 ) VIA34
      NEW M4 ( 12108 23388 ) VIA45
      NEW M1 ( 12105 20745 ) VIA12
      NEW M2 ( 12105 20745 ) VIA23
      NEW M4 ( 12105 23388 ) RECT ( -61 -12 0 12 ) 
      NEW M2 ( 12105 20745 ) RECT ( -23 -9 0 9 )  ;
    - loop_0 ( u_slow_1 A ) ( u_accum.loop_sum\[0\] QN ) + USE SIGNAL
      + ROUTED M3 ( 12717 19899 ) ( * 20025 )
      NEW M1 ( 12717 19899 ) VIA12
      NEW M2 ( 12717 19899 ) VIA23
      NEW M1 ( 12717 20025 ) VIA12
      NEW M2 ( 12717 20025 ) VIA23
      NEW M2 ( 12717 19899 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12717 20025 ) RECT ( -23 -9 0 9 )  ;
    - loop_1 ( u_accum.loop_sum\[2\] D ) ( u_accum.loop_sum\[1\] QN ) + USE SIGNAL
      + ROUTED M2 ( 10629 19935 ) ( 10701 * )
      NEW M3 ( 10629 19935 ) ( * 20025 )
      NEW M1 ( 10701 19935 ) VIA12
      NEW M2 ( 10629 19935 ) VIA23
      NEW M1 ( 10629 20025 ) VIA12
      NEW M2 ( 10629 20025 ) VIA23
      NEW M2 ( 10629 20025 ) RECT ( -23 -9 0 9 )  ;
    - loop_2 ( u_accum.loop_sum\[3\] D ) ( u_accum.loop_sum\[2\] QN ) + USE SIGNAL
      + ROUTED M3 ( 11421 20205 ) ( * 20295 )
      NEW M2 ( 11313 20295 ) ( 11421 * )
      NEW M1 ( 11421 20205 ) VIA12
      NEW M2 ( 11421 20205 ) VIA23
      NEW M2 ( 11421 20295 ) VIA23
      NEW M1 ( 11313 20295 ) VIA12
      NEW M2 ( 11421 20205 ) RECT ( -23 -9 0 9 )  ;
    - loop_3 ( u_data_out A ) ( u_accum.loop_sum\[3\] QN ) ( u_accum.loop_sum\[0\] D ) + USE SIGNAL
      + ROUTED M3 ( 12105 20475 ) ( * 20601 )
      NEW M2 ( 11961 20601 ) ( 12105 * )
      NEW M2 ( 11925 20205 ) ( 12105 * )
      NEW M3 ( 12105 20205 ) ( * 20475 )
      NEW M1 ( 12105 20475 ) VIA12
      NEW M2 ( 12105 20475 ) VIA23
      NEW M2 ( 12105 20601 ) VIA23
      NEW M1 ( 11961 20601 ) VIA12
      NEW M1 ( 11925 20205 ) VIA12
      NEW M2 ( 12105 20205 ) VIA23
      NEW M2 ( 12105 20475 ) RECT ( -23 -9 0 9 )  ;
    - slow_1 ( u_slow_2 A ) ( u_slow_1 Y ) + USE SIGNAL
      + ROUTED M3 ( 12897 19935 ) ( * 20331 )
      NEW M1 ( 12897 19935 ) VIA12
      NEW M2 ( 12897 19935 ) VIA23
      NEW M1 ( 12897 20331 ) VIA12
      NEW M2 ( 12897 20331 ) VIA23
      NEW M2 ( 12897 19935 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12897 20331 ) RECT ( -23 -9 0 9 )  ;
    - slow_10 ( u_slow_11 A ) ( u_slow_10 Y ) + USE SIGNAL
      + ROUTED M3 ( 12465 19125 ) ( * 19287 )
      NEW M2 ( 12177 19287 ) ( 12465 * )
      NEW M1 ( 12465 19125 ) VIA12
      NEW M2 ( 12465 19125 ) VIA23
      NEW M2 ( 12465 19287 ) VIA23
      NEW M1 ( 12177 19287 ) VIA12
      NEW M2 ( 12465 19125 ) RECT ( -23 -9 0 9 )  ;
    - slow_11 ( u_slow_12 A ) ( u_slow_11 Y ) + USE SIGNAL
      + ROUTED M2 ( 11745 19017 ) ( 12321 * )
      NEW M3 ( 12321 19017 ) ( * 19215 )
      NEW M1 ( 11745 19017 ) VIA12
      NEW M2 ( 12321 19017 ) VIA23
      NEW M1 ( 12321 19215 ) VIA12
      NEW M2 ( 12321 19215 ) VIA23
      NEW M2 ( 12321 19215 ) RECT ( -23 -9 0 9 )  ;
    - slow_12 ( u_slow_13 A ) ( u_slow_12 Y ) + USE SIGNAL
      + ROUTED M3 ( 11925 19125 ) ( * 19251 )
      NEW M1 ( 11925 19125 ) VIA12
      NEW M2 ( 11925 19125 ) VIA23
      NEW M1 ( 11925 19251 ) VIA12
      NEW M2 ( 11925 19251 ) VIA23
      NEW M2 ( 11925 19125 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 11925 19251 ) RECT ( -23 -9 0 9 )  ;
    - slow_13 ( u_slow_14 A ) ( u_slow_13 Y ) + USE SIGNAL
      + ROUTED M3 ( 12033 19089 ) ( * 19215 )
      NEW M1 ( 12033 19089 ) VIA12
      NEW M2 ( 12033 19089 ) VIA23
      NEW M1 ( 12033 19215 ) VIA12
      NEW M2 ( 12033 19215 ) VIA23
      NEW M2 ( 12033 19089 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12033 19215 ) RECT ( -23 -9 0 9 )  ;
    - slow_14 ( u_slow_15 A ) ( u_slow_14 Y ) + USE SIGNAL
      + ROUTED M3 ( 12033 18819 ) ( * 18945 )
      NEW M2 ( 12033 18945 ) ( 12141 * )
      NEW M1 ( 12033 18819 ) VIA12
      NEW M2 ( 12033 18819 ) VIA23
      NEW M2 ( 12033 18945 ) VIA23
      NEW M1 ( 12141 18945 ) VIA12
      NEW M2 ( 12033 18819 ) RECT ( -23 -9 0 9 )  ;
    - slow_15 ( u_slow_16 A ) ( u_slow_15 Y ) + USE SIGNAL
      + ROUTED M2 ( 12213 18675 ) ( 12465 * )
      NEW M3 ( 12465 18675 ) ( * 18747 )
      NEW M2 ( 12285 18747 ) ( 12465 * )
      NEW M1 ( 12213 18675 ) VIA12
      NEW M2 ( 12465 18675 ) VIA23
      NEW M2 ( 12465 18747 ) VIA23
      NEW M1 ( 12285 18747 ) VIA12 ;
    - slow_16 ( u_slow_17 A ) ( u_slow_16 Y ) + USE SIGNAL
      + ROUTED M3 ( 12285 18549 ) ( * 18711 )
      NEW M2 ( 12285 18711 ) ( 12501 * )
      NEW M1 ( 12285 18549 ) VIA12
      NEW M2 ( 12285 18549 ) VIA23
      NEW M2 ( 12285 18711 ) VIA23
      NEW M1 ( 12501 18711 ) VIA12
      NEW M2 ( 12285 18549 ) RECT ( -23 -9 0 9 )  ;
    - slow_17 ( u_slow_18 A ) ( u_slow_17 Y ) + USE SIGNAL
      + ROUTED M3 ( 12609 18207 ) ( * 18405 )
      NEW M2 ( 12501 18405 ) ( 12609 * )
      NEW M1 ( 12609 18207 ) VIA12
      NEW M2 ( 12609 18207 ) VIA23
      NEW M2 ( 12609 18405 ) VIA23
      NEW M1 ( 12501 18405 ) VIA12
      NEW M2 ( 12609 18207 ) RECT ( -23 -9 0 9 )  ;
    - slow_18 ( u_slow_19 A ) ( u_slow_18 Y ) + USE SIGNAL
      + ROUTED M2 ( 12357 18279 ) ( 12825 * )
      NEW M1 ( 12357 18279 ) VIA12
      NEW M1 ( 12825 18279 ) VIA12 ;
    - slow_19 ( u_slow_20 A ) ( u_slow_19 Y ) + USE SIGNAL
      + ROUTED M2 ( 12537 18009 ) ( 12897 * )
      NEW M3 ( 12537 18009 ) ( * 18135 )
      NEW M1 ( 12897 18009 ) VIA12
      NEW M2 ( 12537 18009 ) VIA23
      NEW M1 ( 12537 18135 ) VIA12
      NEW M2 ( 12537 18135 ) VIA23
      NEW M2 ( 12537 18135 ) RECT ( -23 -9 0 9 )  ;
    - slow_2 ( u_slow_3 A ) ( u_slow_2 Y ) + USE SIGNAL
      + ROUTED M2 ( 12789 20169 ) ( 13005 * )
      NEW M3 ( 13005 20169 ) ( * 20295 )
      NEW M1 ( 12789 20169 ) VIA12
      NEW M2 ( 13005 20169 ) VIA23
      NEW M1 ( 13005 20295 ) VIA12
      NEW M2 ( 13005 20295 ) VIA23
      NEW M2 ( 13005 20295 ) RECT ( -23 -9 0 9 )  ;
    - slow_20 ( u_slow_21 A ) ( u_slow_20 Y ) + USE SIGNAL
      + ROUTED M3 ( 13005 18045 ) ( * 18171 )
      NEW M2 ( 12933 18171 ) ( 13005 * )
      NEW M1 ( 13005 18045 ) VIA12
      NEW M2 ( 13005 18045 ) VIA23
      NEW M2 ( 13005 18171 ) VIA23
      NEW M1 ( 12933 18171 ) VIA12
      NEW M2 ( 13005 18045 ) RECT ( -23 -9 0 9 )  ;
    - slow_21 ( u_slow_22 A ) ( u_slow_21 Y ) + USE SIGNAL
      + ROUTED M3 ( 13149 18009 ) ( * 18135 )
      NEW M1 ( 13149 18009 ) VIA12
      NEW M2 ( 13149 18009 ) VIA23
      NEW M1 ( 13149 18135 ) VIA12
      NEW M2 ( 13149 18135 ) VIA23
      NEW M2 ( 13149 18009 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 13149 18135 ) RECT ( -23 -9 0 9 )  ;
    - slow_22 ( u_slow_23 A ) ( u_slow_22 Y ) + USE SIGNAL
      + ROUTED M3 ( 13293 18045 ) ( * 18171 )
      NEW M2 ( 13221 18171 ) ( 13293 * )
      NEW M1 ( 13293 18045 ) VIA12
      NEW M2 ( 13293 18045 ) VIA23
      NEW M2 ( 13293 18171 ) VIA23
      NEW M1 ( 13221 18171 ) VIA12
      NEW M2 ( 13293 18045 ) RECT ( -23 -9 0 9 )  ;
    - slow_23 ( u_slow_24 A ) ( u_slow_23 Y ) + USE SIGNAL
      + ROUTED M3 ( 13437 18009 ) ( * 18135 )
      NEW M2 ( 13401 18135 ) ( 13437 * )
      NEW M1 ( 13437 18009 ) VIA12
      NEW M2 ( 13437 18009 ) VIA23
      NEW M2 ( 13437 18135 ) VIA23
      NEW M1 ( 13401 18135 ) VIA12
      NEW M2 ( 13437 18009 ) RECT ( -23 -9 0 9 )  ;
    - slow_24 ( u_slow_25 A ) ( u_slow_24 Y ) + USE SIGNAL
      + ROUTED M3 ( 13257 17739 ) ( * 17865 )
      NEW M2 ( 13257 17865 ) ( 13545 * )
      NEW M1 ( 13257 17739 ) VIA12
      NEW M2 ( 13257 17739 ) VIA23
      NEW M2 ( 13257 17865 ) VIA23
      NEW M1 ( 13545 17865 ) VIA12
      NEW M2 ( 13257 17739 ) RECT ( -23 -9 0 9 )  ;
    - slow_25 ( u_slow_26 A ) ( u_slow_25 Y ) + USE SIGNAL
      + ROUTED M2 ( 13473 17739 ) ( 13545 * )
      NEW M1 ( 13545 17739 ) VIA12
      NEW M1 ( 13473 17739 ) VIA12 ;
    - slow_26 ( u_slow_27 A ) ( u_slow_26 Y ) + USE SIGNAL
      + ROUTED M2 ( 13545 17469 ) ( 13689 * )
      NEW M3 ( 13689 17469 ) ( * 17595 )
      NEW M1 ( 13545 17469 ) VIA12
      NEW M2 ( 13689 17469 ) VIA23
      NEW M1 ( 13689 17595 ) VIA12
      NEW M2 ( 13689 17595 ) VIA23
      NEW M2 ( 13689 17595 ) RECT ( -23 -9 0 9 )  ;
    - slow_27 ( u_slow_28 A ) ( u_slow_27 Y ) + USE SIGNAL
      + ROUTED M3 ( 13545 17199 ) ( * 17325 )
      NEW M2 ( 13545 17325 ) ( 13653 * )
      NEW M1 ( 13545 17199 ) VIA12
      NEW M2 ( 13545 17199 ) VIA23
      NEW M2 ( 13545 17325 ) VIA23
      NEW M1 ( 13653 17325 ) VIA12
      NEW M2 ( 13545 17199 ) RECT ( -23 -9 0 9 )  ;
    - slow_28 ( u_slow_29 A ) ( u_slow_28 Y ) + USE SIGNAL
      + ROUTED M2 ( 13581 16929 ) ( 13689 * )
      NEW M3 ( 13689 16929 ) ( * 17055 )
      NEW M1 ( 13581 16929 ) VIA12
      NEW M2 ( 13689 16929 ) VIA23
      NEW M1 ( 13689 17055 ) VIA12
      NEW M2 ( 13689 17055 ) VIA23
      NEW M2 ( 13689 17055 ) RECT ( -23 -9 0 9 )  ;
    - slow_29 ( u_slow_30 A ) ( u_slow_29 Y ) + USE SIGNAL
      + ROUTED M2 ( 13329 16821 ) ( 13797 * )
      NEW M1 ( 13329 16821 ) VIA12
      NEW M1 ( 13797 16821 ) VIA12 ;
    - slow_3 ( u_slow_4 A ) ( u_slow_3 Y ) + USE SIGNAL
      + ROUTED M3 ( 13041 20025 ) ( * 20097 )
      NEW M2 ( 12969 20025 ) ( 13041 * )
      NEW M1 ( 13041 20097 ) VIA12
      NEW M2 ( 13041 20097 ) VIA23
      NEW M2 ( 13041 20025 ) VIA23
      NEW M1 ( 12969 20025 ) VIA12
      NEW M2 ( 13041 20097 ) RECT ( -23 -9 0 9 )  ;
    - slow_30 ( u_slow_31 A ) ( u_slow_30 Y ) + USE SIGNAL
      + ROUTED M3 ( 13041 16893 ) ( * 16965 )
      NEW M2 ( 13041 16965 ) ( 13437 * )
      NEW M1 ( 13041 16893 ) VIA12
      NEW M2 ( 13041 16893 ) VIA23
      NEW M2 ( 13041 16965 ) VIA23
      NEW M1 ( 13437 16965 ) VIA12
      NEW M2 ( 13041 16893 ) RECT ( -23 -9 0 9 )  ;
    - slow_31 ( u_slow_32 A ) ( u_slow_31 Y ) + USE SIGNAL
      + ROUTED M2 ( 12897 16659 ) ( 13185 * )
      NEW M3 ( 13185 16659 ) ( * 16785 )
      NEW M1 ( 12897 16659 ) VIA12
      NEW M2 ( 13185 16659 ) VIA23
      NEW M1 ( 13185 16785 ) VIA12
      NEW M2 ( 13185 16785 ) VIA23
      NEW M2 ( 13185 16785 ) RECT ( -23 -9 0 9 )  ;
    - slow_32 ( u_slow_33 A ) ( u_slow_32 Y ) + USE SIGNAL
      + ROUTED M3 ( 13005 16695 ) ( * 16821 )
      NEW M2 ( 12681 16821 ) ( 13005 * )
      NEW M1 ( 13005 16695 ) VIA12
      NEW M2 ( 13005 16695 ) VIA23
      NEW M2 ( 13005 16821 ) VIA23
      NEW M1 ( 12681 16821 ) VIA12
      NEW M2 ( 13005 16695 ) RECT ( -23 -9 0 9 )  ;
    - slow_33 ( u_slow_34 A ) ( u_slow_33 Y ) + USE SIGNAL
      + ROUTED M3 ( 12393 16893 ) ( * 16965 )
      NEW M2 ( 12393 16965 ) ( 12789 * )
      NEW M1 ( 12393 16893 ) VIA12
      NEW M2 ( 12393 16893 ) VIA23
      NEW M2 ( 12393 16965 ) VIA23
      NEW M1 ( 12789 16965 ) VIA12
      NEW M2 ( 12393 16893 ) RECT ( -23 -9 0 9 )  ;
    - slow_34 ( u_slow_35 A ) ( u_slow_34 Y ) + USE SIGNAL
      + ROUTED M2 ( 12393 16659 ) ( 12537 * )
      NEW M3 ( 12537 16659 ) ( * 16785 )
      NEW M1 ( 12393 16659 ) VIA12
      NEW M2 ( 12537 16659 ) VIA23
      NEW M1 ( 12537 16785 ) VIA12
      NEW M2 ( 12537 16785 ) VIA23
      NEW M2 ( 12537 16785 ) RECT ( -23 -9 0 9 )  ;
    - slow_35 ( u_slow_36 A ) ( u_slow_35 Y ) + USE SIGNAL
      + ROUTED M3 ( 12609 16695 ) ( * 17127 )
      NEW M2 ( 12285 17127 ) ( 12609 * )
      NEW M1 ( 12609 16695 ) VIA12
      NEW M2 ( 12609 16695 ) VIA23
      NEW M2 ( 12609 17127 ) VIA23
      NEW M1 ( 12285 17127 ) VIA12
      NEW M2 ( 12609 16695 ) RECT ( 0 -9 23 9 )  ;
    - slow_36 ( u_slow_37 A ) ( u_slow_36 Y ) + USE SIGNAL
      + ROUTED M2 ( 12015 17163 ) ( 12501 * )
      NEW M1 ( 12015 17163 ) VIA12
      NEW M1 ( 12501 17163 ) VIA12 ;
    - slow_37 ( u_slow_38 A ) ( u_slow_37 Y ) + USE SIGNAL
      + ROUTED M3 ( 12177 17235 ) ( * 17361 )
      NEW M1 ( 12177 17235 ) VIA12
      NEW M2 ( 12177 17235 ) VIA23
      NEW M1 ( 12177 17361 ) VIA12
      NEW M2 ( 12177 17361 ) VIA23
      NEW M2 ( 12177 17235 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12177 17361 ) RECT ( -23 -9 0 9 )  ;
    - slow_38 ( u_slow_39 A ) ( u_slow_38 Y ) + USE SIGNAL
      + ROUTED M2 ( 12069 17505 ) ( 12321 * )
      NEW M3 ( 12069 17505 ) ( * 17631 )
      NEW M1 ( 12321 17505 ) VIA12
      NEW M2 ( 12069 17505 ) VIA23
      NEW M1 ( 12069 17631 ) VIA12
      NEW M2 ( 12069 17631 ) VIA23
      NEW M2 ( 12069 17631 ) RECT ( -23 -9 0 9 )  ;
    - slow_39 ( u_slow_40 A ) ( u_slow_39 Y ) + USE SIGNAL
      + ROUTED M2 ( 11817 17739 ) ( 12285 * )
      NEW M1 ( 11817 17739 ) VIA12
      NEW M1 ( 12285 17739 ) VIA12 ;
    - slow_4 ( u_slow_5 A ) ( u_slow_4 Y ) + USE SIGNAL
      + ROUTED M2 ( 13041 19899 ) ( 13185 * )
      NEW M3 ( 13185 19899 ) ( * 20025 )
      NEW M1 ( 13041 19899 ) VIA12
      NEW M2 ( 13185 19899 ) VIA23
      NEW M1 ( 13185 20025 ) VIA12
      NEW M2 ( 13185 20025 ) VIA23
      NEW M2 ( 13185 20025 ) RECT ( -23 -9 0 9 )  ;
    - slow_40 ( u_slow_41 A ) ( u_slow_40 Y ) + USE SIGNAL
      + ROUTED M3 ( 11529 17703 ) ( * 17775 )
      NEW M2 ( 11529 17775 ) ( 11925 * )
      NEW M1 ( 11529 17703 ) VIA12
      NEW M2 ( 11529 17703 ) VIA23
      NEW M2 ( 11529 17775 ) VIA23
      NEW M1 ( 11925 17775 ) VIA12
      NEW M2 ( 11529 17703 ) RECT ( -23 -9 0 9 )  ;
    - slow_41 ( u_slow_42 A ) ( u_slow_41 Y ) + USE SIGNAL
      + ROUTED M3 ( 11745 17739 ) ( * 17901 )
      NEW M2 ( 11529 17901 ) ( 11745 * )
      NEW M1 ( 11745 17739 ) VIA12
      NEW M2 ( 11745 17739 ) VIA23
      NEW M2 ( 11745 17901 ) VIA23
      NEW M1 ( 11529 17901 ) VIA12
      NEW M2 ( 11745 17739 ) RECT ( -23 -9 0 9 )  ;
    - slow_42 ( u_slow_43 A ) ( u_slow_42 Y ) + USE SIGNAL
      + ROUTED M2 ( 11277 18009 ) ( 11745 * )
      NEW M1 ( 11277 18009 ) VIA12
      NEW M1 ( 11745 18009 ) VIA12 ;
    - slow_43 ( u_slow_44 A ) ( u_slow_43 Y ) + USE SIGNAL
      + ROUTED M2 ( 11277 17739 ) ( 11385 * )
      NEW M3 ( 11385 17739 ) ( * 17865 )
      NEW M1 ( 11277 17739 ) VIA12
      NEW M2 ( 11385 17739 ) VIA23
      NEW M1 ( 11385 17865 ) VIA12
      NEW M2 ( 11385 17865 ) VIA23
      NEW M2 ( 11385 17865 ) RECT ( -23 -9 0 9 )  ;
    - slow_44 ( u_slow_45 A ) ( u_slow_44 Y ) + USE SIGNAL
      + ROUTED M2 ( 11277 17775 ) ( 11385 * )
      NEW M3 ( 11277 17775 ) ( * 18171 )
      NEW M2 ( 11169 18171 ) ( 11277 * )
      NEW M1 ( 11385 17775 ) VIA12
      NEW M2 ( 11277 17775 ) VIA23
      NEW M2 ( 11277 18171 ) VIA23
      NEW M1 ( 11169 18171 ) VIA12 ;
    - slow_45 ( u_slow_46 A ) ( u_slow_45 Y ) + USE SIGNAL
      + ROUTED M3 ( 10881 18135 ) ( * 18207 )
      NEW M2 ( 10881 18135 ) ( 11277 * )
      NEW M1 ( 10881 18207 ) VIA12
      NEW M2 ( 10881 18207 ) VIA23
      NEW M2 ( 10881 18135 ) VIA23
      NEW M1 ( 11277 18135 ) VIA12
      NEW M2 ( 10881 18207 ) RECT ( -23 -9 0 9 )  ;
    - slow_46 ( u_slow_47 A ) ( u_slow_46 Y ) + USE SIGNAL
      + ROUTED M3 ( 11097 18315 ) ( * 18441 )
      NEW M1 ( 11097 18315 ) VIA12
      NEW M2 ( 11097 18315 ) VIA23
      NEW M1 ( 11097 18441 ) VIA12
      NEW M2 ( 11097 18441 ) VIA23
      NEW M2 ( 11097 18315 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 11097 18441 ) RECT ( -23 -9 0 9 )  ;
    - slow_47 ( u_slow_48 A ) ( u_slow_47 Y ) + USE SIGNAL
      + ROUTED M3 ( 11241 18585 ) ( * 18711 )
      NEW M2 ( 11061 18711 ) ( 11241 * )
      NEW M1 ( 11241 18585 ) VIA12
      NEW M2 ( 11241 18585 ) VIA23
      NEW M2 ( 11241 18711 ) VIA23
      NEW M1 ( 11061 18711 ) VIA12
      NEW M2 ( 11241 18585 ) RECT ( -23 -9 0 9 )  ;
    - slow_48 ( u_slow_49 A ) ( u_slow_48 Y ) + USE SIGNAL
      + ROUTED M2 ( 10989 18855 ) ( 11169 * )
      NEW M3 ( 10989 18855 ) ( * 18981 )
      NEW M1 ( 11169 18855 ) VIA12
      NEW M2 ( 10989 18855 ) VIA23
      NEW M1 ( 10989 18981 ) VIA12
      NEW M2 ( 10989 18981 ) VIA23
      NEW M2 ( 10989 18981 ) RECT ( -23 -9 0 9 )  ;
    - slow_49 ( u_slow_50 A ) ( u_slow_49 Y ) + USE SIGNAL
      + ROUTED M3 ( 10917 18981 ) ( * 19125 )
      NEW M2 ( 10917 19125 ) ( 11133 * )
      NEW M2 ( 10737 18981 ) ( 10917 * )
      NEW M1 ( 10737 18981 ) VIA12
      NEW M2 ( 10917 18981 ) VIA23
      NEW M2 ( 10917 19125 ) VIA23
      NEW M1 ( 11133 19125 ) VIA12 ;
    - slow_5 ( u_slow_6 A ) ( u_slow_5 Y ) + USE SIGNAL
      + ROUTED M3 ( 13041 19629 ) ( * 19755 )
      NEW M2 ( 13041 19755 ) ( 13185 * )
      NEW M1 ( 13041 19629 ) VIA12
      NEW M2 ( 13041 19629 ) VIA23
      NEW M2 ( 13041 19755 ) VIA23
      NEW M1 ( 13185 19755 ) VIA12
      NEW M2 ( 13041 19629 ) RECT ( -23 -9 0 9 )  ;
    - slow_50 ( u_slow_51 A ) ( u_slow_50 Y ) + USE SIGNAL
      + ROUTED M3 ( 10845 19125 ) ( * 19251 )
      NEW M1 ( 10845 19125 ) VIA12
      NEW M2 ( 10845 19125 ) VIA23
      NEW M1 ( 10845 19251 ) VIA12
      NEW M2 ( 10845 19251 ) VIA23
      NEW M2 ( 10845 19125 ) RECT ( 0 -9 23 9 ) 
      NEW M2 ( 10845 19251 ) RECT ( 0 -9 23 9 )  ;
    - slow_51 ( u_slow_52 A ) ( u_slow_51 Y ) + USE SIGNAL
      + ROUTED M3 ( 10953 19053 ) ( * 19215 )
      NEW M2 ( 10449 19053 ) ( 10953 * )
      NEW M1 ( 10449 19053 ) VIA12
      NEW M2 ( 10953 19053 ) VIA23
      NEW M1 ( 10953 19215 ) VIA12
      NEW M2 ( 10953 19215 ) VIA23
      NEW M2 ( 10953 19215 ) RECT ( -23 -9 0 9 )  ;
    - slow_52 ( u_slow_53 A ) ( u_slow_52 Y ) + USE SIGNAL
      + ROUTED M2 ( 10449 18819 ) ( 10593 * )
      NEW M3 ( 10593 18819 ) ( * 18945 )
      NEW M1 ( 10449 18819 ) VIA12
      NEW M2 ( 10593 18819 ) VIA23
      NEW M1 ( 10593 18945 ) VIA12
      NEW M2 ( 10593 18945 ) VIA23
      NEW M2 ( 10593 18945 ) RECT ( -23 -9 0 9 )  ;
    - slow_53 ( u_slow_54 A ) ( u_slow_53 Y ) + USE SIGNAL
      + ROUTED M2 ( 10521 18855 ) ( 10593 * )
      NEW M3 ( 10521 18855 ) ( * 18981 )
      NEW M2 ( 10197 18981 ) ( 10521 * )
      NEW M1 ( 10593 18855 ) VIA12
      NEW M2 ( 10521 18855 ) VIA23
      NEW M2 ( 10521 18981 ) VIA23
      NEW M1 ( 10197 18981 ) VIA12 ;
    - slow_54 ( u_slow_55 A ) ( u_slow_54 Y ) + USE SIGNAL
      + ROUTED M3 ( 10305 19125 ) ( * 19251 )
      NEW M2 ( 10017 19251 ) ( 10305 * )
      NEW M1 ( 10305 19125 ) VIA12
      NEW M2 ( 10305 19125 ) VIA23
      NEW M2 ( 10305 19251 ) VIA23
      NEW M1 ( 10017 19251 ) VIA12
      NEW M2 ( 10305 19125 ) RECT ( -23 -9 0 9 )  ;
    - slow_55 ( u_slow_56 A ) ( u_slow_55 Y ) + USE SIGNAL
      + ROUTED M2 ( 9765 19359 ) ( 10233 * )
      NEW M1 ( 9765 19359 ) VIA12
      NEW M1 ( 10233 19359 ) VIA12 ;
    - slow_56 ( u_slow_57 A ) ( u_slow_56 Y ) + USE SIGNAL
      + ROUTED M2 ( 9801 19089 ) ( 9873 * )
      NEW M3 ( 9873 19089 ) ( * 19215 )
      NEW M1 ( 9801 19089 ) VIA12
      NEW M2 ( 9873 19089 ) VIA23
      NEW M1 ( 9873 19215 ) VIA12
      NEW M2 ( 9873 19215 ) VIA23
      NEW M2 ( 9873 19215 ) RECT ( -23 -9 0 9 )  ;
    - slow_57 ( u_slow_58 A ) ( u_slow_57 Y ) + USE SIGNAL
      + ROUTED M3 ( 9945 19125 ) ( * 19521 )
      NEW M2 ( 9765 19521 ) ( 9945 * )
      NEW M1 ( 9945 19125 ) VIA12
      NEW M2 ( 9945 19125 ) VIA23
      NEW M2 ( 9945 19521 ) VIA23
      NEW M1 ( 9765 19521 ) VIA12
      NEW M2 ( 9945 19125 ) RECT ( 0 -9 23 9 )  ;
    - slow_58 ( u_slow_59 A ) ( u_slow_58 Y ) + USE SIGNAL
      + ROUTED M3 ( 9477 19593 ) ( * 19665 )
      NEW M2 ( 9477 19665 ) ( 9873 * )
      NEW M1 ( 9477 19593 ) VIA12
      NEW M2 ( 9477 19593 ) VIA23
      NEW M2 ( 9477 19665 ) VIA23
      NEW M1 ( 9873 19665 ) VIA12
      NEW M2 ( 9477 19593 ) RECT ( -23 -9 0 9 )  ;
    - slow_59 ( u_slow_60 A ) ( u_slow_59 Y ) + USE SIGNAL
      + ROUTED M3 ( 9693 19629 ) ( * 20061 )
      NEW M2 ( 9693 20061 ) ( 9801 * )
      NEW M1 ( 9693 19629 ) VIA12
      NEW M2 ( 9693 19629 ) VIA23
      NEW M2 ( 9693 20061 ) VIA23
      NEW M1 ( 9801 20061 ) VIA12
      NEW M2 ( 9693 19629 ) RECT ( -23 -9 0 9 )  ;
    - slow_6 ( u_slow_7 A ) ( u_slow_6 Y ) + USE SIGNAL
      + ROUTED M2 ( 13149 19359 ) ( 13185 * )
      NEW M3 ( 13185 19359 ) ( * 19485 )
      NEW M1 ( 13149 19359 ) VIA12
      NEW M2 ( 13185 19359 ) VIA23
      NEW M1 ( 13185 19485 ) VIA12
      NEW M2 ( 13185 19485 ) VIA23
      NEW M2 ( 13185 19485 ) RECT ( -23 -9 0 9 )  ;
    - slow_60 ( u_slow_60 Y ) ( u_accum.loop_sum\[1\] D ) + USE SIGNAL
      + ROUTED M2 ( 9909 19935 ) ( 9945 * )
      NEW M3 ( 9945 19935 ) ( * 20025 )
      NEW M1 ( 9909 19935 ) VIA12
      NEW M2 ( 9945 19935 ) VIA23
      NEW M1 ( 9945 20025 ) VIA12
      NEW M2 ( 9945 20025 ) VIA23
      NEW M2 ( 9945 20025 ) RECT ( -23 -9 0 9 )  ;
    - slow_7 ( u_slow_8 A ) ( u_slow_7 Y ) + USE SIGNAL
      + ROUTED M2 ( 12879 19287 ) ( 13365 * )
      NEW M1 ( 12879 19287 ) VIA12
      NEW M1 ( 13365 19287 ) VIA12 ;
    - slow_8 ( u_slow_9 A ) ( u_slow_8 Y ) + USE SIGNAL
      + ROUTED M2 ( 12609 19323 ) ( 13005 * )
      NEW M3 ( 13005 19215 ) ( * 19323 )
      NEW M1 ( 12609 19323 ) VIA12
      NEW M2 ( 13005 19323 ) VIA23
      NEW M1 ( 13005 19215 ) VIA12
      NEW M2 ( 13005 19215 ) VIA23
      NEW M2 ( 13005 19215 ) RECT ( -23 -9 0 9 )  ;
    - slow_9 ( u_slow_9 Y ) ( u_slow_10 A ) + USE SIGNAL
      + ROUTED M2 ( 12357 19089 ) ( 12753 * )
      NEW M3 ( 12753 19089 ) ( * 19215 )
      NEW M1 ( 12357 19089 ) VIA12
      NEW M2 ( 12753 19089 ) VIA23
      NEW M1 ( 12753 19215 ) VIA12
      NEW M2 ( 12753 19215 ) VIA23
      NEW M2 ( 12753 19215 ) RECT ( -23 -9 0 9 )  ;
END NETS
END DESIGN
