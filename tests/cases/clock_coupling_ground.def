VERSION 5.8 ;
DESIGN wdb_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
- clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- clock_gate ICGx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
- flop SDFHx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
END COMPONENTS
NETS 2 ;
- clock_branch ( clock_buffer Y ) ( clock_gate CLK ) + USE CLOCK + ROUTED M5 ( 0 0 ) ( 2000 0 ) ;
- clock_leaf ( clock_gate GCLK ) ( flop CLK ) + USE CLOCK + ROUTED M4 ( 2000 0 ) ( 4000 0 ) ;
END NETS
END DESIGN
