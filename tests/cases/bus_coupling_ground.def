VERSION 5.8 ;
DESIGN wdb_top ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
- net1 ( PIN wr_data[0] ) ( u_ingress_flop D ) + ROUTED M5 ( 1000 0 ) ( 1000 5000 ) ;
- net2 ( u_ingress_buffer Y ) ( u_slice0 wr_data[0] ) + ROUTED M4 ( 2000 0 ) ( 9000 0 ) ;
- net3 ( u_slice0 fwd_data[0] ) ( u_ingress_combine A ) + ROUTED M4 ( 2000 100 ) ( 9000 100 ) ;
END NETS
END DESIGN
