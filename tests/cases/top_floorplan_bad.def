# abarb_top floorplan with known faults: a 20 um channel, a south partition in R0 whose pin edge faces away from the spine, a row over a partition, a line pin on the north edge and a pin on M8
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abarb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 341064 440100 ) ;
ROW ROW_0 asap7sc7p5t 1080 200070 N DO 6296 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 111024 100170 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 100170 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 50004 100170 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- g_part[0].u_part abarb_part + FIXED ( 10017 10230 ) FS ;
- g_part[1].u_part abarb_part + FIXED ( 120366 10230 ) FS ;
- g_part[2].u_part abarb_part + FIXED ( 230715 10230 ) N ;
- g_part[3].u_part abarb_part + FIXED ( 230715 250050 ) N ;
- g_part[4].u_part abarb_part + FIXED ( 130349 250050 ) N ;
- g_part[5].u_part abarb_part + FIXED ( 10017 250050 ) N ;
END COMPONENTS
PINS 4 ;
- line_a_valid + NET line_a_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 100000 440100 ) N ;
- merge_valid + NET merge_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 341064 220000 ) N ;
- cap_out_data[0] + NET cap_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M8 ( -80 -40 ) ( 0 40 ) + PLACED ( 341064 300000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 170532 0 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED M6 288 + SHAPE STRIPE ( 0 2000 ) ( 341064 2000 )
    NEW M7 544 + SHAPE STRIPE ( 4000 0 ) ( 4000 440100 )
    NEW M8 1600 + SHAPE STRIPE ( 0 6000 ) ( 341064 6000 )
    NEW M9 1600 + SHAPE STRIPE ( 6000 0 ) ( 6000 440100 ) ;
- VSS + USE GROUND
  + ROUTED M6 288 + SHAPE STRIPE ( 0 7400 ) ( 341064 7400 )
    NEW M7 544 + SHAPE STRIPE ( 14800 0 ) ( 14800 440100 )
    NEW M8 1600 + SHAPE STRIPE ( 0 27600 ) ( 341064 27600 )
    NEW M9 1600 + SHAPE STRIPE ( 27600 0 ) ( 27600 440100 ) ;
END SPECIALNETS
NETS 4 ;
- line_a_valid ( PIN line_a_valid ) ;
- merge_valid ( PIN merge_valid ) ;
- cap_out_data[0] ( PIN cap_out_data[0] ) ;
- core_clk ( PIN core_clk ) ;
END NETS
END DESIGN
