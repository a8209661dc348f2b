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

Top
---

The top's flow met five problems on the way to routing, each fixed before
the next run:

- Detailed placement left 50 cells off the rows beside the sum memories
  after the placement optimizer (DPL-0200, then DPL-0006). The optimizer is
  not run at the top (``ENABLE_DPO`` 0).
- About 200 pins of each sum memory are tied off. Their tie cells are now
  fixed on the row of their pin, 14 um out from the pin edge, instead of
  gathering in the spine (``flow/ace_top/sum_ties.tcl``).
- The stock tree gave 2,530 sg13g2_buf_16 for 103 gated nets, and a 1.1 ns
  segment on the 3 mm root wire from the south-west pin, because the clock
  wires were estimated with the platform's mean of the lower layers.
  Legalization then failed (DPL-0036). With clusters of 100 um, sg13g2_buf_4
  and _8, the clock nets routed on Metal4 to TopMetal1 and estimated with
  Metal5's resistance and capacitance, the mean flop arrival after the tree
  fell from 5.84 to 4.59 ns in two trial runs on the same placement, and
  legalization passed.
- Global routing overflowed around the engines' port bands in the spine and
  in the west middle channel (1,205 congestion markers). The top now keeps
  less of each layer in hand (0.3 on Metal2, 0.15 on Metal3, 0.05 above),
  and global routing ends with no overflow:

  .. code-block:: text

     Metal2          210450         95158           45.22%             0 /  0 /  0
     Metal3          329796        135965           41.23%             0 /  0 /  0
     Metal4          293517        105815           36.05%             0 /  0 /  0
     Metal5          402266         57747           14.36%             0 /  0 /  0
     TopMetal1        47299         12552           26.54%             0 /  0 /  0

- The flow's hold repair after the tree found no hold path at all
  (``worst slack min INF``). The cause is in the flow: ``scan_replace`` in
  the floorplan hook drops the pins of every path exception that names
  them, so the crossings' ``set_false_path -hold -from [get_clocks clk] -to
  <synchronizer>`` became ``set_false_path -hold -from [get_clocks clk]``
  in every constraints file that the flow wrote after it. The stage script
  now hands synthesis's constraints on to placement. Sign-off reads the
  project's constraints afresh and was never affected.

With correct constraints, a hold margin of 0.2 ns found 5,783 endpoints
and inserted 5,307 hold buffers, which legalization could not place, so the
top repairs to 0.05 ns after the tree (919 buffers) and leaves the rest to
the timing ECO on the routed top. Setup repair after global routing crashed
(signal 11 in repairSetup) on paths from the free ``scan_mode`` through the
reset bypass into the readout flops' resets, which the flow times and
sign-off never does, so that repair is left out at the top.

The flow's constraints leave ``scan_en`` and ``scan_mode`` free so that
shift paths get hold repair. ``scan_en``'s own tree was then timed at the
functional period, where setup repair made no progress in ten minutes (WNS -4.87 ns on 6,915 endpoints), so the flow branch
of the constraints now cuts setup from ``scan_en``; sign-off times that tree
in shift mode. ``scan_mode``'s paths through the reset bypass are still
timed in the flow, and holding ``scan_mode`` at 0 there is the next change.

Engine sign-off
---------------

The whole run on the engine after the ECO (started at 12:52, 91 minutes,
most of it the kit's extra DRC rules) passed every check. Its only
failures were rows of the pending list under which nothing failed any
more, and the record, since no run had been recorded. The figures were
then recorded by a run of the timing, layout and bench checks
(``runs/signoff.csv``), and the pending list was cut down to the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - second run (12:21 database)
     - after the ECO
   * - setup slack, func, slow
     - -0.045 ns
     - +0.111 ns
   * - hold slack, fast
     - -0.057 ns
     - +0.078 ns
   * - clock-pin slew, typical
     - 158.8 ps (1 pin over 150)
     - 75.4 ps at most
   * - placed cells
     - 54,471
     - 54,522
   * - utilization
     - 57.0%
     - 57.1%
   * - power, workload
     - passed (figure not kept)
     - 39.4 mW
   * - static IR drop
     - passed (figure not kept)
     - 0.06%
   * - DRC (main and extra rules), LVS
     - not finished
     - 0 markers, clean

The engine's clock arrives at its registers 2.69 ns after its pin at the
slow corner (mean), with 0.53 ns of skew inside the engine. Its own
checks on the final netlist and GDS passed: both scan chains shift 2,717
bits with the right data, no control output is unknown after reset, and no
TopMetal2 shape is drawn.

.. code-block:: text

   scan_in[0] -> scan_out[0] ace_engine chain 0 on clk: expected 2717, measured 2717 PASS
   FOUR STATE PASS: 5 control outputs known on every edge for 400 clk cycles after reset
   TM2 SPACING PASS: 0 TopMetal2 shapes, 0 wider than 5.0 um. No TopMetal2 shape is drawn in ace_engine

Top sign-off
------------

The top was routed at 14:40 with no router violation and no antenna
violation after five rounds of antenna repair, and its whole sign-off run
started at 14:44 on that database, without an ECO. It judged the top with
the engines by their routed views:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.0931 ns ... u_merger.word_valid to u_merger.word_data[63]; 179 of 11914 endpoints miss
   fail recovery/func/slow_1p08V_125C: -1.4966 ns, rst_n to u_core_reset.stage_2/RESET_B; 2 of 919 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.34234 ns, u_engine_2/res_data[34] to u_store.boundary[2].word[34]/D; 71 of 11899 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.058846 ns ... 117 of 11899 endpoints miss
   fail slew/func/slow_1p08V_125C: 62 pins over; worst u_store.entry[1].word[1].u_gate.u_cell/GATE 3.297 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_input.skid_data[114]/Q 368.7 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 361.84 ps (at most 150), u_input.skid_data[113]/CLK; 21 of 5485 pins over
   fail endpoints/func: 8 endpoints are unconstrained: u_store.boundary[0].word[31]/D ...
   fail unlisted/func: 833 crossings with no [[crossing]] entry

Most of these are what repair after global routing would have fixed, which
the top could not run. The unconstrained endpoints take the engines' bits
31 and 63, which are constant 0 and have no arc in the engine's view; the
constraints now hold those pins at 0. The crossing entries were written
from the run's drafts: the result FIFO's Gray pointers and handshake levels
into synchronizers, the FIFO words as qualified data, both resets, the raw
resets in shift mode, and the engines' constant bits. LVS at the top waits
for a passing whole run of the engine, which was running at the same time.

The run ended after 64 minutes of DRC:

.. code-block:: text

   error run: klayout exited with -9: ... Memory Usage (16323656K) : Executing rule GFil.d
   fail ace_engine: no run of its own has judged this GDS
   SIGNOFF FAIL ace_top (not signed off): 8 passed; failed: ... constrained; open: crossings,
   drc, lvs, slack, clocks, electrical, levels, record

The other failed checks failed only on pending rows under which nothing
failed any more, and the list was cut down to the real misses. The main DRC
deck was killed at 16.3 GB while the engine's recorded run shared the
machine, so the top has no DRC result yet, and its LVS and levels wait for
the engine's run on the same GDS, whose folder the recorded run had emptied.

The project's flat timing of both levels (``make flat-timing
clock-tree-check`` on sign-off's netlists and extraction of this run) gave:

.. code-block:: text

   mode   corner           setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
   func   slow_1p08V_125C     -2.305   -139.136      238    -0.680   -35.169      229
   func   fast_1p32V_m40C      2.427      0.000        0    -0.284   -23.119      509
   mode   corner           clock   sinks  late min  insertion  skew   result
   func   slow_1p08V_125C  clk     27135     4.426      6.322  1.896  FAIL
   func   slow_1p08V_125C  rd_clk    104     1.719      1.774  0.059  PASS
   func   fast_1p32V_m40C  clk     27135     2.040      2.744  0.704  FAIL

The clock misses its insertion target by 1.2 ns and its skew target by
1.2 ns at the slow corner. The engines' own trees take 2.0 to 2.7 ns,
because the tree builder balances their gated branches against the free
ones with chains of up to 13 buffers, and the top's trunk from the
south-west corner adds 2 ns more. The latest sinks are the top's input
skid flops, whose clock slew was 362 ps. The next pass needs a shorter
engine tree (gated branches balanced by placement of the gates, not by
delay chains) and a trunk of its own from the corner.

Top timing ECO
--------------

The ECO stage then ran on the routed top, with sign-off's functional
constraints instead of the flow's free test controls. It buffered 44
register clock pins over 0.15 ns of slew, fixed 28 slew, 12 fanout and 38
capacitance misses (36 buffers), brought setup from -1.36 to -1.05 ns on
the nominal extraction (three recovery endpoints on the core reset
synchronizer remained) and inserted 796 hold buffers:

.. code-block:: text

   [INFO FLW-0942] Buffered 44 register clock pins over 0.15 ns of slew
   [INFO RSZ-0032] Inserted 796 hold buffers.
   [INFO FLW-0940] ECO changed 953 cells
   [INFO FLW-0941] ECO reroutes 1894 nets

Its incremental global routing of the 1,894 changed nets ran on one thread
and had not ended after 30 minutes, so it was stopped and the top is handed
off without the ECO. The engine's ECO ran before the ECO script took
sign-off's functional constraints, repair_design and escaped instance names,
so a rebuild of the engine with the committed script can differ from the
database judged here.

Own checks
----------

On the final netlists and GDS of both levels (the top as routed at 14:40):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - result
   * - ``make scan-shift``
     - all ten top chains and both engine chains shift with the right
       length and data (2,717 bits through each engine chain, 5,381 on
       chain 8, 104 on chain 9)
   * - ``make four-state-engine``, ``four-state-top``
     - pass; 13 of 13 control output bits unknown before reset and known on
       every edge for 400 cycles after it; ``frame_ready`` first high 259
       edges after ``rst_n`` is released, as specified
   * - ``make tm2-spacing-engine``, ``tm2-spacing-top``
     - pass; no TopMetal2 shape is drawn in either GDS
   * - ``make check-floorplan-final``
     - fails on utilization only: engine 57.1%, top 56.6% (target 53%,
       3 points allowed); keep-outs, orientations, pin sides, channels of
       49.1 um, every chain and the routing layers pass
   * - ``make flat-timing``, ``clock-tree-check``
     - fail, as in the table above
   * - ``make own-checks-selftest``
     - the scan shift, four-state, TopMetal2 and flat timing self-tests
       caught every bad input

RTL freeze
----------

The RTL is frozen at the commit that lands this record. No RTL file changed
in this pass. Coverage (99.3% of lines and 99.0% of branches over both
levels) and mutants now run in CI, and from here an RTL change needs a
reason from a report, a review or a failing test.

Engine recorded run
-------------------

A second whole run of the engine (started at 14:30, 95 minutes) passed 28
checks and failed only its record:

.. code-block:: text

   fail listed: 3 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, timed_endpoints
   SIGNOFF FAIL ace_engine (not signed off): 28 passed; failed: record

The three figures come from the constraint checks, which the first
recording run left out. They were recorded at 16:09 by a run of those
checks alone, so the engine's next whole run can give SIGNOFF PASS.

What was not run
----------------

- The top's timing ECO, as above, and a second sign-off run of the top.
- ``make signoff`` from a clean checkout: the levels were built stage by
  stage in this pass, with restarts, and the stage hashes of the engine's
  synthesis and floorplan changed with edits of shared scripts, so a clean
  run will rebuild both levels.
- The flow constraints still leave ``scan_mode`` free.
