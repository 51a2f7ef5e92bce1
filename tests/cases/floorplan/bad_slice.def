VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 864480 1553580 ) ;
ROW ROW_59_2 CoreSite 700800 230580 FS DO 331 BY 1 STEP 480 0 ;
ROW ROW_60_2 CoreSite 700800 234360 N DO 331 BY 1 STEP 480 0 ;
ROW ROW_100_2 CoreSite 700800 385560 N DO 331 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 4800 238140 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 4800 241920 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 4800 245700 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 4800 249480 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 4800 253260 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 4800 257040 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 4800 260820 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 4800 264600 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 4800 268380 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 4800 272160 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 4800 275940 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 4800 279720 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 4800 283500 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 4800 287280 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 4800 291060 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 4800 294840 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 4800 298620 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 4800 302400 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 4800 306180 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 4800 309960 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 4800 313740 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 4800 317520 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 4800 321300 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 4800 325080 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 4800 328860 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 4800 332640 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 4800 336420 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 4800 340200 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 4800 343980 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 4800 347760 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 4800 351540 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 4800 355320 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 4800 359100 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 4800 362880 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 4800 366660 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 4800 370440 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 4800 374220 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 4800 378000 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 4800 381780 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_101_2 CoreSite 700800 389340 FS DO 331 BY 1 STEP 480 0 ;
ROW ROW_102_2 CoreSite 700800 393120 N DO 331 BY 1 STEP 480 0 ;
ROW ROW_223_2 CoreSite 700800 850500 FS DO 331 BY 1 STEP 480 0 ;
ROW ROW_224_2 CoreSite 700800 854280 N DO 331 BY 1 STEP 480 0 ;
ROW ROW_264_2 CoreSite 700800 1005480 N DO 331 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 4800 858060 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 4800 861840 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 4800 865620 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 4800 869400 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 4800 873180 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 4800 876960 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 4800 880740 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 4800 884520 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 4800 888300 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 4800 892080 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 4800 895860 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 4800 899640 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 4800 903420 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 4800 907200 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 4800 910980 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 4800 914760 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 4800 918540 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 4800 922320 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 4800 926100 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 4800 929880 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 4800 933660 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 4800 937440 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 4800 941220 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 4800 945000 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 4800 948780 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 4800 952560 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 4800 956340 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 4800 960120 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 4800 963900 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 4800 967680 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 4800 971460 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 4800 975240 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 4800 979020 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 4800 982800 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 4800 986580 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 4800 990360 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 4800 994140 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 4800 997920 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 4800 1001700 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_265_2 CoreSite 700800 1009260 FS DO 331 BY 1 STEP 480 0 ;
ROW ROW_266_2 CoreSite 700800 1013040 N DO 331 BY 1 STEP 480 0 ;
ROW ROW_379_2 CoreSite 800160 1440180 FS DO 124 BY 1 STEP 480 0 ;
ROW ROW_380_2 CoreSite 800160 1443960 N DO 124 BY 1 STEP 480 0 ;
ROW ROW_381_2 CoreSite 800160 1447740 FS DO 124 BY 1 STEP 480 0 ;
ROW ROW_382 CoreSite 4800 1451520 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_383 CoreSite 4800 1455300 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_384 CoreSite 4800 1459080 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_385 CoreSite 4800 1462860 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_386 CoreSite 4800 1466640 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_387 CoreSite 4800 1470420 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_388 CoreSite 4800 1474200 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_389 CoreSite 4800 1477980 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_390 CoreSite 4800 1481760 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_391 CoreSite 4800 1485540 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_392 CoreSite 4800 1489320 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_393 CoreSite 4800 1493100 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_394 CoreSite 4800 1496880 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_395 CoreSite 4800 1500660 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_396 CoreSite 4800 1504440 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_397 CoreSite 4800 1508220 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_398 CoreSite 4800 1512000 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_399 CoreSite 4800 1515780 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_400 CoreSite 4800 1519560 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_401 CoreSite 4800 1523340 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_402 CoreSite 4800 1527120 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_403 CoreSite 4800 1530900 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_404 CoreSite 4800 1534680 N DO 1781 BY 1 STEP 480 0 ;
ROW ROW_405 CoreSite 4800 1538460 FS DO 1781 BY 1 STEP 480 0 ;
ROW ROW_406 CoreSite 4800 1542240 N DO 1781 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_delay.u_delay_mem.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 5220 1247400 ) FS ;
    - u_accumulate.u_bank_a_even.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4880 1016820 ) FS ;
    - u_accumulate.u_bank_a_odd.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4880 627480 ) FS ;
    - u_accumulate.u_bank_b_even.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4880 396900 ) N ;
    - u_accumulate.u_bank_b_odd.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4880 7560 ) FS ;
    - u_front.first_flop sg13g2_sdfrbpq_1 + PLACED ( 400320 1500660 ) N ;
    - u_front.u_sync.stage\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 420480 1500660 ) N ;
    - u_front.plain_flop sg13g2_dfrbpq_1 + PLACED ( 440640 1500660 ) N ;
    - u_front.late_inverter sg13g2_inv_1 + PLACED ( 300000 1442520 ) N ;
    - scan_out_buffer_0 sg13g2_buf_2 + PLACED ( 460800 1500660 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -1000 ) ( 200 1000 )
        + FIXED ( 432000 1552580 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -1000 ) ( 200 1000 )
        + FIXED ( 300000 1552580 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -1000 ) ( 200 1000 )
        + FIXED ( 310000 1552580 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -1000 ) ( 200 1000 )
        + FIXED ( 320000 1552580 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -1000 ) ( 200 1000 )
        + FIXED ( 330000 1000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -1000 ) ( 200 1000 )
        + FIXED ( 340000 1552580 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -776790 ) ( 2000 776790 )
        + FIXED ( 62800 776790 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -776790 ) ( 2000 776790 )
        + FIXED ( 32800 776790 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ( u_front.first_flop CLK ) ( u_front.u_sync.stage\[0\]$_DFF_PP0_ CLK ) ( u_front.plain_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_front.first_flop SCE ) ( u_front.u_sync.stage\[0\]$_DFF_PP0_ SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_front.first_flop SCD ) + USE SIGNAL ;
    - first_q ( u_front.first_flop Q ) ( u_front.u_sync.stage\[0\]$_DFF_PP0_ SCD ) ( u_front.late_inverter A ) + USE SIGNAL ;
    - second_q ( u_front.u_sync.stage\[0\]$_DFF_PP0_ Q ) ( scan_out_buffer_0 A ) ( u_front.plain_flop D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 X ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_front.late_inverter Y ) + USE SIGNAL ;
END NETS
END DESIGN
