Placement of the engine and the top
===================================

Both levels now run through synthesis, floorplan, power grid and placement
in ORFS with our own hooks, from ``make place-engine`` and ``make place-top``.
The engine is a hardened partition with four frame banks in two strips, and
the top places four copies of its placed abstract around a spine that holds
the top's logic and the two sum memories. The figures below come from the
runs of 07:02 to 09:02 on the RTL of those times, which was still changing
during the session.

Engine outline
--------------

The first synthesis of the real engine RTL (``make synth-engine`` at 06:00)
gave 106,756 cells, of which 54,341 were ABC buffers. Without them it had
52,411 cells and 690,849 um2, with 4,646 flops. We sized the core from that:

- Scan flops add 4,646 x 14.5 um2 = 67,438 um2 (sg13g2_sdfrbpq_1 against
  sg13g2_dfrbpq_1), and tie cells about 7,000 um2, so the standard cells
  come to about 765,000 um2. The four banks are 600,410 um2.
- At 53% the core needs 1,365,600 / 0.53 = 2,577,000 um2.
- The width is two banks (2 x 784.48 um) and a 79.36 um channel, plus 4.8 um
  of margin on each side, so the die is 1,657.92 um (3,454 sites) wide.
- The height is then 1,563 um of core, which we rounded up to 416 rows
  (1,572.48 um) with one row of margin at each end. The die is 1,657.92 x
  1,580.04 um and the core 2,591,950 um2, 52.7% at that synthesis.

The outline is taller than the 1,650 x 1,165 um of the plan because the
engine is over its cell budget (see the last section). The RTL shrank during the
session, and utilization at the floorplan read 54%, 52% and 50% on three
successive versions.

Engine floorplan and grid
-------------------------

- The bank pins lie on the master's south edge, so ``u_bank_0`` and
  ``u_bank_1`` stand in R0 along the north edge and ``u_bank_2`` and
  ``u_bank_3`` in MX along the south edge. Each strip is flush with the
  core's side edges.
- A hard blockage 14 um deep runs along every pin edge, and a soft blockage
  covers the channel between the banks of a strip.
- The 223 signal ports sit on Metal3, three tracks apart, in one band on
  the east edge from y = 215.46 um (20 um above the south strip) to
  y = 495.18 um, with ``clk`` in the middle of the band.
- Metal1 rails and TopMetal1 straps (3.2 um wide, 75.6 um pitch) form the
  grid, with the supply pins on TopMetal1. VDD straps sit at 35.16 +
  75.6 k um and VSS straps halfway between, 22 VDD and 21 VSS, so each net's
  set is symmetric about x = 828.96 um. Metal5 straps (2 um, 15 um pitch)
  cross the banks' Metal4 supply pins and meet TopMetal1.
- Scan flops are swapped in after the floorplan and before the grid. Chains
  are not stitched yet.

Global routing of the 07:07 placement (Metal2 to Metal5, our layer
adjustments) showed no overflow on any layer, also at the bank pin edges:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          279724        115829           41.41%             0 /  0 /  0
   Metal3          417018        120224           28.83%             0 /  0 /  0
   Metal4          423890         27684            6.53%             0 /  0 /  0
   Metal5          529338          4996            0.94%             0 /  0 /  0

Top outline
-----------

The engines stand in a 2 x 2 grid, ``u_engine_0`` in R0 (north-west),
``u_engine_1`` in MY, ``u_engine_2`` in MX and ``u_engine_3`` in R180, so
every port band faces the spine near the die's horizontal centre line.

- The spine is 307.68 um wide, so that one engine width and the spine make
  26 strap pitches (1,965.6 um) and one TopMetal1 lattice serves all four
  engines. The next smaller spine (232.08 um) cannot hold the two sum
  memories side by side (2 x 118.78 um and their pin channels).
- The channel between the north and south engines is 49.14 um (13 rows),
  the clock channel along the south edge 37.8 um (10 rows), and a 14.4 um
  margin on each side carries the port wires into the channels.
- The die is 3,661.92 x 3,254.58 um. The top's own area (core less
  engines) is 1,380,835 um2.

The top's first synthesis (07:08) gave 15,230 cells and 350,596 um2 without
buffers, with 5,278 flops. With scan, ties and the two sum memories
(186,361 um2) its own utilization is 50% at placement, below the 53% of
the plan. We could not reach both 53% and 3:2 with these engines: a 3:2 die
of this height would need a spine of about 1,530 um, and 53% of the
synthesis estimate (618,000 um2) needs one of about 240 um, too narrow for
the sum memories. The ratio is 1.13.

- ``u_sum`` and ``u_sumsq`` stand in R90 at the spine's south end. R90
  turns the master's pin edge to the east, so each memory is followed by a
  35 um pin channel, the second one against ``u_engine_3``. Both channels
  are blocked whole.
- The margins beside the engines are blocked hard, and the channels
  between and below the engines carry soft blockages, so the top's cells
  stay in the spine.
- The top's TopMetal1 straps continue the engines' straps, and the sum
  memories' Metal4 supply pins reach them through stacked vias.
- Frame ports are on the west edge, result ports with ``rd_clk`` and
  ``rd_rst_n`` on the east edge, each centred on its channel and
  alternating Metal3 and Metal5. Test ports and ``rst_n`` are on the south
  edge below the spine and ``clk`` at x = 30.24 um on the south edge.

The engine views are written from the placed database, one session per
corner. ``write_timing_model`` gave the clock pin a max clock tree path of
11.2 ns (the unbuffered clock net) while its arcs assume an ideal clock, and
the top then saw ``u_engine_0/res_data[0]`` at -10.65 ns. The flow now sets
the views' clock tree paths to zero until they come from a database with a
tree, and the same output reads 0.565 ns.

Results
-------

Timing is at the slow corner in the func mode as sign-off reads it (case
analysis on the test controls), with the scan flops, the clock gates, 5%
derates and 0.26 ns of setup uncertainty, clocks still ideal and wires
estimated from placement. Overflow is from a global route of the same
placement with our layer adjustments.

.. list-table::
   :header-rows: 1

   * - run
     - cells (synthesis, no buffers)
     - cells placed
     - utilization placed
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
   * - ace_engine, 07:02 to 07:07
     - 38,127
     - 47,173
     - 51.0%
     - +0.403
     - 0.000
     - -0.547
     - 0
   * - ace_top, 07:08 to 07:29
     - 15,230
     - 23,390
     - 49% of own area
     - -1.315
     - -11.658
     - -0.338
     - 87,083
   * - ace_top, 08:04 to 09:02
     - 15,543
     - 23,206
     - 50% of own area
     - +0.665
     - 0.000
     - -0.489
     - 36,379

The engine meets the target of -0.43 ns. Its worst path runs from
``u_window_b.entry[0][8]`` to ``u_transform.took_a`` through 30 cells (7.675
ns against 8.079 ns). The worst hold figures are the banks' and sum
memories' hold requirement on ``A_DIN`` (0.933 ns at this corner), which
hold repair after the clock tree has to meet.

The first top placement missed the target on one family of paths, which
was in the RTL:

.. code-block:: text

   Startpoint: u_sum.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_merger.word_data[37]$_DFF_P_
   5.559    5.559 ^ u_sum.u_macro/A_DOUT[37] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   ...
   9.384   data arrival time
   8.069   data required time
  -1.315   slack (VIOLATED)

All 20 worst endpoints were ``u_merger.word_data`` bits fed from
``u_sum.u_macro/A_DOUT`` or ``u_sumsq.u_macro/A_DOUT``, 9 to 13 cells deep.
The memory's clock to output alone is 5.56 ns, and ``ace_merger`` loaded
``word_data`` straight from ``sum_rdata`` and ``square_rdata``. The RTL of
08:04 captures the read data in ``u_accumulator.sum_captured`` and
``square_captured`` first, and that path now has +1.83 ns. The worst path of
the 09:02 placement runs from ``u_dealer.beat_count[7]`` to
``u_tokens.entries[0][1]`` through 19 cells (7.393 ns), and engine ports
keep at least 3.0 ns.

Global routing of the top still overflows, almost all of it over
``u_engine_3``, where the top has no capacity. The nets are the tie nets of
``u_sumsq``'s constant inputs (``A_BM``, ``A_BIST_*``): 412 tie cells serve
the two memories, the blocked pin channels leave them no room, and the
placer puts them in the clock channel up to 350 um east of their pins.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          169128        111447           65.90%             1 /  6 / 12990
   Metal3          258868        161047           62.21%             7 /  1 / 19958
   Metal4          255777        106682           41.71%             0 /  4 / 2046
   Metal5          355629         76809           21.60%             4 /  0 /  970
   TopMetal1        47305         10781           22.79%             0 /  3 /  415

What failed and how we fixed it
-------------------------------

.. list-table::
   :header-rows: 1

   * - problem
     - cause
     - fix
   * - buffers from placement had no supply connection, seen by our check
     - ORFS runs ``global_connect`` only in its final report
     - ``global_connect`` after global placement, resizing and detailed
       placement
   * - a VDD strap piece at x = 808.58 um over each strip broke the mirror
       symmetry
     - pdngen added its own strap in the 71.68 um channel between the banks,
       which had only the centre VSS strap
     - core widened by 7.68 um, so the channel holds both neighbouring VDD
       straps
   * - TopMetal1 straps of the top stopped 3.28 um short of every engine,
       and check_power_grid found the engine pins unconnected
     - the engine abstract obstructs TopMetal1 over the whole block
     - a post-grid hook closes each gap where a strap lines up with an
       engine pin of its net (258 pieces), after which both nets are
       connected
   * - detailed placement of the top failed on 25 cells
     - cells pulled into the 14.4 um margins beside the engines
     - margins blocked beside the engines
   * - detailed placement then failed on repair buffers (22 cells, then
       2, then 5)
     - the resizer put them beside and in the pin channels of the sum
       memories, up to 780 um from a free row
     - pin channels blocked whole, and a legalization limit of 500 um
       sideways and 1,000 um vertically at the top
   * - top overflow of 87,083, and cells spread along every channel
     - the channels filled with logic and pushed routes over the engines
     - soft blockages over the channels (54,625 at 08:07)
   * - tie nets of ``u_sumsq`` over ``u_engine_3``
     - R90 puts the pins on the east side, and ``u_sumsq`` stood flush
       against the engine
     - pin channels moved to the east side of each memory (36,379 at 09:02)
   * - engine outputs read 10 ns early at the top
     - clock tree path of the placed views
     - clock tree paths set to zero in the placed views

We also tried to open the pin channels for the tie cells, with a soft
blockage and a hook that moved the ties beside their pins, and a spine one
pitch wider (383.28 um, 73 um channels). Detailed placement failed on cells
in the rows beside the memories each time (67 to 276 site alignment
errors, and once ``bad optional access``), also after giving the memory
master the rows' site. Those changes are not in the flow.

Continuous integration
----------------------

``make ci-place-engine`` runs the engine to global placement in
``build/flow/ci`` and then checks, for the flow's constraints and for the
func and shift modes: SDC objects that match nothing, ``check_setup``,
macro legality (fixed, inside the core, on the manufacturing grid, no
overlap) and every supply pin on a net of its kind with a connected grid.
Scan inputs that are still open before stitching (10,868 in the run that
ended at 10:18) are counted apart. That run passed all three modes. With a copy of
the SDC in ``build/`` that adds an exception on a register that does not
exist, the target failed:

.. code-block:: text

   FAIL sdc: [WARNING STA-0363] pin 'u_records.no_such_register*/D' not found.
   FAIL sdc: [WARNING STA-0473] no valid objects specified for -to.
   check_place: 2 failures
   make: *** [flow/Makefile.inc:39: ci-place-engine] Error 1

Open points and what was not checked
------------------------------------

- Both levels are over the locked cell counts: the engine placed 47,173
  cells against 34,000, and the top 23,206 against 22,000. At the first
  synthesis most of the engine's cells were in the four DFT lanes of each
  gather port (about 2,500 cells each) and the two coordinate generators
  (about 6,700 each).

- No sign-off run was made. The constraints were read in both modes on the
  placed databases of both levels, and no object went unmatched. Before
  the chains are stitched, ``scan_out[0]`` to ``scan_out[7]`` of the top are
  unconstrained, since the engines drive them from no register.
- The top's global routing overflow (36,379) is open, see above.
- Eight ``u_store.boundary[*].word`` endpoints of the top are unconstrained,
  because the engine view has no arc to the ``res_data`` bits that the
  engine holds constant (``res_data[31]`` for one).
- The engine's port budgets (2.0 ns in, 1.7 ns out) follow from the top's
  wire and are tighter on the top than the plan's even split of the period.
- Hold, clock tree, routing, DRC and IR drop are later stages.
