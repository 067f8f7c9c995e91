VERSION 5.8 ;
DESIGN keepout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 300000 ) ;
COMPONENTS 4 ;
    - u_phy_left slink_phy + FIXED ( 12000 160000 ) N + HALO 8000 8000 8000 8000 ;
    - u_phy_right slink_phy + FIXED ( 12000 12000 ) N + HALO 8000 8000 8000 8000 ;
    - stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 60000 200000 ) N ;
    - port_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 90000 200000 ) N ;
END COMPONENTS
NETS 2 ;
    - phy_word ( u_phy_left rx_word[0] ) ( port_flop D ) + USE SIGNAL
      + ROUTED M4 ( 57000 200000 ) ( 90000 * ) ;
    - foreign ( stray_buffer Y ) ( port_flop CLK ) + USE SIGNAL
      + ROUTED M3 ( 30000 100000 ) ( * 250000 ) ;
END NETS
END DESIGN
