Release-candidate run
=====================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
264ca78 with an empty build folder, from 21:47:45. It builds the engine,
starts the engine's sign-off, builds the top and the hand-off views of
both levels, and then runs the top's sign-off, the own checks and both
port checks. Commit 264ca78 carries the flow of run H with the fixes made
after it (scan enable buffer at the pin, reset-tree buffers removed by
name, readout synchronizer among its registers) and the two clock changes
of runs/clock-1.rst.

The command was stopped at 02:26:55, 30 s into the top's sign-off, 4 h
39 min after it began. An earlier version of this record said that it was
stopped in the top's ECO after round 4. The logs show that all six rounds,
the top's GDS and the views of both levels had finished by 02:26:12.

The rest of the command's sequence then ran by hand on the same build,
with the checkout moved to commit 11379aa, which changes only README.md,
runs/ and signoff/pending. The top's ``signoff run --record`` passed every
check except ``electrical``, which failed only because its pending row
had nothing under it. With that row removed, the top gave SIGNOFF PASS.
The own checks and both port checks passed. So every part of
``make signoff`` has passed on this build, but not as one command.

Timeline
--------

Times are the end times of the logs. A step starts when the one before it
ends.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - minutes
   * - engine: synthesis to GDS, ECO, views
     - 21:47
     - 22:17
     - 30
   * - engine: ``signoff run`` (beside the top's build)
     - 22:17
     - 00:17
     - 120, of which DRC with the extra rules 113
   * - top: synthesis to global routing
     - 22:17
     - 22:30
     - 13
   * - top: detailed routing
     - 22:30
     - 23:31
     - 61
   * - top: final report and GDS
     - 23:31
     - 23:33
     - 2
   * - top: ECO round 1 (207 nets to route again)
     - 23:33
     - 00:27
     - 54
   * - top: ECO round 2 (113 nets)
     - 00:29
     - 00:57
     - 28
   * - top: ECO round 3 (50 nets)
     - 00:59
     - 01:32
     - 33
   * - top: ECO round 4 (11 nets)
     - 01:34
     - 02:10
     - 36
   * - top: ECO round 5 (2 nets)
     - 02:12
     - 02:17
     - 5
   * - top: ECO round 6 (none)
     - 02:19
     - 02:22
     - 3
   * - top: final report and GDS
     - 02:22
     - 02:24
     - 2
   * - views of both levels
     - 02:24
     - 02:26
     - 2
   * - top: ``signoff run`` (stopped)
     - 02:26
     - 02:27
     - 0.5
   * - by hand, next session: top ``signoff run --record``
     - 02:39
     - 02:57
     - 18
   * - by hand: own checks, then both port checks
     - 02:57
     - 03:59
     - 62
   * - by hand: top ``signoff run`` with the pending row removed
     - 02:59
     - 03:21
     - 22

ECO rounds
----------

The rounds that buffer (1 to 4) took 33 to 54 minutes, the two that only
resize 3 and 5. Each buffering round's detailed routing began with about
9,000 violations, however few nets it routed again:

.. code-block:: text

   6_0_eco_4.log  [INFO FLW-0941] ECO reroutes 11 nets
                  [INFO DRT-0199]   Number of violations = 9102.   (0th iteration)
   6_0_eco_5.log  [INFO FLW-0941] ECO reroutes 2 nets
                  [INFO DRT-0199]   Number of violations = 29.     (0th iteration)

In those rounds the ECO takes the 1,236 antenna diodes off their nets for
``repair_design`` and puts them back after it. That happened after
``global_route -start_incremental``, so incremental global routing marked
every diode net as changed and routed it again, and detailed routing then
worked on all of them. Round 4 spent 16 of its 36 minutes in two
single-threaded guide-tile passes that held at 22 violations.

The fix (commit a3e97b3) takes the diodes off before incremental global
routing starts. Diodes of nets that the round routes again go back before
it ends, the others after it. A round of the buffering kind, run on this
build's final database in a copy with the fixed script, routed 4 nets
again and began detailed routing with 15 violations:

.. list-table::
   :header-rows: 1

   * - round on the final database
     - diodes off
     - nets routed again
     - violations, 0th iteration
     - minutes
   * - fixed script (copy, by hand)
     - 1,239, off before global routing starts
     - 4
     - 15
     - 7

The fixed script has not run as part of this build. In the fixed rounds,
timing repair no longer sees the diodes' pin capacitance (1.1 fF each),
which the next round's extraction has again.

Engine
------

.. image:: release-candidate-ace_engine.png
   :alt: Routed engine of the release-candidate run

``signoff run`` gave SIGNOFF PASS with 29 checks, among them DRC with the
extra rules (0 markers), LVS, mutants, the gate-level bench and IR drop.
``signoff run --release``, started by hand on the same build beside it,
gave SIGNOFF PASS with 30 checks in 25 min 25 s. At a release of over
10,000 cells it runs the main DRC rules only.

.. list-table::
   :header-rows: 1

   * - figure
     - release candidate
     - run G's engine (13:06)
   * - setup slack, slow corner
     - +0.189 ns
     - +0.320 ns
   * - hold slack, fast corner
     - +0.068 ns
     - +0.088 ns
   * - placed cells
     - 51,129
     - 51,006
   * - utilization
     - 54.6%
     - 54.5%
   * - IR drop
     - 0.068%
     - 0.06%
   * - power
     - 37.29 mW
     - 37.17 mW
   * - clock insertion from the pin, slow corner
     - 2.026 ns, skew 0.406 ns
     - not recorded
   * - mutants
     - 96.7% (control 90.0%)
     - 29 of 30

The engine's ECO took the design from +0.25 ns to +0.19 ns of setup at
the slow corner while repairing hold, and changed 161 cells.

Top
---

.. image:: release-candidate-ace_top.png
   :alt: Routed top of the release-candidate run

Each ECO round reads the extraction of the round before, scaled as
sign-off scales it, and prints its worst slack before it repairs:

.. list-table::
   :header-rows: 1

   * - round
     - setup (ns)
     - hold (ns)
     - cells changed
     - clock window (FLW-0952)
   * - 1
     - -0.26
     - -0.05
     - 93
     - 5 buffers before engine pins, 2 before 1 clock gate, 2 before SRAM
       clock pins; 31 slow clock pins taken over by 4 copies and 7 moved
       drivers
   * - 2
     - -0.27
     - +0.05
     - 56
     - 3 before engine pins, 4 before SRAM clock pins
   * - 3
     - +0.02
     - +0.04
     - 24
     - 1 before an SRAM clock pin
   * - 4
     - +0.15
     - +0.04
     - 4
     - none
   * - 5
     - +0.22
     - +0.05
     - 1
     - none
   * - 6
     - +0.22
     - +0.05
     - 0
     - none

Run H had entered its ECO at -0.48 ns. Global routing left -0.73 ns at
``u_sumsq.u_macro/A_DIN[57]`` before repair and +0.034 ns after it.

The top's sign-off with the pending row removed (``signoff run``, output
in a folder of its own, 02:59 to 03:21):

.. code-block:: text

   PASS  electrical   20 of 20 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ace_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release candidate
     - run H
   * - setup slack, slow corner
     - +0.224 ns
     - +0.220 ns
   * - hold slack, fast corner
     - +0.050 ns
     - +0.051 ns
   * - electrical
     - pass
     - 6 scan-enable pins over 2.507 ns, ``scan_en`` without a port buffer
   * - IR drop
     - 0.078%
     - 0.063%
   * - power
     - 164.34 mW
     - 
   * - placed cells (top's own)
     - 25,766
     - 25,872
   * - port register skew, functional mode, slow corner
     - ``clk`` 0.285 ns, ``rd_clk`` 0.217 ns
     - ``clk`` 0.260 ns, ``rd_clk`` 0.296 ns
   * - DRC, main rules
     - 0
     - 0
   * - mutants
     - 26 of 30, control 18 of 20
     - 26 of 30, control 18 of 20

The ``electrical`` row of signoff/pending was removed (commit eb96807).

Own checks
----------

``make own-checks`` on this build:

.. code-block:: text

   FLOORPLAN PASS: 20 checks on ace_engine
   FLOORPLAN PASS: 28 checks on ace_top
   SCAN SHIFT PASS
   FOUR STATE PASS: 5 control outputs known on every edge for 400 clk cycles after reset
   FOUR STATE PASS: 13 control outputs known on every edge for 400 clk cycles after reset
   FLAT TIMING PASS
   CLOCK TREE PASS
   TM2 SPACING PASS: 0 TopMetal2 shapes, 0 wider than 5.0 um. No TopMetal2 shape is drawn in ace_engine
   TM2 SPACING PASS: 0 TopMetal2 shapes, 0 wider than 5.0 um. No TopMetal2 shape is drawn in ace_top
   VIEWS CHECK PASS: ace_engine
   VIEWS CHECK PASS: ace_top
   ANTENNA STRICT PASS: 30 markers on 6 gate shapes, 0 over the limit (above 220 where the limit is 200), 6 standing
   OWN CHECKS PASS

Flat timing read +0.224 ns of setup at the slow corner and +0.050 ns of
hold at the fast corner in functional mode, equal to sign-off's figures.
The flat clock check, from the top's pin to every flop and SRAM clock pin
of both levels:

.. code-block:: text

   mode   corner           clock   sinks  early min  early max  late min  insertion  skew   result
   func   slow_1p08V_125C  clk     27136      3.806      4.372     4.207      4.832  0.625  PASS
   func   slow_1p08V_125C  rd_clk    104      1.803      2.118     1.993      2.341  0.348  PASS
   func   fast_1p32V_m40C  clk     27136      1.651      1.938     1.825      2.142  0.317  PASS
   func   fast_1p32V_m40C  rd_clk    104      0.745      0.898     0.823      0.992  0.169  PASS

Run H had read 0.810 ns of ``clk`` skew and 1.002 ns of ``rd_clk`` skew.

Port checks
-----------

``make port-remap-final`` found the 36 sky130 memories and 239 clock
gates of the reference netlist and the 18 IHP memories and 239 clock gates
of the final netlists in the remap table (REMAP PASS). ``make
port-compare-final`` ran the bench's twelve runs on the reference netlist
and on the final netlists of both levels, and every result stream was
identical (STREAMS IDENTICAL, 1,030 words in the workload run).

What was not checked
--------------------

- ``make signoff`` did not pass as one command on this build. Its last
  steps ran by hand in the next session, on the same build folder.
- The engine's own checks ran only as part of the top's.
- The top's DRC ran the main rules only, as sign-off does at a design of
  over 10,000 cells.
