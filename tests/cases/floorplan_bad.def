# Placed layout with one fault of each kind that the floorplan check looks for,
# an unused spare flop that must stay off the stray list and one taken into use on chain 0,
# whose hop to the next flop runs through a clock inverter, a hold buffer and an inverter
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utena_spm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 N DO 3500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 4590 FS DO 3500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 4320 145350 N DO 3500 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - u_phy_left slink_phy + FIXED ( 12366 30000 ) N ;
    - u_store/u_left_bank_0/u_sram_even/u_ram fakeram7_256x256 + FIXED ( 80000 20000 ) FS ;
    - u_store/u_left_bank_0/u_sram_odd/u_ram fakeram7_256x256 + FIXED ( 140000 20000 ) FN ;
    - u_intake_left/port_valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 50000 ) N ;
    - u_intake_left/pop_reg SDFHx1_ASAP7_75t_L + PLACED ( 70000 50000 ) N ;
    - u_core_reset_sync/stage1_reg SDFHx1_ASAP7_75t_L + PLACED ( 120000 4320 ) N ;
    - u_ring/in_frame_reg SDFHx1_ASAP7_75t_L + PLACED ( 125000 4320 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_L + PLACED ( 130000 4320 ) N ;
    - scan_enable_gate AND2x2_ASAP7_75t_L + PLACED ( 140000 4320 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 4320 4320 ) N ;
    - u_ring/out_frame_reg SDFHx1_ASAP7_75t_L + PLACED ( 150000 4320 ) N ;
    - stray_tie TIELOx1_ASAP7_75t_L + PLACED ( 155000 4320 ) N ;
    - spare_g00_tie TIELOx1_ASAP7_75t_L + FIXED ( 160000 4320 ) N ;
    - spare_g00_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 165000 4320 ) N ;
    - spare_g00_flop_1 SDFHx2_ASAP7_75t_L + FIXED ( 170000 4320 ) N ;
    - spare_g01_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 180000 4320 ) N ;
    - hop_clock_inverter CKINVDCx5p33_ASAP7_75t_L + PLACED ( 100000 4320 ) N ;
    - hop_hold_buffer HB1xp67_ASAP7_75t_L + PLACED ( 105000 4320 ) N ;
    - hop_inverter INVx1_ASAP7_75t_L + PLACED ( 110000 4320 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 200000 75000 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 0 75000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 120000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 130000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 140000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 -150 ) ( 12 150 ) + PLACED ( 135000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 100000 75000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M9 2000 + SHAPE STRIPE ( 100000 0 ) ( 100000 150000 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M8 2000 + SHAPE STRIPE ( 0 80000 ) ( 200000 80000 ) + USE GROUND ;
END SPECIALNETS
NETS 16 ;
    - clk ( PIN clk ) ( u_core_reset_sync/stage1_reg CLK ) ( u_ring/in_frame_reg CLK ) ( u_intake_left/port_valid_reg CLK )
      ( u_ring/out_frame_reg CLK ) ( spare_g01_flop_0 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ring/in_frame_reg SI ) + USE SIGNAL ;
    - frame ( u_ring/in_frame_reg QN ) ( spare_g01_flop_0 SI ) ( spare_g01_flop_0 D ) + USE SIGNAL
      + ROUTED M8 ( 125000 4320 ) ( 120000 * ) ;
    - reset_stage ( u_core_reset_sync/stage1_reg QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( scan_out_gate_0 B ) ( scan_enable_gate B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_enable_gate A ) ( u_ring/in_frame_reg SE ) + USE SIGNAL ;
    - scan_chain_enable ( scan_enable_gate Y ) ( u_core_reset_sync/stage1_reg SE ) ( u_intake_left/pop_reg SE )
      ( u_ring/out_frame_reg SE ) ( spare_g01_flop_0 SE ) + USE SIGNAL ;
    - frame_spare ( spare_g01_flop_0 QN ) ( hop_clock_inverter A ) + USE SIGNAL ;
    - frame_hop_0 ( hop_clock_inverter Y ) ( hop_hold_buffer A ) + USE SIGNAL ;
    - frame_hop_1 ( hop_hold_buffer Y ) ( hop_inverter A ) + USE SIGNAL ;
    - frame_hop_2 ( hop_inverter Y ) ( u_core_reset_sync/stage1_reg SI ) + USE SIGNAL ;
    - stray_low ( stray_tie L ) ( u_ring/out_frame_reg SI ) + USE SIGNAL ;
    - spare_g00_low ( spare_g00_tie L ) ( spare_g00_flop_0 CLK ) ( spare_g00_flop_0 D ) ( spare_g00_flop_0 SE )
      ( spare_g00_flop_0 SI ) ( spare_g00_flop_1 CLK ) ( spare_g00_flop_1 D ) ( spare_g00_flop_1 SE )
      ( spare_g00_flop_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_gate_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - m_axis_tdata[0] ( PIN m_axis_tdata[0] ) ( u_intake_left/port_valid_reg QN ) + USE SIGNAL ;
    - pop_left ( u_intake_left/pop_reg QN ) ( u_phy_left pop ) + USE SIGNAL ;
END NETS
END DESIGN
