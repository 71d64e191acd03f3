# spares_used_good.def with spare_c00_r1_inv_1 driving u_core.count_q[4] D while its input stays
# on the tie-low; the inverter is used although no input left its tie
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_used_loaded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42120 22140 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_26_1 asap7sc7p5t 1080 8100 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_26_2 asap7sc7p5t 24840 8100 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_27_1 asap7sc7p5t 1080 8370 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_27_2 asap7sc7p5t 24840 8370 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_28_1 asap7sc7p5t 1080 8640 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_28_2 asap7sc7p5t 24840 8640 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_29_1 asap7sc7p5t 1080 8910 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_29_2 asap7sc7p5t 24840 8910 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_30_1 asap7sc7p5t 1080 9180 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_30_2 asap7sc7p5t 24840 9180 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_31_1 asap7sc7p5t 1080 9450 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_31_2 asap7sc7p5t 24840 9450 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_32_1 asap7sc7p5t 1080 9720 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_32_2 asap7sc7p5t 24840 9720 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_33_1 asap7sc7p5t 1080 9990 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_33_2 asap7sc7p5t 24840 9990 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_34_1 asap7sc7p5t 1080 10260 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_34_2 asap7sc7p5t 24840 10260 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_35_1 asap7sc7p5t 1080 10530 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_35_2 asap7sc7p5t 24840 10530 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_36_1 asap7sc7p5t 1080 10800 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_36_2 asap7sc7p5t 24840 10800 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_37_1 asap7sc7p5t 1080 11070 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_37_2 asap7sc7p5t 24840 11070 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_38_1 asap7sc7p5t 1080 11340 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_38_2 asap7sc7p5t 24840 11340 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_39_1 asap7sc7p5t 1080 11610 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_39_2 asap7sc7p5t 24840 11610 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_40_1 asap7sc7p5t 1080 11880 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_40_2 asap7sc7p5t 24840 11880 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_41_1 asap7sc7p5t 1080 12150 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_41_2 asap7sc7p5t 24840 12150 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 N DO 740 BY 1 STEP 54 0 ;
COMPONENTS 41 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) N ;
    - TAP_36 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 10800 ) FS ;
    - TAP_72 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 20520 ) FS ;
    - TAP_73 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 20790 ) N ;
    - spare_c00_r0_tiehi TIEHIx1_ASAP7_75t_R + SOURCE USER + FIRM ( 10476 5940 ) FS ;
    - spare_c00_r0_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + FIRM ( 10638 5940 ) FS ;
    - spare_c00_r0_inv_0 INVx2_ASAP7_75t_L + SOURCE USER + FIRM ( 10800 5940 ) FS ;
    - spare_c00_r0_inv_1 INVx2_ASAP7_75t_L + SOURCE USER + FIRM ( 11016 5940 ) FS ;
    - spare_c00_r0_nand2_0 NAND2x1_ASAP7_75t_L + SOURCE USER + FIRM ( 11232 5940 ) FS ;
    - spare_c00_r0_dff_0 SDFHx1_ASAP7_75t_R + SOURCE USER + FIRM ( 10476 6210 ) N ;
    - spare_c00_cg ICGx1_ASAP7_75t_R + SOURCE USER + FIRM ( 11880 6210 ) N ;
    - spare_c00_r1_tiehi TIEHIx1_ASAP7_75t_R + SOURCE USER + FIRM ( 10476 15930 ) N ;
    - spare_c00_r1_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + FIRM ( 10638 15930 ) N ;
    - spare_c00_r1_inv_0 INVx2_ASAP7_75t_L + SOURCE USER + FIRM ( 10800 15930 ) N ;
    - spare_c00_r1_inv_1 INVx2_ASAP7_75t_L + SOURCE USER + FIRM ( 11016 15930 ) N ;
    - spare_c00_r1_nand2_0 NAND2x1_ASAP7_75t_L + SOURCE USER + FIRM ( 11232 15930 ) N ;
    - spare_c00_r1_dff_0 SDFHx1_ASAP7_75t_R + SOURCE USER + FIRM ( 10476 16200 ) FS ;
    - spare_c01_r0_tiehi TIEHIx1_ASAP7_75t_R + SOURCE USER + FIRM ( 30456 5940 ) FS ;
    - spare_c01_r0_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + FIRM ( 30618 5940 ) FS ;
    - u_core.u_block regfile_4x8 + FIXED ( 17820 8370 ) N ;
    - u_core.count_q\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1890 ) N ;
    - u_core.count_q\[4\] DFFHQNx1_ASAP7_75t_R
      + SOURCE NETLIST
      + PLACED ( 4320 2160 ) FS ;
    - u_core.add_12 FAx1_ASAP7_75t_R + PLACED ( 33480 17280 ) FS ;
    - u_core.sel_n INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6480 14850 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 21060 4320 ) FS ;
    - clkbuf_1_0__f_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10800 4860 ) FS ;
    - clkbuf_1_1__f_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30780 4860 ) FS ;
    - clkbuf_0_spare_c01_gclk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 32400 6210 ) N ;
    - rebuffer12 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 21060 5940 ) FS ;
    - spare_c01_r0_inv_0 INVx2_ASAP7_75t_L + SOURCE USER + FIRM ( 30780 5940 ) FS ;
    - spare_c01_r0_inv_1 INVx2_ASAP7_75t_L + SOURCE USER + FIRM ( 30996 5940 ) FS ;
    - spare_c01_r0_nand2_0 NAND2x1_ASAP7_75t_L + SOURCE USER + FIRM ( 31212 5940 ) FS ;
    - spare_c01_r0_dff_0 SDFHx1_ASAP7_75t_R + SOURCE USER + FIRM ( 30456 6210 ) N ;
    - spare_c01_cg ICGx1_ASAP7_75t_R
      + SOURCE USER
      + FIRM ( 31860 6210 ) N ;
    - spare_c01_r1_tiehi TIEHIx1_ASAP7_75t_R + SOURCE USER + FIRM ( 30456 15930 ) N ;
    - spare_c01_r1_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + FIRM ( 30618 15930 ) N ;
    - spare_c01_r1_inv_0 INVx2_ASAP7_75t_L + SOURCE USER + FIRM ( 30780 15930 ) N ;
    - spare_c01_r1_inv_1 INVx2_ASAP7_75t_L + SOURCE USER + FIRM ( 30996 15930 ) N ;
    - spare_c01_r1_nand2_0 NAND2x1_ASAP7_75t_L
      + SOURCE USER
      + FIRM ( 31212 15930 ) N ;
    - spare_c01_r1_dff_0 SDFHx1_ASAP7_75t_R + SOURCE USER + FIRM ( 30456 16200 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21096 22098 ) N ;
    - count_n + NET u_core.count_n + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6504 22098 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21312 22098 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -10000 ) ( 800 10000 )
        + FIXED ( 40000 11070 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 40000 1070 ) ( 40000 21070 ) ;
END SPECIALNETS
NETS 22 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M5 ( 21096 22098 ) ( * 12636 )
      NEW M4 ( 21096 12636 ) ( 21240 * )
      NEW M3 ( 21240 12636 ) ( * 4437 )
      NEW M4 ( 21096 12636 ) VIA45
      NEW M3 ( 21240 12636 ) VIA34
      NEW M2 ( 21240 4437 ) VIA23 ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0__f_clk A ) ( clkbuf_1_1__f_clk A ) + USE CLOCK
      + ROUTED M4 ( 10989 4644 ) ( 30969 * )
      NEW M3 ( 21303 4437 ) ( * 4644 )
      NEW M3 ( 21303 4644 ) VIA34
      NEW M3 ( 10989 4644 ) ( * 4995 )
      NEW M3 ( 30969 4644 ) ( * 4995 ) ;
    - clknet_1_0__leaf_clk ( clkbuf_1_0__f_clk Y ) ( u_core.count_q\[3\] CLK ) ( spare_c00_cg CLK ) + USE CLOCK ;
    - clknet_1_1__leaf_clk ( clkbuf_1_1__f_clk Y ) ( u_core.count_q\[4\] CLK )
      ( spare_c01_cg CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( rebuffer12 A ) ( spare_c00_cg SE ) + USE SIGNAL
      + ROUTED M5 ( 21312 22098 ) ( * 6084 )
      NEW M4 ( 12015 6084 ) ( 21312 * )
      NEW M4 ( 21312 6084 ) VIA45 ;
    - net12 ( rebuffer12 Y ) ( spare_c01_cg SE ) + USE SIGNAL ;
    - spare_c00_gclk ( spare_c00_cg GCLK ) ( spare_c00_r0_dff_0 CLK ) ( spare_c00_r1_dff_0 CLK ) + USE CLOCK
      + ROUTED M3 ( 12717 6336 ) ( * 16344 )
      NEW M2 ( 10611 16344 ) ( 12717 * )
      NEW M2 ( 10611 6336 ) ( 12717 * ) ;
    - spare_c01_gclk ( spare_c01_cg GCLK ) ( clkbuf_0_spare_c01_gclk A ) + USE CLOCK ;
    - clknet_0_spare_c01_gclk ( clkbuf_0_spare_c01_gclk Y ) ( spare_c01_r0_dff_0 CLK ) ( spare_c01_r1_dff_0 CLK )
      + USE CLOCK ;
    - u_core.count_n ( PIN count_n ) ( u_core.count_q\[3\] QN ) ( spare_c00_r0_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 4437 1944 ) ( 10917 * )
      NEW M3 ( 10917 1944 ) ( * 6012 ) ;
    - spare_eco_inverted ( spare_c00_r0_inv_0 Y ) ( spare_c00_r0_nand2_0 A ) + USE SIGNAL
      + ROUTED M2 ( 10971 6048 ) ( 11349 * ) ;
    - spare_eco_buffered ( spare_c00_r0_nand2_0 Y ) ( u_core.sel_n A ) + USE SIGNAL
      + ROUTED M3 ( 11457 6012 ) ( * 14922 )
      NEW M2 ( 6597 14922 ) ( 11457 * ) ;
    - u_core.count_q4_n ( u_core.count_q\[4\] QN ) ( spare_c01_r1_dff_0 D ) + USE SIGNAL
      + ROUTED M3 ( 5337 2268 ) ( * 16272 )
      NEW M2 ( 5337 16272 ) ( 30573 * ) ;
    - spare_c00_r0_high ( spare_c00_r0_tiehi H ) ( spare_c00_r0_nand2_0 B ) + USE SIGNAL ;
    - spare_c00_r0_low ( spare_c00_r0_tielo L ) ( spare_c00_r0_inv_1 A ) ( spare_c00_r0_dff_0 D )
      ( spare_c00_r0_dff_0 SI ) ( spare_c00_r0_dff_0 SE ) ( spare_c00_cg ENA ) + USE SIGNAL ;
    - spare_eco_load ( spare_c00_r1_inv_1 Y ) ( u_core.count_q\[4\] D ) + USE SIGNAL
      + ROUTED M3 ( 11133 16002 ) ( * 2268 )
      NEW M2 ( 4437 2268 ) ( 11133 * ) ;
    - spare_c00_r1_high ( spare_c00_r1_tiehi H ) ( spare_c00_r1_nand2_0 A ) ( spare_c00_r1_nand2_0 B ) + USE SIGNAL ;
    - spare_c00_r1_low ( spare_c00_r1_tielo L ) ( spare_c00_r1_inv_0 A ) ( spare_c00_r1_inv_1 A ) ( spare_c00_r1_dff_0 D )
      ( spare_c00_r1_dff_0 SI ) ( spare_c00_r1_dff_0 SE ) + USE SIGNAL ;
    - spare_c01_r0_high ( spare_c01_r0_tiehi H ) ( spare_c01_r0_nand2_0 A ) ( spare_c01_r0_nand2_0 B ) ( spare_c01_cg ENA )
      + USE SIGNAL ;
    - spare_c01_r0_low ( spare_c01_r0_tielo L ) ( spare_c01_r0_inv_0 A ) ( spare_c01_r0_inv_1 A ) ( spare_c01_r0_dff_0 D )
      ( spare_c01_r0_dff_0 SI ) ( spare_c01_r0_dff_0 SE ) + USE SIGNAL ;
    - spare_c01_r1_high ( spare_c01_r1_tiehi H ) ( spare_c01_r1_nand2_0 A ) ( spare_c01_r1_nand2_0 B ) + USE SIGNAL ;
    - spare_c01_r1_low ( spare_c01_r1_tielo L ) ( spare_c01_r1_inv_0 A ) ( spare_c01_r1_inv_1 A )
      ( spare_c01_r1_dff_0 SI ) ( spare_c01_r1_dff_0 SE ) + USE SIGNAL ;
END NETS
END DESIGN
