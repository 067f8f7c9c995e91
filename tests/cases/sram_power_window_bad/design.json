{
 "generator": "scripts/sram_power.py window-damage, clk at 0.889 ns",
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  }
 ]
}
