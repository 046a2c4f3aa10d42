# Case for scripts/check_floorplan.py, which must fail on it: the state SRAM is
# flipped so that its pins face north, and smp_valid sits on the east edge.
#   python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --record none
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ubc_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 986220 N DO 375 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_state.u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 205760 925640 ) FS ;
    - u_coef.u_sram0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 10080 656700 ) N ;
    - u_coef.u_sram1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 393760 387800 ) N ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 400320 10080 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 440160 10080 ) N ;
    - flop2 sg13g2_sdfrbpq_1 + PLACED ( 540000 10080 ) N ;
    - flop3 sg13g2_sdfrbpq_1 + PLACED ( 580320 10080 ) N ;
END COMPONENTS
PINS 13 ;
    - clk_dsp + NET clk_dsp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500160 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 470400 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 450240 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 452160 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 454080 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 456000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 457920 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 459840 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 461760 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 463680 360 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 999640 500220 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1600 0 ) ( 1600 1000000 )
        + FIXED ( 62400 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1600 0 ) ( 1600 1000000 )
        + FIXED ( 87600 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 3200 + SHAPE STRIPE ( 62400 0 ) ( 62400 1000000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 3200 + SHAPE STRIPE ( 87600 0 ) ( 87600 1000000 ) ;
END SPECIALNETS
NETS 12 ;
    - clk_dsp ( PIN clk_dsp ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( flop0 SCE ) ( flop1 SCE ) ( flop2 SCE ) ( flop3 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop1 SCD ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop2 SCD ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop3 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop0 Q ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop1 Q ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop2 Q ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( flop3 Q ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) + USE SIGNAL ;
END NETS
END DESIGN
