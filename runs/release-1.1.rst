Release 1.1
===========

Release 1.1 is commit d0c0af4. ``make signoff SIGNOFF_FLAGS=--record`` ran
once, as one command, on a clean clone of that commit in an empty build
folder, from 09:53:04 to 14:22:27 (16,163 s, 4 h 29 min), and ended with
``make signoff: every level and check passed``. ``signoff run --release``
then ran at both levels on the same build, each started by a script of
its own with an output folder of its own, beside the command's last
steps.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - engine ``signoff run --record``
     - SIGNOFF PASS, 29 checks
   * - top ``signoff run --record``
     - SIGNOFF PASS, 30 checks
   * - own checks
     - OWN CHECKS PASS (nine checks), ANTENNA STRICT PASS
   * - ``port-remap-final``
     - REMAP PASS
   * - ``port-compare-final``
     - STREAMS IDENTICAL on all 12 runs
   * - ``make signoff``
     - every level and check passed (exit 0)
   * - engine ``signoff run --release`` (13:14 to 13:42)
     - SIGNOFF PASS, 30 checks
   * - top ``signoff run --release`` (13:43 to 14:15)
     - SIGNOFF PASS, 31 checks

Commit d0c0af4 differs from release 1.0 (eb96807) in these ways:

- The ECO's clock window reads each engine's tree from flat timing of each
  round's extraction, and buffers an engine pin until its earliest sink is
  inside the window (runs/clock-2.rst). Each engine clock pin that a window
  buffer takes over gets a diode beside it.
- The engine's abstract gives each input pin the gate area behind it, so
  that the top's antenna repair sees the engines' input gates
  (runs/antenna-2.rst).
- ``make signoff`` runs the strict antenna deck and both port checks beside
  the top's sign-off.

The engine's build is the same as release 1.0's. Its netlist and its
picture are identical, and its sign-off figures did not change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - top setup slack, slow corner (sign-off)
     - +0.206 ns
     - +0.226 ns
   * - top hold slack, fast corner (sign-off)
     - +0.050 ns
     - +0.050 ns
   * - engine setup / hold (sign-off)
     - +0.189 / +0.068 ns
     - +0.189 / +0.068 ns
   * - top cells (placed)
     - 25,860
     - 25,747
   * - top cell area
     - 566,481 um2
     - 564,596 um2
   * - top power
     - 164.62 mW
     - 164.43 mW
   * - static IR drop, engine / top
     - 0.068% / 0.071%
     - 0.068% / 0.071%
   * - port register skew, ``clk`` / ``rd_clk``
     - 0.357 / 0.235 ns
     - 0.356 / 0.232 ns
   * - flat setup, func slow / hold, func fast
     - +0.206 / +0.050 ns
     - +0.226 / +0.050 ns
   * - flat ``clk`` insertion / skew, slow corner
     - 4.899 / **0.712** ns
     - 4.865 / 0.613 ns
   * - flat ``rd_clk`` insertion / skew, slow corner
     - 2.316 / 0.369 ns
     - 2.311 / 0.361 ns
   * - strict antenna deck, worst ratio
     - **275.6** (2 shapes over 220)
     - 206.5 (none over 220, 4 standing)
   * - top utilization (floorplan check)
     - 54.5%
     - 54.4%
   * - ``make signoff``
     - 5 h 16 min, failed: own-checks
     - 4 h 29 min, passed

The flat clock check read:

.. code-block:: text

   mode   corner           clock   sinks  early min  early max  late min  insertion  skew   result
   func   slow_1p08V_125C  clk     27136      3.846      4.401     4.251      4.865  0.613  PASS
   func   slow_1p08V_125C  rd_clk    104      1.764      2.091     1.950      2.311  0.361  PASS
   func   fast_1p32V_m40C  clk     27136      1.675      2.001     1.851      2.212  0.360  PASS

The ECO's last round expected exactly this skew (FLW-0953, below). The
earliest sink is in the top (4.251 ns), the latest too (4.865 ns). The
engines' sinks lie from 4.25 to 4.84 ns.

Other sign-off figures
----------------------

From each level's ``report.json`` and the command's log:

.. list-table::
   :header-rows: 1

   * - figure
     - engine
     - top
   * - coverage, lines / branches
     - 99.1% / 99.0%
     - 99.3% / 98.9%
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - DRC markers
     - 0 (main and extra rules, 9,322 s)
     - 0 (main rules)
   * - LVS
     - pass
     - pass (engines and SRAMs as black boxes)
   * - TopMetal2 shapes
     - 0
     - 0

.. code-block:: text

   TM2 SPACING PASS: 0 TopMetal2 shapes, 0 wider than 5.0 um. No TopMetal2 shape is drawn in ace_top
   IHP: 18 memories, 239 clock gates (2 RM_IHPSG13_1P_256x64_c2_bm_bist, 16 RM_IHPSG13_1P_512x64_c2_bm_bist, 239 sg13g2_slgcp_1)
   REMAP PASS
   run test=random,seed=2,verilator+rand+reset+2,verilator+seed+11: 792 words, 16 records, identical
   STREAMS IDENTICAL
   ANTENNA STRICT PASS: 24 markers on 4 gate shapes, 0 over the limit (above 220 where the limit is 200), 4 standing

The outline did not change from release 1.0 (4,230.72 x 2,816.10 um for
the top, 1,924.32 x 1,360.80 um for the engine).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - minutes
     - release 1.0
   * - engine: synthesis to GDS, ECO, views
     - 09:53
     - 10:38
     - 45
     - 43
   * - engine: ``signoff run`` (beside the top's build)
     - 10:38
     - 13:14
     - 156
     - 161
   * - top: synthesis to global routing
     - 10:38
     - 10:55
     - 17
     - 14
   * - top: detailed routing
     - 10:55
     - 12:00
     - 65
     - 61
   * - top: final report and GDS
     - 12:00
     - 12:02
     - 2
     - 2
   * - top: ECO, six rounds with their reports
     - 12:02
     - 13:41
     - 99
     - 109
   * - views of both levels
     - 13:41
     - 13:43
     - 2
     - 2
   * - top: ``signoff run``
     - 13:43
     - 14:05
     - 22
     - 22
   * - own checks (strict antenna deck and port checks beside)
     - 14:05
     - 14:22
     - 17
     - 63

A CI run shared the machine from 10:44 to 10:58, and the two ``--release``
runs from 13:14 to 14:15.

Detailed routing repaired antennas in four rounds (76, 4, 1 and 1
violations, then none). With the engines' gate areas it found 76 after
the first pass, against 61 in release 1.0.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - entry setup / hold (ns)
     - cells changed
     - nets routed again
     - first violations
     - antenna rounds
   * - 1
     - -0.14 / -0.04
     - 188
     - 379
     - 3,094
     - 5 (9, 3, 4, 2, 1, then 0)
   * - 2
     - -1.84 / -0.02
     - 66
     - 124
     - 893
     - 0
   * - 3
     - -0.27 / +0.04
     - 8
     - 16
     - 32
     - 0
   * - 4
     - +0.23 / +0.05
     - 3
     - 4
     - 17
     - 0
   * - 5
     - +0.23 / +0.05
     - 0
     - 0
     - 0
     - 0
   * - 6
     - +0.23 / +0.05
     - 0
     - 0
     - 
     - 0

The clock window in each buffering round:

.. code-block:: text

   round 1: [INFO FLW-0951] Clock window: engine pins 2.580 2.693 2.468 2.422 ns (by name), trees 1.657-2.111 1.484-1.933 1.634-2.086 1.637-2.086 ns, top sinks 4.063 to 4.865 ns, 108 buffers of 0.125 ns
   round 1: [INFO FLW-0952] Clock window 4.265 to 4.865 ns: 6 buffers before engine pins, 8 before 6 clock gates, 4 before SRAM clock pins
   round 2: [INFO FLW-0951] Clock window: engine pins 2.569 2.682 2.637 2.697 ns (by name), trees 1.523-1.972 1.518-1.967 1.517-1.966 1.517-1.966 ns, top sinks 3.968 to 4.865 ns, 108 buffers of 0.124 ns
   round 2: [INFO FLW-0952] Clock window 4.265 to 4.865 ns: 5 buffers before engine pins, 0 before 0 clock gates, 3 before SRAM clock pins
   round 3: [INFO FLW-0952] Clock window 4.265 to 4.865 ns: 1 buffers before engine pins, 0 before 0 clock gates, 0 before SRAM clock pins
   round 4: [INFO FLW-0952] Clock window 4.265 to 4.865 ns: 1 buffers before engine pins, 0 before 0 clock gates, 0 before SRAM clock pins
   round 6: [INFO FLW-0953] Expected engine pins 2.872 2.785 2.839 2.795 ns, sinks 4.251 to 4.865 ns, skew 0.613 ns

In round 1 the trees below the pins spread from 1.48 to 1.66 ns to their
earliest sinks, with the slews at the pins before the window buffers. No
constant would have served all four engines.

Picture
-------

.. image:: release-1.1-ace_top.png

The engine's picture is release-1.0-ace_engine.png, which this build drew
again byte for byte.

What failed or was not checked
------------------------------

- Round 1 of the ECO needed all five antenna rounds that the script allows
  before it stops with an error. One more stubborn net would have stopped
  the build.
- Round 2 entered at -1.84 ns of setup. The path was not read, so its
  cause is not known. In release 1.0 the same kind of entry came from a
  hold buffer that round 1 had put on a long net. Round 3 entered at
  -0.27 ns and round 4 at +0.23 ns.
- The ECO's rounds 5 and 6 changed no cell. Each still ran detailed
  routing and the final report.
- The ``burst`` bench run (commit ef58a2a, after the release) is not in
  this build. This build's top sign-off caught 26 of 30 mutants, as in
  release 1.0.
- The library-revision comparison (``make flat-timing-kit``) ran by hand on
  this build after the command, from 14:23 to 14:32. On revision 0.1.4,
  four setup endpoints miss by up to 0.032 ns, one clock gate enable in
  each engine, and every endpoint is slower by up to 0.318 ns
  (integration notes, Library revision).
