First full pass: scan, clock trees, routing and sign-off
=========================================================

This record covers the first pass of both levels from placement to GDS,
with ``make engine`` and the top's stages, and the sign-off runs on them.
Times are those of the runs. Figures marked *flow* come from the flow's
own reports, the others from ``signoff run``.

Outline
-------

The engine was re-cut to 1,924.32 x 1,360.80 um with the same core area
(2.59 mm2), so that the top's 2 x 2 grid comes out at 3:2. The top is
4,230.72 x 2,816.10 um (1.50:1) with a 343.68 um spine. An engine and the
spine together are 30 TopMetal1 strap pitches, so one strap lattice runs
through all four engine copies. The derivation is in the plan.

Scan
----

``flow/common/scan_stitch.tcl`` stitches the scan flops after global
placement, in a serpentine over 20 um bands, and writes ``scan_chains.txt``.
Each chain starts behind a buffer at its ``scan_in`` port and ends on a flop
with a reset, driving ``scan_out`` through a buffer. The first version ended
a chain on a flop without a reset, which the four-state simulation flagged
on the synthesized netlist before any layout, so the stitcher now picks the
last flop.

.. code-block:: text

   [INFO FLW-0913] Scan chain 0 on clk from scan_in[0] to scan_out[0]: 2717 flops
   [INFO FLW-0913] Scan chain 1 on clk from scan_in[1] to scan_out[1]: 2717 flops
   [INFO FLW-0913] Scan chain 0 on clk from scan_in[8] to scan_out[8]: 5381 flops
   [INFO FLW-0913] Scan chain 1 on rd_clk from scan_in[9] to scan_out[9]: 104 flops

Engine
------

The clock tree is the stock one with the cells' fanout limit of 8
(``CTS_CLUSTER_SIZE`` 8, buffers every 100 um). The tree builder balances
the gated branches against the free ones with chains of up to 13
sg13g2_buf_16, so the insertion is 2.0 to 2.6 ns at the slow corner (the
routed engine's timing view). ``flow/common/post_cts.tcl`` then moves each
SRAM clock pin up its branch until it is clocked 0.3 ns ahead of the mean
flop arrival:

.. code-block:: text

   [INFO FLW-0921] Mean flop clock arrival 2.843 ns, SRAM clock target 2.543 ns
   [INFO FLW-0920] u_bank_0.u_macro clock pin on delaynet_64_clk, 4 buffers up, arriving at about 2.505 ns

With the SRAMs early, hold repair after the tree inserted 524 buffers at a
0.08 ns margin, against 615 with the pins only one buffer up.

Global routing had no overflow (Metal2 41.5%, Metal3 40.3% used), and
detailed routing ended with no violation and no antenna violation.

The first sign-off run (routed at 11:47) failed on four kinds of item,
all small:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.04519 ns (at least 0) ... 17 of 11240 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_bank_1.u_macro/A_DOUT[45] 78.12 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_records.data_clk/X 16 (at most 8)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]

Fixes in the next run: a 25% capacitance margin in every repair, a hold
margin of 0.2 ns, clock nets split to eight loads after the tree, and a
buffer at every chain's ``scan_in``. The second run (routed at 12:21)
passed capacitance, fanout and port buffers, but still missed hold by up to
0.057 ns on a dozen scan hops between a gated and a free branch, setup by
0.045 ns on one path, and the clock-pin slew at the typical corner on one
flop that the tree builder had hung straight on a long branch net:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.045083 ns ... u_window_b.entry[3][24] to u_port_a.fx_1[0]; 1 of 11240 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.057498 ns ... to u_combine.owner_ring[3]/SCD; 12 of 11240 endpoints miss
   fail slew/func/typ_1p20V_25C: 158.78 ps (at most 150), u_records.read/CLK; 1 of 5434 pins over

The 0.2 ns hold margin also raised the engine's utilization to 57.0%
(3,040 hold buffers after the tree, against 524 at 0.08 ns). We kept that
database and repaired the rest by a timing ECO on it
(``flow/common/eco.tcl``, stage ``eco``): it reads the routed database and
its extraction, buffers every register clock pin over 0.15 ns of slew at
the slow corner, runs repair_timing with 0.35 ns of setup and 0.1 ns of
hold margin, legalizes only the new cells, routes only their nets again
and lays the fill anew.

.. code-block:: text

   [INFO FLW-0942] Buffered 1 register clock pins over 0.15 ns of slew
   [INFO RSZ-0032] Inserted 50 hold buffers.
   [INFO FLW-0940] ECO changed 52 cells
   [INFO FLW-0941] ECO reroutes 105 nets
   [INFO DRT-0199]   Number of violations = 0.
