# Utena-SPM functional mode (ps, fF)

source constraints/utena_spm_period.sdc

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, and the PHY views carry the same arcs at
# every corner, so both count as typical and their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */slink_phy}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */slink_phy}]

# Test controls are tied low in functional mode, which holds the scan
# multiplexers on their data inputs and lets the SRAM enables and PHY pops act.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan_in is held as well. It reaches only the scan multiplexers, which
# select their data inputs here, so its setup to the first flop of each chain
# is no functional path.
set_case_analysis 0 [get_ports scan_in[*]]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_rst_n ring_rst_n scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {m_axis_tready ring_in_data[*] ring_in_frame}]
set_load 4 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_load 10 [get_ports {ring_out_data[*] ring_out_frame scan_out[*]}]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# AXI4-Stream, east edge
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 376 [get_ports m_axis_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_arrival -max 376 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$core_arrival -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid}]

# Register ring, south edge
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay {*}$ring_arrival -max 5000 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_arrival -max 5000 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# Reset pins
# Both resets are asynchronous to their clocks and enter through a two-stage
# synchronizer. The pin-to-first-stage wire is bounded to 5 ns, and hold is cut
# because the second stage absorbs any metastability.
set_max_delay 5000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync/stage1*/D]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync/stage1*/D]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_ring_reset_sync/stage1*/D]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_ring_reset_sync/stage1*/D]

# Clock crossings
# clk and ring_clk are asynchronous. Each request, acknowledge and flag passes
# a two-stage synchronizer, and each data word is held stable while its
# request is high and is loaded only after the synchronized request. Setup is
# bounded to one core period, so that held data always lands before its
# request is seen, and hold is cut.

# Settings request and held settings, ring to core
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_registers/settings_request$*}] -to [get_pins u_registers/u_request_sync/stage1*/D]
set_false_path -hold -from [get_cells {u_registers/settings_request$*}] -to [get_pins u_registers/u_request_sync/stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_registers/ring_settings*] -to [get_pins u_registers/core_settings*/D]
set_false_path -hold -from [get_cells u_registers/ring_settings*] -to [get_pins u_registers/core_settings*/D]

# Settings acknowledge, core to ring
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_registers/settings_ack$*}] -to [get_pins u_registers/u_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells {u_registers/settings_ack$*}] -to [get_pins u_registers/u_ack_sync/stage1*/D]

# Copy wanted by the core, core to ring
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_registers/copy_wanted$*}] -to [get_pins u_registers/u_wanted_sync/stage1*/D]
set_false_path -hold -from [get_cells {u_registers/copy_wanted$*}] -to [get_pins u_registers/u_wanted_sync/stage1*/D]

# Snapshot request, ring to core
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_registers/snapshot_request$*}] -to [get_pins u_registers/u_snapshot_request_sync/stage1*/D]
set_false_path -hold -from [get_cells {u_registers/snapshot_request$*}] -to [get_pins u_registers/u_snapshot_request_sync/stage1*/D]

# Snapshot acknowledge and held snapshot, core to ring
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_registers/snapshot_ack$*}] -to [get_pins u_registers/u_snapshot_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells {u_registers/snapshot_ack$*}] -to [get_pins u_registers/u_snapshot_ack_sync/stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_registers/core_snapshot*] -to [get_pins u_registers/ring_snapshot*/D]
set_false_path -hold -from [get_cells u_registers/core_snapshot*] -to [get_pins u_registers/ring_snapshot*/D]
