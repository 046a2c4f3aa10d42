# Case for scripts/check_top_floorplan.py, which must fail on it: a 3.33:1 die,
# a 45 um channel, branch 3 out of the row, a cell above the strip, pins off
# their edges and stretches, and the VDD_SW straps and region starting west of
# branch 2, which is itself on VDD_AON.
#   python3 scripts/check_top_floorplan.py --def tests/cases/top_floorplan_bad.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ubc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000000 1200000 ) ;
ROW ROW_1 CoreSite 10080 15120 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 2000 BY 1 STEP 480 0 ;
REGIONS 1 ;
    - VDD_SW_region ( 1900000 260000 ) ( 3990000 1190000 ) ;
END REGIONS
COMPONENTS 7 ;
    - u_branch0 ubc_branch + FIXED ( 10080 260000 ) N ;
    - u_branch1 ubc_branch + FIXED ( 983400 260000 ) N ;
    - u_branch2 ubc_branch + FIXED ( 1941960 260000 ) N ;
    - u_branch3 ubc_branch + FIXED ( 2900520 270000 ) N ;
    - u_grant_loader/u_grant0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1047360 11340 ) FS ;
    - u_grant_loader/u_grant1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1992480 11340 ) FS ;
    - stray sg13g2_inv_1 + PLACED ( 950000 700000 ) N ;
END COMPONENTS
PINS 9 ;
    - clk_dsp + NET clk_dsp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 300000 ) N ;
    - fft0_i[0] + NET fft0_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500000 1199640 ) N ;
    - fft0_valid + NET fft0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 150000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 400000 1199640 ) N ;
    - out_ready + NET out_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1925000 1199640 ) N ;
    - grant_valid + NET grant_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 600000 360 ) N ;
    - grant_ready + NET grant_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1900000 360 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3999640 100000 ) N ;
    - rst_dsp_n + NET rst_dsp_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 100000 360 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD_AON ( u_branch0 VDD ) ( u_branch1 VDD ) ( u_branch2 VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 600000 ) ( 1800000 600000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 0 100000 ) ( 4000000 100000 ) ;
    - VDD_SW ( u_branch3 VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 1900000 600000 ) ( 3990000 600000 ) ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
