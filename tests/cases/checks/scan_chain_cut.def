# Chain scan_core_in[1] cut after its first flop, whose output drives
# est_data[0] and no SI. Chain 0 is intact: its first flop drives est_valid
# and, through a buffer, the next SI.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdaf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19980 19980 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
  - lock_in0 DLLx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
  - f0a SDFHx1_ASAP7_75t_L + PLACED ( 4860 1080 ) N ;
  - buf0 BUFx2_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
  - f0b SDFHx1_ASAP7_75t_L + PLACED ( 10260 1080 ) N ;
  - lock_out0 DLLx1_ASAP7_75t_L + PLACED ( 12960 1080 ) N ;
  - lock_in1 DLLx1_ASAP7_75t_L + PLACED ( 15660 1080 ) N ;
  - f1a SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
  - inv1 INVx1_ASAP7_75t_L + PLACED ( 4860 2160 ) N ;
  - f1b SDFHx1_ASAP7_75t_L + PLACED ( 7560 2160 ) N ;
  - lock_out1 DLLx1_ASAP7_75t_L + PLACED ( 10260 2160 ) N ;
  - lock_inr DLLx1_ASAP7_75t_L + PLACED ( 12960 2160 ) N ;
  - fr SDFHx1_ASAP7_75t_L + PLACED ( 15660 2160 ) N ;
  - lock_outr DLLx1_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
END COMPONENTS
PINS 10 ;
  - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2160 19938 ) N ;
  - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3672 19938 ) N ;
  - scan_core_in[0] + NET scan_core_in[0] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5184 19938 ) N ;
  - scan_core_in[1] + NET scan_core_in[1] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6696 19938 ) N ;
  - scan_ring_in + NET scan_ring_in + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8208 19938 ) N ;
  - scan_core_out[0] + NET scan_core_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9720 19938 ) N ;
  - scan_core_out[1] + NET scan_core_out[1] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11232 19938 ) N ;
  - scan_ring_out + NET scan_ring_out + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12744 19938 ) N ;
  - est_valid + NET est_valid + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 14256 19938 ) N ;
  - est_data[0] + NET est_data[0] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15768 19938 ) N ;
END PINS
NETS 18 ;
  - clk_core ( PIN clk_core ) ( lock_in0 CLK ) ( f0a CLK ) ( f0b CLK ) ( lock_out0 CLK ) ( lock_in1 CLK ) ( f1a CLK ) ( f1b CLK ) ( lock_out1 CLK ) ;
  - clk_ring ( PIN clk_ring ) ( lock_inr CLK ) ( fr CLK ) ( lock_outr CLK ) ;
  - scan_core_in[0] ( PIN scan_core_in[0] ) ( lock_in0 D ) ;
  - c0_head ( lock_in0 Q ) ( f0a SI ) ;
  - est_valid ( PIN est_valid ) ( f0a QN ) ( buf0 A ) ;
  - c0_next ( buf0 Y ) ( f0b SI ) ;
  - c0_tail ( f0b QN ) ( lock_out0 D ) ;
  - scan_core_out[0] ( PIN scan_core_out[0] ) ( lock_out0 Q ) ;
  - scan_core_in[1] ( PIN scan_core_in[1] ) ( lock_in1 D ) ;
  - c1_head ( lock_in1 Q ) ( f1a SI ) ;
  - c1_cut ( f1a QN ) ( inv1 A ) ;
  - est_data[0] ( PIN est_data[0] ) ( inv1 Y ) ;
  - c1_tail ( f1b QN ) ( lock_out1 D ) ;
  - scan_core_out[1] ( PIN scan_core_out[1] ) ( lock_out1 Q ) ;
  - scan_ring_in ( PIN scan_ring_in ) ( lock_inr D ) ;
  - r_head ( lock_inr Q ) ( fr SI ) ;
  - r_tail ( fr QN ) ( lock_outr D ) ;
  - scan_ring_out ( PIN scan_ring_out ) ( lock_outr Q ) ;
END NETS
END DESIGN
