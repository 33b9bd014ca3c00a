# abarb_top floorplan with known faults: a 20 um channel, a south partition in R0 whose pin edge faces away from the spine, a line pin on the north edge and a pin on M8
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abarb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 451440 440100 ) ;
COMPONENTS 8 ;
- g_part[0].u_part abarb_part + FIXED ( 10080 10230 ) FS ;
- g_part[1].u_part abarb_part + FIXED ( 120384 10230 ) FS ;
- g_part[2].u_part abarb_part + FIXED ( 230832 10230 ) N ;
- g_part[3].u_part abarb_part + FIXED ( 341136 10230 ) FS ;
- g_part[4].u_part abarb_part + FIXED ( 341136 250050 ) N ;
- g_part[5].u_part abarb_part + FIXED ( 220804 250050 ) N ;
- g_part[6].u_part abarb_part + FIXED ( 120384 250050 ) N ;
- g_part[7].u_part abarb_part + FIXED ( 10080 250050 ) N ;
END COMPONENTS
PINS 4 ;
- line_a_valid + NET line_a_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 100000 440100 ) N ;
- merge_valid + NET merge_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 451440 220000 ) N ;
- cap_out_data[0] + NET cap_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M8 ( -80 -40 ) ( 0 40 ) + PLACED ( 451440 300000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 225720 0 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED M6 288 + SHAPE STRIPE ( 0 2000 ) ( 451440 2000 )
    NEW M7 544 + SHAPE STRIPE ( 4000 0 ) ( 4000 440100 )
    NEW M8 1600 + SHAPE STRIPE ( 0 6000 ) ( 451440 6000 )
    NEW M9 1600 + SHAPE STRIPE ( 6000 0 ) ( 6000 440100 ) ;
- VSS + USE GROUND
  + ROUTED M6 288 + SHAPE STRIPE ( 0 7400 ) ( 451440 7400 )
    NEW M7 544 + SHAPE STRIPE ( 14800 0 ) ( 14800 440100 )
    NEW M8 1600 + SHAPE STRIPE ( 0 27600 ) ( 451440 27600 )
    NEW M9 1600 + SHAPE STRIPE ( 27600 0 ) ( 27600 440100 ) ;
END SPECIALNETS
NETS 4 ;
- line_a_valid ( PIN line_a_valid ) ;
- merge_valid ( PIN merge_valid ) ;
- cap_out_data[0] ( PIN cap_out_data[0] ) ;
- core_clk ( PIN core_clk ) ;
END NETS
END DESIGN
