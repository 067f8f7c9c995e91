# Constraints that the metal-only change adds, read after a mode's own

source constraints/utena_spm_period.sdc

# Snapshot bit 27, core to ring
# Bit 27 of the core and ring snapshots sits on spare flops, which keep their
# spare names, so they are found by the nets that carry the registers' names.
# The bound and its reason are those of the other snapshot bits: the held
# snapshot must land within one core period, before its acknowledge is seen,
# and hold is cut.
set core_snapshot_flops [get_cells -of_objects [get_pins -of_objects [get_nets {u_registers/core_snapshot_qn*}] -filter "direction == output"]]
set ring_snapshot_inputs {}
foreach cell [get_cells -of_objects [get_pins -of_objects [get_nets {u_registers/ring_snapshot_qn*}] -filter "direction == output"]] {
  lappend ring_snapshot_inputs [get_pins [get_full_name $cell]/D]
}
set_max_delay $core_period -ignore_clock_latency -from $core_snapshot_flops -to $ring_snapshot_inputs
set_false_path -hold -from $core_snapshot_flops -to $ring_snapshot_inputs
