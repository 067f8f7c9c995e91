Trial placement
===============

The synthesized netlist was taken through the floorplan, the power grid, the
scan swap, global placement, scan stitching and detailed placement. Timing
was read after placement with placement parasitics and ideal clocks.

Runs R2 and R3
--------------

With only electrical repair before legalization, R2 read -16.7 ps and R3,
on the netlist of commit 6efc5e7, -83.3 ps with 9.5 ns of TNS. The worst
paths of R3 were:

.. code-block:: text

   u_store/u_left_bank_4/window[29]  -> u_lanes/lane_left_value[71]   -83.3
   u_cost/sum_group[1]               -> u_cost/row_cost[2][3][9]      -75.4
   u_store/win_row_phase[2]          -> u_lanes/lane_right_value[478] -69.1
   u_intake_right/head_y[6]          -> u_store/u_right_bank_2/address_even[7]  -65.8

The first path spends 284 ps in three minimum-size inverters that drive the
200 um from the middle-row west tile to the lane registers beside the cost
array, and the remaining 680 ps in the lane multiplexer and the decay. The
logic fits the period; the drivers left by synthesis do not.

Run R4
------

Buffering every wire over 80 um, without regard to timing, made the packer's
``out_room`` register, 350 um east of the scheduler, the worst path
(-200.9 ps), because the inserted buffers were small. That setting was
dropped.

Run R5
------

Setup repair before legalization (sizing, Vt swap and buffering on failing
paths only) brought the same netlist to -8.3 ps WNS and -18.3 ps TNS, within
the 47 ps (5% of the period) that the trial allows, with 5,637 repair
buffers and inverters and 54% utilization. The three failing endpoints are
the merge order span in the scheduler, fed from the left intake's head
register.

Channel density and congestion
------------------------------

Placement density in the bank channels is 27 to 29% in the left banks and
40 to 45% in the right banks, under the 60% of the plan. Global routing at
placement reported no overflow. Track usage in the channels (R5):

.. code-block:: text

   channel           M2    M3    M4    M5    M6    M7
   left_bank_0     19.7  35.1  34.0  21.7  19.9  17.6
   left_bank_4     20.8  39.4  36.0  25.0  23.5  20.3
   right_bank_0    33.5  60.1  45.7  35.2  30.5  30.7
   right_bank_2    35.4  63.5  49.7  36.7  32.2  32.3
   right_bank_4    34.2  61.5  49.4  37.0  35.3  33.7

The right banks, which cut a 20-pixel window, use about two thirds of M3 in
their channels, the most of any layer.

What was not run
----------------

No clock tree, routing, parasitic extraction or sign-off timing. The hold
figure is with ideal clocks and says little.
