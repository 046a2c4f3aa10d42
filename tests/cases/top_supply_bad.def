VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ubc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 790 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 790 BY 1 STEP 480 0 ;
REGIONS 1 ;
  - VDD_SW_region ( 200000 100000 ) ( 390000 190000 ) ;
END REGIONS
COMPONENTS 8 ;
  - u_branch0 ubc_branch + FIXED ( 10000 100000 ) N ;
  - u_branch1 ubc_branch + FIXED ( 100000 100000 ) N ;
  - u_branch2 ubc_branch + FIXED ( 200000 100000 ) N ;
  - u_branch3 ubc_branch + FIXED ( 300000 100000 ) N ;
  - u_clamp2/gate0 sg13g2_and2_1 + PLACED ( 244320 11340 ) N ;
  - u_clamp3/gate0 sg13g2_and2_1 + PLACED ( 20160 15120 ) FS ;
  - stray_buffer sg13g2_buf_1 + PLACED ( 250080 150000 ) N ;
  - scan_buffer sg13g2_buf_1 + PLACED ( 30240 11340 ) N ;
END COMPONENTS
PINS 2 ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 30000 0 ) N ;
  - out + NET ret3 + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 60000 0 ) N ;
END PINS
SPECIALNETS 3 ;
  - VDD_AON ( u_branch0 VDD ) ( u_branch1 VDD ) ( u_branch2 VDD ) ( u_clamp2/gate0 VDD ) ( stray_buffer VDD ) ( scan_buffer VDD ) + USE POWER ;
  - VDD_SW ( u_branch3 VDD ) ( u_clamp3/gate0 VDD ) + USE POWER ;
  - VSS ( u_branch0 VSS ) ( u_branch1 VSS ) ( u_branch2 VSS ) ( u_branch3 VSS ) ( u_clamp2/gate0 VSS ) ( u_clamp3/gate0 VSS ) ( stray_buffer VSS ) ( scan_buffer VSS ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
  - ret2 ( u_branch2 ret_valid ) ( u_clamp2/gate0 A ) ;
  - ret3 ( u_branch3 ret_valid ) ( u_clamp3/gate0 A ) ( PIN out ) ;
  - scan_en ( PIN scan_en ) ( scan_buffer A ) ;
  - stray ( stray_buffer A ) ;
END NETS
END DESIGN
