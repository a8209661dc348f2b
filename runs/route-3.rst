Third pass: the top's setup, its input stage and the clock spread
=================================================================

The second pass left the engine signed off and the top open on setup
(-0.95 ns), hold at the frame inputs, port register skew, clock-pin slew,
slew and capacitance, with the clock skew over both levels at 1.26 ns and
the top's utilization at 56.6%. This record covers the causes found in
that pass's reports, the changes that followed, and the rebuilt engine and
top with their sign-off runs. Times are those of the runs. Figures marked
*flow* come from the flow's own reports, the others from ``signoff run``
or the project's own checks.

Merger setup and the result FIFO
--------------------------------

Sign-off's setup report of the 19:03 run put the worst paths, and 42 of
the 73 failing endpoints, through one compare. The read pointer from its
synchronizer is turned back into binary, subtracted from the write pointer
and compared with eight, and the result (``space``) selects the merger's
next word:

.. code-block:: text

   4.5876 ^ pointer_sync[2].u_to_core.stage_2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   7.1281 v _10590_/Y (sg13g2_nand2b_2)
   ...
  12.8033 v u_merger.word_data[52]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  -0.9482   slack (VIOLATED)

With those startpoints set aside, the same cone from ``u_merger.word_valid``
still missed by 0.94 ns, so no placement could close it. The flag now comes
from a flop (``rtl/top/ace_result_write.v``). Being a cycle late, it is set
only while the FIFO will still have room after the word in flight, which
stops the writes with seven of the eight words in use. This is an RTL change
after the freeze, and the setup report above is its reason. The bench (16
items, ``frame_cycles`` 1,024 on the workload), coverage, the mutants (26
of 30 and 18 of 20, as before) and both port checks on the synthesized
netlists passed on it before the flow was run.

The other 31 started at ``u_store.ready_sent`` (18, worst -0.77 ns),
``u_accumulator.operand_square`` (7, into ``u_sumsq`` A_DIN), the store's
read select (3), the merger's ring count (2) and the core reset (1). Their paths carry slews of 1 to
2.4 ns, which the cells' 2.5 ns limit allows, such as a
``sg13g2_a221oi_1`` driving 101 fF, and a ``sg13g2_buf_1`` that the ECO
had added driving 267 fF into ``u_sumsq`` A_DIN[39] (2.31 ns against the
memory pin's 0.595 ns).

The ECO's extraction
--------------------

The flow's final extraction and sign-off's differ only in the capacitance
unit: sign-off reads the kit's nominal rules with every capacitance scaled
by 1.12 at the slow corner and by 0.88 at the fast corner.

.. code-block:: text

   6_final.spef (flow)            *C_UNIT 1 PF
   parasitics/slow_1p08V_125C.spef *C_UNIT 1.12 PF
   parasitics/fast_1p32V_m40C.spef *C_UNIT 0.88 PF

The timing ECO had read the nominal file for both corners, so it judged
the slow corner 12% light and the fast corner 12% heavy. It now writes a
copy for each corner with that unit and reads it (``flow/common/eco.tcl``).
Its log also showed ``EST-0027 no estimated parasitics``: nets that the
ECO itself adds are timed without wires until the next extraction, which
is how the 267 fF net came about. The top therefore runs the ECO twice
(``ACE_ECO_ROUNDS = 2``), the second round on the first round's
extraction. The engine keeps one round.

Input stage and tie cells
-------------------------

The frame input skid flops had been spread by global placement along the
west channel. A hook after global placement now moves every logic cell
that lies west of the spine, in the channel or over the west engines'
edges, to the mean position of the cells in the spine that it connects to,
net by net (``flow/ace_top/global_place.tcl``). Buffers stay, and resizing
then buffers the long input nets before legalization. In the run below:

.. code-block:: text

   [WARNING FLW-0945] _12113_ (sg13g2_xor2_1) connects to no cell in the spine, moved to its west edge
   [INFO FLW-0946] Moved 138 logic cells from west of the spine into it, the farthest by 1634 um
   [INFO FLW-0947] Tie cells shared: 1371 cells for 4568 constant inputs

The tie sharing came from the area count of the second pass's final
top: 4,698 tie cells, one for each constant input that
the floorplan had split out, took 34,096 um2, about 2.4 points of the top's
own-area utilization. Almost all of them hold the reset pin of a flop
without a reset, since every IHP scan flop has one. Ties of one kind whose
loads lie in one 20 um bin now share a cell, up to the fanout limit of 8,
and the kept tie moves to the middle of its loads. The sum memories' fixed
ties are left alone.

SRAM clock lead
---------------

The engine's routed clock arrivals at sign-off's slow corner, read from its
extraction, showed where the 0.7 ns over both levels went:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - engine, slow corner, sign-off extraction
     - lead 0.3 ns
     - lead 0.15 ns
   * - flop clock pins
     - 1.49 to 1.97 ns
     - 1.51 to 1.98 ns
   * - SRAM clock pins
     - 1.37 to 1.48 ns
     - 1.54 to 1.60 ns
   * - spread inside the engine
     - 0.60 ns
     - 0.47 ns
   * - SRAM read paths' setup slack
     - +0.69 ns
     - not measured

Its SRAM read paths had 0.69 ns in hand and the address and data inputs
+0.28 ns of hold at the slow corner, so both levels now lead their SRAM
clock pins by 0.15 ns instead of 0.3. The engine was rebuilt from its
clock tree.

Global routing at the channel's mouth
-------------------------------------

With the rebuilt engine's views, global routing of the top stopped with
an overflow after the stock 30 rounds of rerouting (``GRT-0116``). The
congestion report placed it where the frame bus meets the spine, between
the west engines' port bands, and, in one placement, along the channel at
the 37.8 um pitch of the TopMetal1 straps, whose via stacks to the rails
take part of every row's horizontal tracks. Placement variants from the
same floorplan, each routed to the same point:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - placement and routing
     - overflow
     - result
   * - cells west of the spine moved, ties shared, 30 rounds
     - 60
     - GRT-0116
   * - no cell moved, ties shared, 30 rounds
     - 128
     - GRT-0116
   * - only the channel's cells moved, ties shared, 30 rounds
     - 435
     - GRT-0116
   * - cells west of the spine moved, 100 rounds
     - 0
     - DPL-0036
   * - cells west of the spine moved, 30 rounds, Metal3 and above
       counted in full
     - 0
     - routed

So the overflow did not come from the moved cells. With 100 rounds the
router sent frame nets around the engines, along the die's north and west
edges, and resizing then put 38 buffers on those detours, six of them
where no row exists (``DPL-0036``). The top now gives global routing every
track of Metal3 and above (``flow/ace_top/pre_global_route.tcl``), since
its cells are sparse in the channels, and keeps the shared adjustment on
Metal2. The engine's settings are unchanged.

Engine
------

The engine was rebuilt from its clock tree with the 0.15 ns lead and
repaired by the ECO on the scaled extraction (*flow*: 747 hold buffers
after the tree, 119 after global routing, 69 antenna diodes in two rounds,
and in the ECO 120 hold buffers, 5 repair buffers and 251 rerouted nets).
Its whole sign-off run (22:28 to 23:57 with ``--record``, most of it in
DRC with the kit's extra rules) passed every check:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 184 s
   PASS  slack        42 of 42 items passed, 185 s
   PASS  lvs          10 of 10 items passed, 538 s
   PASS  ir           2 of 2 items passed, 1933 s
   PASS  drc          3 of 3 items passed, 5311 s
   SIGNOFF PASS ace_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - engine, sign-off
     - 17:23 run
     - 22:28 run
   * - setup slack, slow corner
     - +0.196 ns
     - +0.320 ns
   * - hold slack, fast corner
     - +0.068 ns
     - +0.088 ns
   * - cell area
     - 811,795 um2
     - 812,583 um2
   * - power
     - 37.16 mW
     - 37.17 mW

The project's own checks on the rebuilt engine's final results (run in
the third pass) pass:

.. code-block:: text

   scan_in[0] -> scan_out[0] ace_engine chain 0 on clk: expected 2717, measured 2717 PASS
   scan_in[1] -> scan_out[1] ace_engine chain 1 on clk: expected 2717, measured 2717 PASS
   FOUR STATE PASS: 5 control outputs known on every edge for 400 clk cycles after reset
   TM2 SPACING PASS: 0 TopMetal2 shapes, 0 wider than 5.0 um. No TopMetal2 shape is drawn in ace_engine
   ok   utilization 54.5% of 2591076 um2 (target 53% +/- 3)
   FLOORPLAN PASS: 20 checks on ace_engine

Top
---

The top was rebuilt from its synthesis on the rebuilt engine's views, in
a work area of its own. Detailed routing (23:50 to 01:30) took five
rounds, since each antenna repair broke the rule again on a few nets:
244, 35, 14, 18 and 4 diodes, the last round ending with none left. That
is 100 minutes against 51 in the second pass.

Timed on the routed database with the slow corner's scaled extraction
(the ECO's first read, *flow* constraints as sign-off's functional mode),
the top missed setup by 1.54 ns on 221 endpoints before the ECO. The worst
paths are no longer the space flag's. They start at flops that drive long
spine nets from their smallest size, such as ``u_store.engine_valid[3]``,
whose ``sg13g2_sdfrbpq_1`` drives 222 fF with a 1.4 ns slew:

.. code-block:: text

   5.617 ^ u_store.engine_valid[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.222 pF  1.399 ns
   9.326 v _15040_/Y (sg13g2_inv_1)                                  0.205 pF  1.135 ns
  13.589 ^ u_merger.word_data[52]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  -1.539   slack (VIOLATED)

The 221 endpoints' worst paths start at ``u_store.engine_valid`` (70),
the core reset synchronizer's recovery paths to the configuration
registers (66), ``u_store.ready_sent`` (32), ``u_dealer.beat_count`` (16)
and a few others. The flow's repairs before routing had seen these nets
at their placement estimates, and the repair after global routing left
+0.088 ns.

The ECO's first round brought that to +0.213 ns in its own reading
(*flow*: 29 clock-pin buffers, 33 cells resized and 32 buffers for slew
and capacitance, 65 cells resized for setup, 97 hold buffers, 531 nets
rerouted, 19 diodes). Its extraction then read -0.47 ns at the slow
corner and +0.03 ns of hold, which is what the second round is for. The
second round first stopped at its clock-pin buffers, whose names the first
round had used (``invalid command name "NULL"`` at ``eco.tcl`` line 81).
The script now takes the next free name and reroutes only the clock nets
that it creates. The second round was then run from the first round's
results with the same commands as the flow's eco stage, but outside
``stage.sh``, so that stage has no key yet and a later ``make top`` runs
both rounds again. It found 52 setup endpoints and ended at +0.116 ns in
its own reading (9 cells resized, 9 buffers for slew and capacitance, 26
hold buffers, 100 nets rerouted).

The edit to ``eco.tcl`` came after the engine's ECO, on which that part
had nothing to do (``Buffered 0 register clock pins``). The engine's ECO
was run again with the edited script (02:02): its netlist and DEF came out
identical to those of the signed-off engine, apart from the DEF's date.

Top sign-off
------------

The whole run on the top after both ECO rounds (started at 02:11 with
``--record``, 17 minutes, DRC with the main rules in 751 s) ended as
follows:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 114 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_sum.u_macro/A_ADDR[3] 0.6355 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire14863/X 326.1 fF (at most 300)
   OPEN  slack        37 of 39 items passed, 116 s
           fail recovery/func/slow_1p08V_125C: -0.003972 ns (at least 0), rst_n to u_core_reset.stage_2$_DFF_PN0_/RESET_B
           fail setup/func/slow_1p08V_125C: -0.56636 ns (at least 0), u_merger.merge_engine[1]$_DFFE_PN0P_/Q to u_store.res_ready[2]$_DFF_PN0_/D; 27 of 11917 endpoints miss
   FAIL  clocks       16 of 17 items passed, 223 s
           fail pending/*: nothing fails under the pending row ace_top:clocks: remove the row
   PASS  lvs          11 of 11 items passed, 724 s
   PASS  drc          3 of 3 items passed, 751 s
   SIGNOFF FAIL ace_top (not signed off): 27 passed; failed: clocks; open: slack, electrical

The FAIL comes from the pending list: every clock item passed, so its row
was stale, and it has been removed. The remaining misses are in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top, sign-off
     - 19:03 run (second pass)
     - 02:11 run (third pass)
   * - setup slack, slow corner
     - -0.948 ns, 73 endpoints
     - -0.566 ns, 27 endpoints
   * - recovery, slow corner
     - met
     - -0.004 ns, 1 endpoint
   * - hold slack, worst corner
     - -0.108 ns (typical), 19 endpoints in all
     - +0.050 ns (fast)
   * - port register skew, slow
     - 0.737 ns (22 over 0.5)
     - 0.129 ns
   * - clock-pin slew, typical
     - 187 ps (4 pins over 150)
     - 98 ps
   * - slew and capacitance
     - 11 and 4 pins over
     - 4 and 1 pins over
   * - cell area
     - 595,590 um2
     - 566,024 um2
   * - own-area utilization (own check)
     - 56.6%
     - 54.5%
   * - placed cells, top / all
     - 29,428 / 233,248
     - 25,848 / 229,872
   * - power, workload
     - 164.6 mW
     - 165.0 mW

The setup misses run from the merger's engine and ring counts through the
reorder store's lookup to ``u_store.res_ready`` and ``read_select``. Their
last stages are nets that the second ECO round added or resized and timed
without parasitics, such as ``fanout14864`` (``sg13g2_buf_1``, 179 fF) and
an ``sg13g2_o21ai_1`` that drives 137 fF into ``res_ready[2]`` with a
2.06 ns slew. The second round read +0.116 ns on them; sign-off reads
-0.566 ns. The same cause left the sum memories' A_ADDR[3] slews and the
326 fF net. A third round, or an ECO that estimates the wires of the nets
it adds, is the next step.

Both levels together
--------------------

On the third pass's final netlists, GDS and sign-off extraction:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - result
   * - ``make flat-timing`` (02:23)
     - fail: -0.714 ns setup on 50 endpoints at the slow corner in func,
       led by the core reset synchronizer's recovery paths to the
       configuration registers; hold +0.056 ns (slow) and +0.009 ns
       (fast); shift passes
   * - ``make clock-tree-check`` (02:30)
     - fail: skew 0.801 ns (late) and 0.719 ns (early) at the slow corner
       against 0.7, insertion 4.79 ns; the fast corner passes (0.36 ns
       skew, 2.17 ns insertion), as does ``rd_clk``. The engines' late
       arrivals end between 4.46 ns (``u_engine_0``) and 4.70 ns
       (``u_engine_2``), and the accumulator's flops are the latest at
       4.79 ns
   * - ``make scan-shift``
     - all ten top chains and both engine chains shift with the right
       length and data (2,717 bits through each engine chain, 5,382 on
       chain 8, 104 on chain 9)
   * - ``make four-state-engine``, ``four-state-top``
     - pass: 5 and 13 control outputs known on every edge for 400 cycles
       after reset
   * - TopMetal2 spacing, both GDS
     - pass, no TopMetal2 shape drawn
   * - floorplan checks of the final databases
     - pass, 54.5% utilization at each level (20 and 28 checks)
   * - ``make port-remap-final``, ``port-compare-final``
     - REMAP PASS; identical streams on all 12 runs
   * - ``signoff run --only slack,clocks,electrical`` with the corrected
       pending list (02:29, own output folder)
     - SIGNOFF PARTIAL: clocks pass, slack and electrical open as listed

Tried and stopped
-----------------

- The top's rebuild on the old engine views (21:30, work area of the
  second pass) passed global routing with 30 rounds and was stopped in
  its detailed routing, once the engine was rebuilt, to give its cores to
  the run above.
- The placement variants in the table above were routed globally only,
  from the same floorplan, in flow variants of their own; none is in the
  flow.
- A third ECO round (02:31, by hand, in a flow variant of its own, not in
  the flow and not judged by ``signoff run``) started from the second
  round's database and read -0.57 ns, as sign-off did. It resized 4 cells
  and rerouted 14 nets. Timed afterwards with OpenSTA on its extraction
  scaled by 1.12, as sign-off's slow corner is (*flow* reading): setup
  -0.02 ns on 2 endpoints (``frame_data[74]`` to ``u_input.head_data[74]``
  and the ``rst_n`` recovery path), no capacitance violation, and the sum
  memories' slews unchanged (A_ADDR[3] 0.64 ns, A_DIN[11] 0.63 ns and
  A_DIN[13] 0.61 ns against 0.60). Its slew and capacitance repair listed
  62 nets and changed none of them, which was not looked into.

Not run
-------

``make signoff`` from a clean checkout. The flow's eco stage for the top
with both rounds under ``stage.sh`` (its second round ran by hand, as
described above). The kit's extra DRC rules on the top.
