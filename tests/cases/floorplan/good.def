VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45360 56160 ) ;
ROW ROW_0 asap7sc7p5t 36504 1080 N DO 144 BY 182 STEP 54 270 ;
ROW ROW_1 asap7sc7p5t 1080 50220 N DO 800 BY 18 STEP 54 270 ;
COMPONENTS 11 ;
    - u_ram fakeram7_64x256 + FIXED ( 1080 1080 ) FN ;
    - chain0_stage0 SDFHx1_ASAP7_75t_R + PLACED ( 37800 2160 ) N ;
    - chain0_stage1 SDFHx1_ASAP7_75t_R + PLACED ( 39420 2700 ) N ;
    - chain0_stage2 SDFHx1_ASAP7_75t_R + PLACED ( 41040 3240 ) N ;
    - chain0_stage3 SDFHx1_ASAP7_75t_R + PLACED ( 42660 3780 ) N ;
    - chain1_stage0 SDFHx1_ASAP7_75t_R + PLACED ( 37800 26460 ) N ;
    - chain1_stage1 SDFHx1_ASAP7_75t_R + PLACED ( 39420 27000 ) N ;
    - chain1_stage2 SDFHx1_ASAP7_75t_R + PLACED ( 41040 27540 ) N ;
    - chain1_stage3 SDFHx1_ASAP7_75t_R + PLACED ( 42660 28080 ) N ;
    - out0 BUFx2_ASAP7_75t_R + PLACED ( 43200 4860 ) N ;
    - out1 BUFx2_ASAP7_75t_R + PLACED ( 43200 29160 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -21600 -144 ) ( 21600 144 )
        + FIXED ( 22680 5400 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -21600 -144 ) ( 21600 144 )
        + FIXED ( 22680 10800 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 56118 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31000 56118 ) N ;
    - scan_si[0] + NET scan_si[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32000 56118 ) N ;
    - scan_si[1] + NET scan_si[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33000 56118 ) N ;
    - scan_so[0] + NET scan_so[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34000 56118 ) N ;
    - scan_so[1] + NET scan_so[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35000 56118 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 5400 ) ( 44280 5400 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 10800 ) ( 44280 10800 ) ;
END SPECIALNETS
NETS 14 ;
    - clk ( PIN clk ) ( chain0_stage0 CLK ) ( chain0_stage1 CLK ) ( chain0_stage2 CLK ) ( chain0_stage3 CLK ) ( chain1_stage0 CLK ) ( chain1_stage1 CLK ) ( chain1_stage2 CLK ) ( chain1_stage3 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_stage0 SE ) ( chain0_stage1 SE ) ( chain0_stage2 SE ) ( chain0_stage3 SE ) ( chain1_stage0 SE ) ( chain1_stage1 SE ) ( chain1_stage2 SE ) ( chain1_stage3 SE ) + USE SIGNAL ;
    - scan_si[0] ( PIN scan_si[0] ) ( chain0_stage0 SI ) + USE SIGNAL ;
    - chain0_stage0_q ( chain0_stage0 QN ) ( chain0_stage0 D ) ( chain0_stage1 SI ) + USE SIGNAL ;
    - chain0_stage1_q ( chain0_stage1 QN ) ( chain0_stage1 D ) ( chain0_stage2 SI ) + USE SIGNAL ;
    - chain0_stage2_q ( chain0_stage2 QN ) ( chain0_stage2 D ) ( chain0_stage3 SI ) + USE SIGNAL ;
    - chain0_stage3_q ( chain0_stage3 QN ) ( chain0_stage3 D ) ( out0 A ) + USE SIGNAL ;
    - scan_so[0] ( PIN scan_so[0] ) ( out0 Y ) + USE SIGNAL ;
    - scan_si[1] ( PIN scan_si[1] ) ( chain1_stage0 SI ) + USE SIGNAL ;
    - chain1_stage0_q ( chain1_stage0 QN ) ( chain1_stage0 D ) ( chain1_stage1 SI ) + USE SIGNAL ;
    - chain1_stage1_q ( chain1_stage1 QN ) ( chain1_stage1 D ) ( chain1_stage2 SI ) + USE SIGNAL ;
    - chain1_stage2_q ( chain1_stage2 QN ) ( chain1_stage2 D ) ( chain1_stage3 SI ) + USE SIGNAL ;
    - chain1_stage3_q ( chain1_stage3 QN ) ( chain1_stage3 D ) ( out1 A ) + USE SIGNAL ;
    - scan_so[1] ( PIN scan_so[1] ) ( out1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
