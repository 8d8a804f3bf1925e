VERSION 5.8 ;
DESIGN burst_rx ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u1 sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 10000 0 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( 10000 * )
      NEW Metal1 ( 0 0 ) Via1_YY
      NEW Metal1 ( 10000 0 ) Via1_YY ;
END NETS
END DESIGN
