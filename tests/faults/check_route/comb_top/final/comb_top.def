# Input of scripts/check_route.py: every net routed.
VERSION 5.8 ;
DESIGN comb_top ;
NETS 1 ;
- net_routed ( u_a Y ) ( u_b A )
  + ROUTED M2 ( 0 0 ) ( 100 * ) ;
END NETS
END DESIGN
