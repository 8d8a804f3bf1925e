VERSION 5.8 ;
DESIGN burst_rx ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u1 sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 10000 0 ) N ;
END COMPONENTS
END DESIGN
