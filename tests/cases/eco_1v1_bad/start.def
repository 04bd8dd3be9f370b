VERSION 5.8 ;
DESIGN ra_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_a sg13g2_inv_1 + PLACED ( 1000 3780 ) N ;
    - u_b sg13g2_nand2_1 + PLACED ( 4000 3780 ) N ;
    - u_c sg13g2_buf_2 + PLACED ( 8000 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 12000 3780 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1500 4000 ) ( 4200 * )
      NEW Metal1 ( 1500 4000 ) Via1_YY ;
    - n2 ( u_b Y ) ( u_c A ) + USE SIGNAL
      + ROUTED Metal2 ( 4500 4000 ) ( 8200 * ) ;
END NETS
END DESIGN
