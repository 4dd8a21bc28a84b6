# Bad input of scripts/check_route.py: one net with two pins and no wire, which must fail.
VERSION 5.8 ;
DESIGN comb_rp ;
NETS 2 ;
- net_routed ( u_a Y ) ( u_b A )
  + ROUTED M2 ( 0 0 ) ( 100 * ) ;
- net_open ( u_c Y ) ( u_d A ) ;
END NETS
END DESIGN
