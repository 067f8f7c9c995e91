# Placed 2:1 layout with one fault of each kind that the floorplan check looks
# for in a derivative's outline and macro rows: a die too high and off its
# aspect, a bank in the wrong row, two banks out of slot order, a north row
# short of the core's edge and the PHYs swapped
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utena_spm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560000 300000 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 N DO 10000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 294600 FS DO 10000 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_phy_left slink_phy + FIXED ( 12320 19440 ) N ;
    - u_phy_right slink_phy + FIXED ( 12320 144720 ) N ;
    - u_store/u_left_bank_0/u_sram_even/u_ram fakeram7_256x256 + FIXED ( 93180 4320 ) FN ;
    - u_store/u_left_bank_0/u_sram_odd/u_ram fakeram7_256x256 + FIXED ( 148380 4320 ) N ;
    - u_store/u_left_bank_1/u_sram_even/u_ram fakeram7_256x256 + FIXED ( 181680 150000 ) FN ;
    - u_store/u_left_bank_1/u_sram_odd/u_ram fakeram7_256x256 + FIXED ( 236880 150000 ) N ;
    - u_store/u_right_bank_0/u_sram_even/u_ram fakeram7_256x256 + FIXED ( 358680 4320 ) FN ;
    - u_store/u_right_bank_0/u_sram_odd/u_ram fakeram7_256x256 + FIXED ( 413880 4320 ) N ;
    - u_store/u_right_bank_1/u_sram_even/u_ram fakeram7_256x256 + FIXED ( 270180 4320 ) FN ;
    - u_store/u_right_bank_1/u_sram_odd/u_ram fakeram7_256x256 + FIXED ( 325380 4320 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 4320 4320 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 280000 300000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M9 2000 + SHAPE STRIPE ( 100000 0 ) ( 100000 300000 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M8 2000 + SHAPE STRIPE ( 0 80000 ) ( 560000 80000 ) + USE GROUND ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
