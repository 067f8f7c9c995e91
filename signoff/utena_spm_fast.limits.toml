# Utena-SPM sign-off limits of the 1.125 GHz speed grade, from the specification
# The speed grade is the same block at an 889 ps core clock. Everything but the
# core clock period and the event rate that follows from it is the base's.

kind = "block"
kit = "asap7"
cells = 100000                 # about 59,000 at DPC 4 by synthesis; planned 50,000

[limits]
ir_drop_pct = 2.0              # static drop per rail, PHY supply pins included

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power mesh on M8 and M9

[timing]
max_delay_ns = 5.0             # reset pins and clock crossings

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889              # 1.125 GHz core clock of the speed grade
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0               # register ring, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets

[[timing.port]]
name = ["m_axis_*"]            # east edge, AXI4-Stream to the fabric bridge
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]   # south edge, register ring
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]                   # every timed port in scan shift
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["m_axis_*"]            # east edge drivers and loads
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]                   # all other ports, clocks and resets included
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Targets measured by the testbench

[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles, worst PHY word to depth event, no contention
max = 21

[[goal]]
figure = "bench_left_meps"         # FIGURE left_meps, sustained millions of left events a second
min = 280                          # 265 M events/s at 941 ps, scaled to 889 ps

[[goal]]
figure = "bench_right_meps"        # FIGURE right_meps, sustained millions of right events a second
min = 280                          # 265 M events/s at 941 ps, scaled to 889 ps

# Outline at RTL freeze

[[goal]]
figure = "die_area_um2"            # 4:3 outline at 53% starting utilization, 445.0 x 337.0 um die
max = 151000
