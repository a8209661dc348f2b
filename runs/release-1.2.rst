Release 1.2
===========

Release 1.2 is commit 8bd984d. ``make signoff SIGNOFF_FLAGS=--record`` ran
once, as one command, on a clean clone of that commit in an empty build
folder, from 06:35:11 to 10:33:09 (3 h 58 min), and ended with ``make
signoff: every level and check passed``. ``signoff run --release`` ran at
each level on the same build, with an output folder of its own
(``build/signoff-release/NAME``), started by a script once that level's
own sign-off had ended.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - engine ``signoff run --record`` (07:20 to 08:02)
     - SIGNOFF PASS, 29 checks
   * - engine ``signoff run --release`` (08:03 to 08:24)
     - SIGNOFF PASS, 30 checks
   * - top ``signoff run --record`` (09:54 to 10:14)
     - SIGNOFF PASS, 30 checks
   * - top ``signoff run --release`` (10:14 to 10:32)
     - SIGNOFF PASS, 31 checks
   * - own checks
     - OWN CHECKS PASS, ANTENNA STRICT PASS
   * - ``port-remap-final``, ``port-compare-final``
     - REMAP PASS, STREAMS IDENTICAL on all 12 runs
   * - ``make signoff``
     - every level and check passed (exit 0)

Commit 8bd984d differs from release 1.1 (d0c0af4) in these ways:

- Decap cells fill the rows of both levels after routing and antenna
  repair, 0.3 um clear of signal Metal1, and the ECO lays them again.
- The ECO ends with the round before one that changes no cell. Its
  antenna repair keeps diodes off free row space under signal Metal1.
  Nets that a round changes or adds are timed on placement estimates with
  the extraction rules' layer values, and the extraction is read again
  once the antenna diodes are off their nets (runs/development-1.2.rst).
- Timing views without derates, in functional and shift mode.
- The latency probe counts from the coordinate generator's handshake.
- Patience 8 at both levels, and ``make deck-times``.

The RTL did not change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - engine setup / hold (sign-off)
     - +0.189 / +0.068 ns
     - +0.519 / +0.062 ns
   * - top setup, slow corner / hold, fast corner (sign-off)
     - +0.226 / +0.050 ns
     - +0.235 / +0.028 ns
   * - engine / top cells (placed)
     - 51,129 / 25,747
     - 51,152 / 25,739
   * - top cell area
     - 564,596 um2
     - 564,618 um2
   * - engine / top power
     - 37.28 / 164.43 mW
     - 37.35 / 164.61 mW
   * - static IR drop, engine / top
     - 0.068% / 0.071%
     - 0.082% / 0.067%
   * - port register skew at the top, ``clk`` / ``rd_clk``
     - 0.356 / 0.232 ns
     - 0.133 / 0.222 ns
   * - flat setup, func slow / hold, func fast
     - +0.226 / +0.050 ns
     - +0.235 / +0.028 ns
   * - flat ``clk`` insertion / skew, slow corner
     - 4.865 / 0.613 ns
     - 4.698 / 0.552 ns
   * - flat ``rd_clk`` insertion / skew, slow corner
     - 2.311 / 0.361 ns
     - 2.376 / 0.356 ns
   * - strict antenna deck
     - none over 220, 4 standing (worst 206.5)
     - none over 220, 6 standing
   * - mutants, engine / top (all)
     - 29 / 26 of 30
     - 29 / 27 of 30
   * - slowest DRC deck, engine / top
     - not measured
     - ``extra0`` 2,015 s / ``back`` 248 s
   * - ``make signoff``
     - 4 h 29 min
     - 3 h 58 min

Hold at the top is 22 ps lower than in release 1.1. The ECO's hold margin
is 0.05 ns, and the extraction after each round read its worst hold
endpoints 10 to 20 ps under what the round's estimates had given.

The flat clock check read:

.. code-block:: text

   mode   corner           clock   sinks  early min  early max  late min  insertion  skew   result
   func   slow_1p08V_125C  clk     27136      3.751      4.251     4.146      4.698  0.552  PASS
   func   slow_1p08V_125C  rd_clk    104      1.828      2.150     2.021      2.376  0.356  PASS
   func   fast_1p32V_m40C  clk     27136      1.630      1.903     1.802      2.103  0.301  PASS

and the strict antenna deck:

.. code-block:: text

   STANDS Ant.b_Metal2 ratio 202.6 against 200 at (1374.080, 1173.062) in ace_engine
   ANTENNA STRICT PASS: 32 markers on 6 gate shapes, 0 over the limit (above 220 where the limit is 200), 6 standing

Other sign-off figures
----------------------

From each level's ``report.json``, the own checks and the port checks:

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
     - 27 of 30 / 18 of 20
   * - DRC markers
     - 0 (862 rules, main and extra)
     - 0 (590 rules, main)
   * - LVS
     - pass (189,940 instances, 51,500 nets)
     - pass (75,014 instances, 25,062 nets)
   * - utilization (floorplan check)
     - 54.6%
     - 54.4% of its own area

.. code-block:: text

   TM2 SPACING PASS: 0 TopMetal2 shapes, 0 wider than 5.0 um. No TopMetal2 shape is drawn in ace_engine
   TM2 SPACING PASS: 0 TopMetal2 shapes, 0 wider than 5.0 um. No TopMetal2 shape is drawn in ace_top
   IHP: 18 memories, 239 clock gates (2 RM_IHPSG13_1P_256x64_c2_bm_bist, 16 RM_IHPSG13_1P_512x64_c2_bm_bist, 239 sg13g2_slgcp_1)
   REMAP PASS
   run test=workload: 1030 words, 21 records, identical
   STREAMS IDENTICAL

The outline did not change (4,230.72 x 2,816.10 um for the top,
1,924.32 x 1,360.80 um for the engine; die areas 11,914,131 and
2,618,615 um2 in the reports).

DRC decks
---------

From ``make deck-times`` on the release build (each deck's log):

.. code-block:: text

   DECK back: 07:35:37 to 07:42:21, 404 s
   DECK extra0: 07:27:12 to 08:00:48, 2015 s
   DECK extra1: 07:27:12 to 07:34:16, 423 s
   DECK extra2: 07:27:13 to 07:41:13, 841 s
   DECK extra3: 07:46:47 to 08:01:30, 883 s
   DECK extra4: 07:27:12 to 07:40:47, 814 s
   DECK extra5: 07:41:50 to 07:49:29, 460 s
   DECK front: 07:44:48 to 07:51:12, 384 s
   DECK wells: 07:43:20 to 07:46:43, 203 s
   DECK TIMES: slowest deck extra0, 2015 s
   DECK back: 10:05:31 to 10:09:39, 248 s
   DECK front: 10:05:31 to 10:09:32, 241 s
   DECK wells: 10:05:31 to 10:08:19, 167 s
   DECK TIMES: slowest deck back, 248 s

The engine's DRC check took 2,559 s in all. Patience 8 gives 480 minutes,
over eight times the slowest deck here.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - minutes
   * - engine: synthesis to GDS
     - 06:35
     - 07:04
     - 29
   * - engine: ECO (one round) and views
     - 07:04
     - 07:19
     - 15
   * - engine: ``signoff run`` (beside the top's build)
     - 07:20
     - 08:02
     - 42
   * - top: synthesis to global routing
     - 07:19
     - 07:37
     - 18
   * - top: detailed routing
     - 07:37
     - 08:50
     - 73
   * - top: final report and GDS
     - 08:50
     - 08:53
     - 3
   * - top: ECO, five rounds and a sixth without change
     - 08:53
     - 09:52
     - 59
   * - top: views
     - 09:52
     - 09:53
     - 1
   * - top: ``signoff run``
     - 09:54
     - 10:14
     - 20
   * - own checks (strict antenna deck and port checks beside)
     - 10:14
     - 10:33
     - 19

The engine's ``--release`` run shared the machine with the top's detailed
routing, and the top's with the own checks.

ECO rounds
----------

The engine's ECO ran one round: entry +0.25 / -0.05 ns, 179 hold
endpoints under its margin of 0.1 ns, 200 cells changed, one antenna
round on one net.

The top's:

.. list-table::
   :header-rows: 1

   * - round
     - entry setup / hold (ns)
     - hold endpoints under 0.05 ns
     - cells changed
     - nets routed again
     - antenna rounds
   * - 1
     - -0.18 / +0.01
     - 13
     - 74
     - 162
     - 1 (3 nets)
   * - 2
     - -0.21 / +0.04
     - 15
     - 30
     - 59
     - 0
   * - 3
     - +0.07 / +0.04
     - 15
     - 24
     - 46
     - 0
   * - 4
     - +0.24 / +0.04
     - 18
     - 24
     - 43
     - 0
   * - 5
     - +0.24 / +0.03
     - 5
     - 3
     - 6
     - 0
   * - 6
     - +0.24 / +0.03
     - 2 (none repaired)
     - 0
     - 0
     - 0

Every round ended with at least four of the five antenna rounds to spare.
Round 1's setup repair stopped at -0.224 ns on the clock-gate enable of
``u_store.entry[10]`` (RSZ-0062), and round 2's repair took it to +0.175 ns on
its own timing. Round 6 found two hold endpoints
under the margin and changed nothing, so the ECO ended with round 5.

Picture
-------

.. image:: release-1.2-ace_top.png

.. image:: release-1.2-ace_engine.png

What failed or was not checked
------------------------------

- Nothing failed in this run. It ran on one machine of the kind, so it
  does not show by itself that the engine's DRC finishes inside its
  time-out on the machine where release 1.1's did not.
- The top's hold margin came down to +0.028 ns. The estimates still
  read a few hold endpoints 10 to 20 ps better than the next extraction.
- The engine's VDD drop rose from 0.068% to 0.082% with the decap cells.
  The cause was not traced.
- The top's shift mode is timed with the engines' functional views.
