Fourth pass: the top's timing ECO on sign-off's terms, and the clock window
==========================================================================

The third pass left the top open on setup (-0.57 ns on 27 endpoints),
recovery (-0.004 ns on ``rst_n``), slew on 4 pins and capacitance on one,
with flat timing at -0.71 ns and the clock skew over both levels at
0.80 ns. This pass changes only the timing ECO on the routed top
(``flow/common/eco.tcl``, the eco stage of ``flow/stage.sh`` and the top's
ECO settings), and its last run gave SIGNOFF PASS at the top (run E,
07:16). Every run below starts from the third pass's routed top,
before its ECO, and uses the signed-off engine. Figures marked *flow* are
the ECO's own reading of the slow corner's scaled extraction, the others
come from ``signoff run`` or the project's own checks. The runs were made
in work areas of their own, each a copy of the checkout with the settings
named below.

Port budgets against the wrong register
---------------------------------------

The constraints refer every port budget to the register nearest the mean
clock arrival, which ``at_mean_arrival`` picks when the constraints are
read. Sign-off reads them after its extraction. The ECO read them before,
so its pick saw no wire delay. On the third pass's final top:

.. code-block:: text

   ECO session  reference u_config.order[0].value[2]$_DFF_PN0_/CLK       4.05 ns  rst_n recovery +0.26 ns
   sign-off     reference u_accumulator.wipe_address[2]$_DFFE_PN0P_/CLK  4.31 ns  rst_n recovery -0.004 ns

Every port path of the top was timed about 0.26 ns off in the ECO, which
is why the third pass's extra round by hand still left ``rst_n`` and
``frame_data[74]`` at -0.02 ns. The top's ECO now reads the extraction
first (``ACE_ECO_EXTRACTION_FIRST``).

Repair on an extraction
-----------------------

On the third pass's final top, ``repair_design`` found 8 slew and 54
capacitance violations and counted 62 nets repaired with no cell resized
or added. With the parasitics read from a SPEF, the resizer has no wire
model for a net that it would build (``EST-0027``), and every rebuffering
stops at ``RSZ-0075 makeBufferedNet failed``. The ECO now does three
things of its own.

- Each driver that still breaks a slew or capacitance limit at the slow
  corner is swapped for the next larger cell of its family. The engines'
  views give scalar setup and hold at their inputs, so their input pins
  are held to 0.6 ns of slew as well. Flat timing of the third pass had
  found an engine reset input at 1.62 ns of slew, behind a
  ``sg13g2_buf_1`` driving 258 fF, and 0.41 ns of setup lost inside the
  engine behind it (``u_core_reset.stage_2`` to
  ``u_engine_0/u_config.u_radius_gate.u_cell/SCE``).
- An SRAM output is buffered beside its pin when it breaks a limit or, in
  a round that adds cells, comes within 10% of its capacitance limit.
- Nets that a round adds have no parasitics until the next extraction, so
  the last round only resizes cells for setup and adds hold buffers. A
  trial of such a round on the third pass's final top read -0.566 ns
  before and +0.040 ns after 26 resized cells (*flow*).

Registers are left out of the driver sizing. The first run with it
resized 141 flops, most of them the dealer's load registers, which drive
the engines' inputs directly. That put 1,048 nets into the first round's
incremental global routing, which was still in maze routing after
27 minutes, and both runs were stopped (03:40). Without the registers the
round rerouted 588 nets and its global routing took under a minute. About
210 engine input pins, most of them driven straight from registers, stay
above 0.6 ns (211 at run C's last round, *flow*).

Clock window
------------

The top's tree was balanced on placement estimates. On the extraction the
engines' clock pins arrive 0.31 ns apart and the top's own sinks span
0.65 ns (*flow*, first round):

.. code-block:: text

   [INFO FLW-0951] Clock window: engine pins 2.268 2.578 2.415 2.447 ns, top sinks 4.027 to 4.679 ns, 123 buffers of 0.121 ns

In each round that adds cells, the ECO now puts buffers in front of every
engine clock pin up to the latest one, and in front of every gated branch
or SRAM clock pin of the top that starts before a 0.6 ns window ending at
the latest sink. The engine's own tree is taken as 1.59 to 2.06 ns from
its pin, which is what flat timing of the third pass gave for
``u_engine_1`` and ``u_engine_3``. Its view says 1.38 to 1.87 ns, because
the view is written from the nominal extraction behind an ideal clock
driver.

A first version adjusted the clock in the first round only. A buffer in
front of an engine pin takes that pin's load off the net above it, so
other branches came out earlier at the next extraction, ``u_sum``'s clock
pin by 0.1 ns to 4.004 ns, which would have left 0.75 ns (*flow*). Each
round that adds cells now corrects the one before, the SRAM clock pins
are included, and the ECO runs four rounds, the last of them resizing
only. In the run with the memory output buffers:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - round
     - engine pins (*flow*)
     - top sinks (*flow*)
     - buffers added
   * - 1
     - 2.268 to 2.578 ns
     - 4.027 to 4.679 ns
     - 5 at engine pins, 5 at gates
   * - 2
     - 2.466 to 2.644 ns
     - 4.120 to 4.759 ns
     - 2 at engine pins, 13 at gates, 1 at an SRAM
   * - 3
     - 2.583 to 2.671 ns
     - 4.027 to 4.773 ns
     - 2 at engine pins, 2 at SRAMs
   * - 4
     - 2.649 to 2.692 ns
     - 4.178 to 4.770 ns
     - none (report only)

Engine
------

The engine runs the same script with none of the new settings. Its final,
ECO and view stages were run again with the scripts as they stood at 03:47,
with the extraction order, driver sizing and clock window in them (03:47
to 04:00): the routed database, DEF, netlist, the three timing views and
the abstract came out byte-identical to those of the signed-off engine
(22:28 run), so its sign-off stands. The memory output and input port
steps came later. They are off for the engine as well, since their
settings are unset, but the engine was not run again with them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - top, slow corner unless named
     - A: three rounds
     - B: four rounds, clock window
     - C: B and memory output buffers
     - E: C and a buffer at the rst_n pin
   * - sign-off run
     - 04:19, whole
     - 05:04, whole
     - 05:46, whole, ``--record``
     - 07:16, whole, ``--record``
   * - verdict
     - FAIL (stale row, record), electrical open
     - FAIL (stale row, record), electrical open
     - OPEN (slack)
     - PASS, 30 checks
   * - setup slack
     - +0.032 ns
     - +0.032 ns
     - met
     - +0.117 ns
   * - recovery
     - met
     - met
     - -0.010 ns on ``rst_n``
     - met
   * - hold slack, fast corner
     - +0.050 ns
     - +0.050 ns
     - +0.050 ns
     - +0.048 ns
   * - slew and capacitance
     - 1 pin over (65.09 fF)
     - 1 pin over (65.07 fF)
     - none
     - none
   * - DRC and LVS
     - clean
     - clean
     - clean
     - clean
   * - flat timing, setup
     - -0.144 ns, 5 endpoints
     - -0.148 ns, 9 endpoints
     - -0.181 ns, 5 endpoints
     - -0.069 ns, 5 endpoints
   * - clock skew over both levels
     - 0.785 ns
     - 0.601 ns
     - 0.602 ns
     - 0.602 ns
   * - clock insertion
     - 4.769 ns
     - 4.793 ns
     - 4.810 ns
     - 4.804 ns
   * - cell area, placed cells
     - 566,579 um2, 25,852
     - 567,428 um2, 25,893
     - 567,758 um2, 25,915
     - 567,602 um2, 25,900

Run A had the extraction read first, the driver sizing and a last round
that only resizes, with three rounds in all. Its third round was started
again by hand with the stage's own commands for that round, after a stop
meant for another run ended both (04:08). It passed every sign-off check
but one: ``u_sumsq.u_macro/A_DOUT[6]`` drove 65.09 fF against the memory
pin's 64 fF, on a net whose one load no round had resized. The slack
check failed only on its pending row, whose misses were gone, and the
record check because the run was made without ``--record``.

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 126 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sumsq.u_macro/A_DOUT[6] 65.09 fF (at most 64)
   FAIL  slack        39 of 40 items passed, 130 s
           fail pending/*: nothing fails under the pending row ace_top:slack: remove the row
   PASS  lvs          11 of 11 items passed, 734 s
   PASS  drc          3 of 3 items passed, 769 s

Run B added the clock window and a fourth round. Sign-off read the same
memory output (65.07 fF) and nothing else, and the clock check over both
levels passed for the first time:

.. code-block:: text

   mode   corner           clock   sinks  early min  early max  late min  insertion  skew   result
   func   slow_1p08V_125C  clk     27136      3.733      4.261     4.191      4.793  0.601  PASS
   func   fast_1p32V_m40C  clk     27136      1.633      1.914     1.844      2.168  0.324  PASS

Run C buffered the memory outputs near their limit (5 in the first round,
1 in the second). Its whole run with ``--record`` passed 29 checks, DRC
with the main rules and LVS among them, and left one item open:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 234 s
           fail recovery/func/slow_1p08V_125C: -0.010099 ns (at least 0), rst_n to u_core_reset.stage_2$_DFF_PN0_/RESET_B; 2 of 920 endpoints miss, by 0.01682 ns in all
   PASS  lvs          11 of 11 items passed, 662 s
   PASS  drc          3 of 3 items passed, 819 s
   SIGNOFF OPEN ace_top (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, faults, record

``rst_n``'s input buffer (``input5116``) sits beside the synchronizer,
1,020 um up the spine from the pin on the south edge, so the port's own
driver runs the whole wire (272 fF, 0.39 ns), and the last round had
nothing left to resize (*flow*: -0.017 ns after it). A run D moved that
buffer and its antenna diode to the pin in the first round. Detailed
routing then left one antenna violation that five rounds of repair did
not clear, and the ECO stopped (``FLW-0943``, 06:13).

Run E leaves the buffer where it is and puts a ``sg13g2_buf_16`` at the
pin instead, for any input port whose only load is a buffer over 200 um
away on a path below the setup margin
(``ACE_ECO_PORT_BUFFER_DISTANCE``). In the first round that was ``rst_n``
alone, and the antenna repair of that round converged in three passes
(14, 4 and no diodes):

.. code-block:: text

   [INFO FLW-0955] Buffered rst_n beside its pin, 1050 um from its load (slack 0.018 ns)

The fourth round started at +0.08 ns of setup and -0.01 ns of hold
(*flow*), and its hold buffers cleared the latter. The whole run with
``--record`` gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 125 s
   PASS  slack        39 of 39 items passed, 126 s
   PASS  clocks       16 of 16 items passed, 183 s
   PASS  lvs          11 of 11 items passed, 768 s
   PASS  drc          3 of 3 items passed, 795 s
   figures: ... cell_area_um2=5.676e+05 wire_length_um=2.9128e+06 power_mw=165.37 period_ns=8.695 setup_slack_ns=0.11721 hold_slack_ns=0.0483 ...
   SIGNOFF PASS ace_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst setup path is now the accumulator's ``low_sum[30]`` at
+0.117 ns, the port register skew is 0.432 ns against 0.5, the clock-pin
slew 101 ps, the IR drop 0.09%, and the power on the workload 165.4 mW.

In runs C and E the third round's first reading was far below the
second round's last one (-1.55 and -1.48 ns, *flow*; run B read -0.45 ns
there), and it was back at -0.56 and -0.52 ns when the timing repair of
that round started, so one of the steps ahead of that repair (clock
window, repair_design, driver sizing) cleared it. Which path it was was
not traced.

The project's own checks on run E's final results pass, apart from flat
timing: scan shift through all twelve chains, the four-state reset
simulation at both levels, TopMetal2 spacing, the floorplan checks (the
top's own area at 54.6%) and the clock tree. Both port checks pass on its
final netlists, as they did on run C's:

.. code-block:: text

   REMAP PASS
   run test=workload: 1030 words, 21 records, identical
   run test=reset_min,verilator+rand+reset+2: 2234 words, 44 records, identical
   run test=random,seed=2: 792 words, 16 records, identical

All twelve runs gave identical result streams.

Flat timing
-----------

Flat timing still misses in every run, on the same few paths. In run E:

.. code-block:: text

   -0.069 u_accumulator.operand_sum[1]$_SDFF_PP0_ -> u_accumulator.low_sum[30]$_DFF_P_
   -0.052 rst_n -> u_core_reset.stage_2$_DFF_PN0_ (recovery)
   -0.034 u_accumulator.operand_square[0]$_DFF_P_ -> u_accumulator.low_square[32]$_DFF_P_

The port path differs from sign-off's because the flat session's
``at_mean_arrival`` picks its reference among all 27,136 registers of both
levels (a ``u_engine_3`` flop at 4.48 ns in run B), where sign-off picks
among the top's own (a ``u_store`` flop). The accumulator's paths differ
because of the cell library: flat timing reads the kit's Liberty in
``$PDK_ROOT`` (revision 0.1.4), while the flow and sign-off read the copy
that ships with the flow scripts (revision 0.1.3). Flat sessions on the
flow's copy, made by hand with the make variable for the slow corner's
libraries set to it, gave:

.. code-block:: text

   run C  -0.140 rst_n -> u_core_reset.stage_2$_DFF_PN0_ (recovery)
   run C  +0.122 u_accumulator.operand_sum[1]$_SDFF_PP0_ -> u_accumulator.low_sum[30]$_DFF_P_
   run E  -0.001 rst_n -> u_core_reset.stage_2$_DFF_PN0_ (recovery), the only miss

The accumulator's path then reads sign-off's figure. The flat check keeps
the kit's library, and its miss stands. Hold passes flat at every corner
(+0.045 ns slow, +0.010 ns fast in run E), and so does shift mode.

Not checked
-----------

- The kit's extra DRC rules were not run on the top, as before.
- The engine was not signed off again, since its results are
  byte-identical to those of the 22:28 run.
- ``make signoff`` from a clean checkout has not been run. Each run above
  was made stage by stage from the third pass's routed top.
- Which cell library revision the design should be signed off with was
  not settled. Both levels were built and signed off on the flow's copy
  (0.1.3), and only flat timing reads the kit's (0.1.4).
