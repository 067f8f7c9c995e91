# Utena-SPM functional mode for the timing views (ps, fF)

source constraints/utena_spm_period.sdc

# Clocks
# No uncertainty, driving cell or load is set here, because the chip adds its
# own when it times the model.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Derates
# These reach only the model's checks (setup, hold, pulse width, period). Its
# clock-to-output and clock tree arcs come out underated, so the chip's own
# derates apply to them as to any cell.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */slink_phy}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */slink_phy}]

# Test controls and scan inputs held
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_in[*]]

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

# Resets and clock crossings
# The model leaves out every exception with -to, which would give the reset
# pins setup and hold to clk and time the crossings as synchronous. So the
# resets are cut with -from alone and the clocks are declared asynchronous in
# place of the bounds of the functional mode, which sign-off checks inside
# the block.
set_false_path -from [get_ports {core_rst_n ring_rst_n}]
set_clock_groups -asynchronous -group clk -group ring_clk
