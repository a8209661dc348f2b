Release 1.4
===========

Release 1.4 is commit 6e3ffaa. Its flow and RTL equal those of commit
e0c4493, which mends the ECO's relief of slow register clock pins, the
cause of release 1.3's clock miss. Commit 6e3ffaa changes only the
specification's words on the abort flag. ``make signoff
SIGNOFF_FLAGS=--record`` ran on a clone of 6e3ffaa from 15:20:27 to
16:35:03 (1 h 15 min), with every layout stage kept from the second build
described below, and ended with ``make signoff: no level or check failed;
open, listed in signoff/pending: sweep``. ``signoff run --release`` ran
at each level on the same build, with an output folder of its own
(``build/signoff-release/NAME``), started by a script once that level's
own sign-off had ended.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - engine ``signoff run --record`` (15:21 to 15:55)
     - SIGNOFF PASS, 29 checks
   * - engine ``signoff run --release`` (15:56 to 16:14)
     - SIGNOFF PASS, 30 checks
   * - top ``signoff run --record`` (15:55 to 16:17)
     - SIGNOFF PASS, 30 checks
   * - top ``signoff run --release`` (16:17 to 16:34)
     - SIGNOFF PASS, 31 checks
   * - own checks
     - OWN CHECKS OPEN: sweep, listed in signoff/pending; the flat clock
       check, FLAT TIMING and every other own check pass
   * - strict antenna deck
     - ANTENNA STRICT PASS, 6 gate shapes standing, none over 220
   * - ``port-remap-final``, ``port-compare-final``
     - REMAP PASS, STREAMS IDENTICAL
   * - ``make signoff``
     - no level or check failed; open: sweep (exit 0)

Commit 6e3ffaa differs from release 1.3 (fef1ddb) in these ways:

- The ECO relieves slow register clock pins by group on the routed tree
  (``relieve_routed_clock_pins`` in ``flow/common/eco.tcl``). Pins within
  100 um of each other form a group. The group nearest the driver stays on
  its net. A far group takes one buffer on the nearest clock net of the
  same root that has fewer than 8 loads, no memory load, and a load within
  200 um of the group's centre clocked within 0.1 ns of the input of the
  group's own driver. Failing that, it takes a branch from the nearest net
  up the tree with room, as many buffers deep as levels climbed, and
  failing that one buffer behind its own driver. A driver moves only when
  one group holds all of its loads.
- The ECO's clock window ends no later than ``ACE_ECO_CLOCK_LATEST`` (5.0
  ns at the top) and warns (FLW-0991) of the top sinks after it.
- The specification states which header after a core reset carries the
  abort flag (*Interface and behaviour*, Header word and *Core reset
  alone*).

The RTL and the tree step did not change, so every stage up to the routed
databases equals release 1.3's, and the engine's ECO, which found no slow
clock pin, came out as before.

Cause of release 1.3's clock miss
---------------------------------

Release 1.3's routed top entered the ECO with its registers clocked from
4.194 to 4.826 ns. Round 1 then relieved 22 register clock pins over
0.15 ns of slew with the tree step's relief, which copies a driver onto
far loads, moves a driver onto them, or buffers pins one by one. Five
flops within 30 um of each other on ``clknet_leaf_28_clk_regs`` took a
buffer each, and the leaf drivers
``clkbuf_4_11__f_u_accumulator.low_clk`` and ``clkbuf_leaf_24_clk_regs``
moved 480 and 300 um. Round 2 entered with its latest sink at 5.291 ns
(``u_merger.word_accumulate``, behind one of those buffers). The ECO's
clock window ends at the latest sink, so round 2 delayed the rest of the
tree to meet it, and the engine pins moved from 2.6 to 2.9 ns up to 3.2
to 3.3 ns. From release 1.3's ECO logs:

.. code-block:: text

   round 1  FLW-0951 top sinks 4.194 to 4.826 ns
            FLW-0942 22 register clock pins over 0.15 ns of slew: 4 copies of
                     their drivers, 2 drivers moved, 5 pin buffers
   round 2  FLW-0951 engine pins 2.649 2.918 2.565 2.928 ns, top sinks 4.173 to 5.291 ns
            FLW-0952 Clock window 4.691 to 5.291 ns: 15 buffers before engine pins,
                     171 before 101 clock gates, 8 before SRAM clock pins
   round 3  FLW-0953 Expected engine pins 3.233 3.256 3.293 3.246 ns,
                     sinks 4.436 to 5.339 ns, skew 0.902 ns

The flat check then read 5.338 ns insertion and 0.902 ns skew. The pull
after the tree, the first suspect in the release 1.3 record, is cleared
by the first figure: in the ECO's first clock window the routed top's
sinks lay from 4.194 to 4.826 ns, inside the limits. The logs of release
1.3's ECO rounds were read for this.

Builds before the release
-------------------------

Both builds ran ``make signoff SIGNOFF_FLAGS=--record`` in the release 1.3
clone and build folder, so every stage up to the ECO was kept.

The first build (commit f8658be) had the grouped relief without the
search for a nearby net. Its four far groups took branches from nets up
the tree. The branch for ``u_store.read_select[11]`` came from
``clknet_3_3_0_clk_regs``, one level up, whose driver stands 1,500 um
away, and the clock window, now capped at 5.0 ns, reported later sinks
from round 2 on. The build was stopped in round 4.

.. code-block:: text

   round  entry setup / hold (ns)   relief                             latest sink
   1      -0.27 / 0.00              22 pins: 12 left, 4 up the tree     4.936 (window)
   2      -0.09 / -0.09             5 pins: 1 up the tree               5.088, 9 after 5.0
   3      +0.13 / -0.01             none                                5.189, 13 after 5.0
   4      +0.18 / +0.05             none                                5.191, 13 after 5.0

Commit e0c4493 adds the search for a nearby net. Its message says that
the first build's branch came from two levels up the tree; it came from
one. Replayed on release 1.3's routed top, the relief took the same 22
pins as 12 left on their driver, 3 branches from nearby nets and 1 from a
net up the tree, and hung ``u_store.read_select[11]`` on
``clknet_3_6_0_clk_regs``, whose driver stands 200 um away.

The second build (commit e0c4493, 06:30 to 08:04) ran the ECO, the views,
both sign-offs, the own checks and both port checks, and ended with
``make signoff: no level or check failed; open, listed in
signoff/pending: sweep``. Its figures written by ``--record`` were in a
clone that was lost before they landed, so the release run repeated the
sign-off on its stages. The release's ECO figures below are that build's.

.. code-block:: text

   round  entry setup / hold (ns)   relief                                   cells   nets routed again
   1      -0.27 / 0.00              22 pins: 12 left, 3 nearby, 1 up-tree     215     439
   2      +0.15 / +0.01             5 pins: 1 nearby                           30      53
   3      +0.23 / +0.02             none                                       27      52
   4      +0.23 / +0.05             none                                        1       2
   5      +0.23 / +0.05             none                                        0       0

The clock window of each round (FLW-0953) expected the top's sinks from
4.402 to 4.936, 4.381 to 4.896, 4.356 to 4.894 and 4.349 to 4.894 ns,
and no round reported a sink after 5.0 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - flat ``clk`` insertion / skew, slow corner
     - 5.338 / 0.902 ns (FAIL against 5.1 / 0.7)
     - 4.894 / 0.544 ns (PASS)
   * - flat ``clk`` insertion / skew, fast corner
     - not recorded
     - 2.228 / 0.292 ns (PASS)
   * - top setup, slow corner / hold, fast corner (sign-off)
     - +0.022 / +0.051 ns
     - +0.230 / +0.051 ns
   * - engine setup / hold (sign-off)
     - +0.519 / +0.062 ns
     - +0.519 / +0.062 ns
   * - flat setup / hold, functional mode
     - not recorded
     - +0.230 / +0.051 ns
   * - top / engine placed cells
     - 25,952 / 51,152
     - 25,406 / 51,152
   * - top power
     - 166.78 mW
     - 164.17 mW
   * - static IR drop, engine / top
     - 0.082% / 0.104%
     - 0.082% / 0.104%
   * - slowest DRC deck, engine / top
     - ``extra0`` 1,398 s / ``back`` 220 s
     - ``extra0`` 1,704 s / ``back`` 208 s

The own clock check read:

.. code-block:: text

   Clock insertion delay and skew in ns, limits 5.1 and 0.7
   mode   corner           clock   sinks  early min  early max  late min  insertion  skew   result
   func   slow_1p08V_125C  clk     27137      3.935      4.428     4.350      4.894  0.544  PASS
   func   slow_1p08V_125C  rd_clk    104      1.593      1.718     1.760      1.899  0.139  PASS
   func   fast_1p32V_m40C  clk     27137      1.752      2.016     1.936      2.228  0.292  PASS
   func   fast_1p32V_m40C  rd_clk    104      0.675      0.707     0.746      0.781  0.036  PASS

   Arrival range at each level
   mode   corner           clock   level       sinks  early min  late max
   func   slow_1p08V_125C  clk     top          5385      3.935     4.838
   func   slow_1p08V_125C  clk     u_engine_0   5438      3.986     4.855
   func   slow_1p08V_125C  clk     u_engine_1   5438      4.021     4.894
   func   slow_1p08V_125C  clk     u_engine_2   5438      3.941     4.805
   func   slow_1p08V_125C  clk     u_engine_3   5438      4.017     4.888

Picture
-------

.. image:: release-1.4-ace_top.png

The engine's picture from this build is the same file, byte for byte, as
release 1.3's:

.. image:: release-1.3-ace_engine.png

What failed or was not checked
------------------------------

- The gather sweep fails at 1.073 samples per cycle, as listed in
  ``signoff/pending``.
- After the top's tree, the tree step still relieves slow clock pins one
  by one and moves drivers (``flow/common/clock_pin_slew.tcl``). Its
  grouping loop is repeated in ``flow/common/eco.tcl``. That file is an
  input of the tree stage of both levels, so changing it runs the tree,
  routing and ECO of both levels again; it was left for the next layout.
- The comment above ``relieve_routed_clock_pins`` in
  ``flow/common/eco.tcl`` tells of the builds that led to it, which
  belongs in this record. Editing it would run the ECO of both levels
  again, so it was left for the next layout as well.
- The replay of the relief on release 1.3's routed top kept the old
  parasitics of the nets that it changed, so its arrival estimates were
  used only to choose the design of the relief, not as results.
- The top's IR drop stays at 0.104% (VDD, at ``clkbuf_leaf_21_clk``), as
  in release 1.3, against 0.067% in release 1.2. Its cause was not traced.
- Under ``--release`` the mutant draw counts the design's own bench alone:
  engine 28 of 30 and 17 of 20, top 26 of 30 and 18 of 20, against 29 /
  18 and 27 / 18 with the extra benches. Both pass their bars. The
  survivors are those listed in the mutant record.
- The stages of this release were built in the build folder of release
  1.3's clone, over release 1.3's builds and the two above, not in an
  empty build folder. A stage is kept only when the content of its inputs
  is unchanged, but no build of commit 6e3ffaa from an empty folder has
  run.
