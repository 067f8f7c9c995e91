# Utena-SPM constraints for the layout flow (ps, fF)
#
# The flow times the functional mode with the test controls free, so that
# repair sees the shift paths as well: scan_in to the first flop of each chain,
# flop to flop along the chains, and the last flop to scan_out. Sign-off times
# the two modes apart, each with its own case analysis (functional and scan
# shift constraints).

source constraints/utena_spm_func.sdc

# Test controls and scan inputs free
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# Shift paths at the functional period, with the port budgets of the AXI4-Stream
# ports in the core domain and those of the register ring in the ring domain.
# The shift period is longer, so setup here is tighter than it needs to be,
# while hold is the same check as in shift.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 376 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 376 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$ring_arrival -max 5000 [get_ports scan_in[8]]
set_input_delay {*}$ring_arrival -min 0 [get_ports scan_in[8]]
set_output_delay {*}$ring_arrival -max 5000 [get_ports scan_out[8]]
set_output_delay {*}$ring_arrival -min 0 [get_ports scan_out[8]]

# scan_en and test_mode change only between shift and capture, with the clocks
# stopped, and reach flops of both clocks. Their trees are bounded to one core
# period so that repair buffers them, and carry no hold check. test_mode also
# opens the scan_out gates, whose outputs keep the budgets of their chains.
set_max_delay $core_period -from [get_ports {scan_en test_mode}]
set_false_path -from [get_ports test_mode] -to [all_outputs]
