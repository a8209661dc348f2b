Release 1.3
===========

Release 1.3 is commit fef1ddb. It repairs the abort flag of the result
header and lists the gather rate as a miss. ``make signoff
SIGNOFF_FLAGS=--record`` ran on a clone of that commit from 01:43:16 to
03:40:07 (1 h 57 min, with the stages kept as described below) and ended with ``make signoff: failed: own-checks``. ``signoff run --release`` ran at
each level on the same build, with an output folder of its own
(``build/signoff-release/NAME``), started by a script once that level's
own sign-off had ended.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - engine ``signoff run --record``
     - SIGNOFF PASS, 29 checks
   * - engine ``signoff run --release``
     - SIGNOFF PASS, 30 checks
   * - top ``signoff run --record``
     - SIGNOFF PASS, 30 checks
   * - top ``signoff run --release``
     - SIGNOFF PASS, 31 checks
   * - own checks
     - OWN CHECKS FAIL: clock-tree-check (the sweep also fails, as listed)
   * - strict antenna deck
     - ANTENNA STRICT PASS, 6 gate shapes standing, none over 220
   * - ``port-remap-final``, ``port-compare-final``
     - REMAP PASS, STREAMS IDENTICAL
   * - ``make signoff``
     - failed: own-checks (exit 2)

Commit fef1ddb differs from release 1.2 (8bd984d) in these ways:

- The result FIFO sets the abort flag again when a readout reset flushes
  it while no record written since the core reset has been reported
  taken. One flop and three gates in ``ace_result_write``.
- The gather sweep covers degenerate and skewed maps and fails below 1.1
  samples per cycle. ``signoff/pending`` lists it, and the own checks
  report a listed failing check as open.
- Before the repair after the tree, the top pulls the gates and buffers of
  setup paths under -0.2 ns to the centre of their other pins.
- The ECO's setup-only rounds size unlocked cells.
- Stage keys leave out ``SIGNOFF_FLAGS`` and keep the pull's settings to
  the tree stage.

The engine's RTL did not change, and its layout came out as in release
1.2: the same setup and hold slack (+0.519 / +0.062 ns) and power
(37.35 mW), on another machine of the kind.

Builds before the release
-------------------------

The build folder was first filled by ``make engine`` on 2eeffaf (20:47 to
21:29), whose engine inputs equal the release's. Three top builds
followed in the same clone. The stage keys kept every engine stage and
the top's stages up to the one whose inputs changed.

The first top build (commit 31e3e1d) reached the ECO. Its placement left
the high half of the accumulator's carry chain over ``u_engine_2``, and
legalization put those gates and buffers in the clock channel along the
south edge, up to 340 um west of the spine. The chain from
``u_accumulator.sum_captured[33]`` to ``u_sum`` ``A_DIN[62]`` ran out to
that channel and back twice:

.. code-block:: text

   timing after placement: wns_ns -2.390 tns_ns -29.384
     1.020  _13643_/Y (sg13g2_inv_1)        at (1,793.8, 34.0)
     0.823  _13645_/Y (sg13g2_nor2_2)
     1.225  _13647_/Y (sg13g2_nor2_2)
     0.366  place11887/X (sg13g2_buf_16)    at (1,619.0, 34.0)
   repair after the tree: wns max -1.59, tns max -13.74
   ECO entries (setup): -1.40, -1.36, -1.29, -1.27, -1.21, -1.21 ns

Placement is repeatable, so the cause was read on this build. Global
placement had put these cells over the engine, where no free row lies,
and the hook that moves logic cells from over the west engines into the
spine leaves buffers and inverters alone. A version of that hook that
moved every cell over an engine or in the south channel into the spine,
buffers and inverters too, made it worse in a scratch build (-2.084 ns at
placement), because the spine beside the sum memories has no free row
either, and legalization then sent three of the accumulator's capture
flops up to 800 um west. That change was not kept.

What moved the path was a pull after the tree (``flow/ace_top/
critical_pull.tcl``). Each gate or buffer on a setup path under -0.2 ns
that stands over 100 um from the centre of its other pins is moved there,
and legalization finds it the nearest free site. On the first build's
placement (a scratch build, identical at placement):

.. list-table::
   :header-rows: 1

   * - after the tree
     - first build
     - with the pull
   * - pull pass 1
     - none
     - 46 of 152 cells moved, worst -1.380 ns
   * - pull pass 2
     - none
     - 8 of 89 cells moved, worst -1.208 ns
   * - after the repair
     - -1.59 ns (TNS -13.74)
     - -0.04 ns (TNS -0.16)
   * - global route, after its repair
     - -1.832 ns
     - -0.199 ns

The second top build (commit fa39706) entered the ECO at -0.27 / 0.00 ns
and round 4 at +0.02 / +0.04 ns. Round 5, the first that only sizes for
setup, stopped with ``[ERROR ODB-0359] Attempt to change the origin of
LOCKED instance rebuffer15383``: sizing a cell up moved its origin, and
every unchanged cell was locked for the whole repair. Those rounds now
size with the cells placed and lock them again before legalization. The
engine's ECO runs only buffering rounds, so it does not reach that code,
and its ECO and views came out as before.

The release build is the third. It kept the second build's top stages up
to the final report, since their inputs did not change, and ran the ECO
again from round 1.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - top setup, slow corner / hold, fast corner (sign-off)
     - +0.235 / +0.028 ns
     - +0.022 / +0.051 ns
   * - engine setup / hold (sign-off)
     - +0.519 / +0.062 ns
     - +0.519 / +0.062 ns
   * - top / engine placed cells
     - 25,739 / 51,152
     - 25,952 / 51,152
   * - top power
     - 164.61 mW
     - 166.78 mW
   * - static IR drop, engine / top
     - 0.082% / 0.067%
     - 0.082% / 0.104%
   * - flat ``clk`` insertion / skew, slow corner
     - 4.698 / 0.552 ns
     - 5.338 / 0.902 ns (FAIL against 5.1 / 0.7)
   * - slowest DRC deck, engine / top
     - ``extra0`` 2,015 s / ``back`` 248 s
     - ``extra0`` 1,398 s / ``back`` 220 s

The own clock check read:

.. code-block:: text

   FAIL func slow_1p08V_125C: clk insertion delay 5.338 ns > 5.1
   FAIL func slow_1p08V_125C: clk skew (late) 0.902 ns > 0.7
   FAIL func slow_1p08V_125C: clk skew (early) 0.816 ns > 0.7
   CLOCK TREE FAIL

The ECO's clock window had already shown it in the second build's last
round: ``top sinks 4.436 to 5.337 ns ... skew 0.902 ns``. Sign-off's own
clock figures count only the top's registers (``clock_skew_ns`` 0.859).
The cause was traced for release 1.4 (``release-1.4.rst``, Cause of
release 1.3's clock miss): the ECO's first round relieved slow register
clock pins by moving leaf drivers and buffering single flops, one branch
reached 5.291 ns, and the clock window delayed the rest of the tree to
meet it. The pull after the tree was not the cause.

ECO rounds of the release build, from each round's timing on the
extraction: six rounds, the sixth changed nothing.

.. code-block:: text

   round  entry setup / hold (ns)   cells changed   nets routed again
   1      -0.27 / 0.00               220             444
   2      -0.24 / -0.09              487             819
   3      +0.03 / +0.02               98             195
   4      +0.02 / +0.04                9              16
   5      +0.02 / +0.05                3               6
   6      +0.02 / +0.05                0               0

Picture
-------

.. image:: release-1.3-ace_top.png

.. image:: release-1.3-ace_engine.png

What failed or was not checked
------------------------------

- The flat clock check fails: insertion 5.338 ns and skew 0.902 ns
  against 5.1 and 0.7. It is listed in ``signoff/pending``, so release 1.3
  is not signed off.
- The gather sweep fails at 1.073 samples per cycle, as listed.
- Top setup margin fell to +0.022 ns.
- The top's IR drop rose from 0.067% to 0.104%, not traced.
- The release build kept stages from the earlier builds in the same clone
  whose inputs were unchanged. It did not start from an empty build folder.
