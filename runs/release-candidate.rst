Release-candidate run
=====================

``make signoff SIGNOFF_FLAGS=--record`` ran once, as one command, on a
clean clone of commit 264ca78 with an empty build folder, from 21:47:45.
It builds the engine, starts the engine's sign-off, builds the top and the
hand-off views of both levels, and then runs the top's sign-off, the own
checks and both port checks. Commit 264ca78 carries the flow of run H with
the fixes made after it (scan enable buffer at the pin, reset-tree buffers
removed by name, readout synchronizer among its registers) and the two
clock changes of runs/clock-1.rst.

The run did not finish. The engine's part is complete: SIGNOFF PASS, and
SIGNOFF PASS again with ``--release``. The top had finished four of its ECO's
six rounds when the run was stopped, 4 h 40 min after it began, so the
top's sign-off, the own checks and the port checks did not run on it. The
figures for the top below come from the databases between rounds, read
by the project's own sessions, and are not sign-off's.

Timeline
--------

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
   * - top: ECO round 1
     - 23:33
     - 00:27
     - 54
   * - top: ECO round 2
     - 00:29
     - 00:57
     - 28
   * - top: ECO round 3
     - 00:59
     - 01:33
     - 34
   * - top: ECO round 4 (11 nets to route again)
     - 01:34
     - 02:19
     - 45

The ECO's finished rounds took 28 to 54 minutes each (45 for round 4,
which routed 11 nets again), where run H's
took 5 to 21. Round 1's detailed routing began with 7,898 violations on 207 rerouted
nets and needed six iterations and an antenna round. The first round moved
seven clock drivers and added four copies (runs/clock-1.rst), whose clock
nets were routed again with everything beside them. That cause is
inferred from the log, not traced.

Engine
------

.. image:: release-candidate-ace_engine.png
   :alt: Routed engine of the release-candidate run

``signoff run`` gave SIGNOFF PASS with 29 checks, among them DRC with the
extra rules (0 markers), LVS, mutants, the gate-level bench and IR drop.
``signoff run --release``, started by hand on the same build beside it, gave SIGNOFF PASS
with 30 checks in 25 min 25 s; at a release of over 10,000 cells it runs
the main DRC rules only.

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
the slow corner while repairing hold, and changed 161 cells. Its figures
are in runs/signoff.csv (``--record``).

Top
---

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
     - 
     - 4
     - none

Run H had entered its ECO at -0.48 ns. Global routing left -0.73 ns at
``u_sumsq.u_macro/A_DIN[57]`` before repair and +0.034 ns after it (run H:
+0.133 ns).

The flat clock check (``scripts/flat_timing.mk clock-tree-check``) on the
database after round 2, with this build's engine, passed at 0.629 ns of
``clk`` skew and 4.822 ns of insertion at the slow corner, where run H had
read 0.810 ns on its final database (runs/clock-1.rst). ``rd_clk`` read
0.349 ns against run H's 1.002 ns, with the readout synchronizer now among
its registers.

On the same database, an OpenSTA session at the slow corner in shift mode
found no pin over its slew limit, and ``scan_en`` drives one load, the
``scan_en_buffer`` (sg13g2_buf_4) that scan stitching now puts at the pin.
Run H's sign-off had failed electrical on six scan-enable pins over
2.507 ns and on ``scan_en`` without a port buffer. This is the project's
own session, not sign-off's electrical check.

The engine's clock pins came out of the tree 0.30 ns apart because of the
tree hook's balancing (runs/clock-1.rst). The ECO's window evened them in
two rounds.

What was not checked
--------------------

- The top's sign-off, the own checks (scan shift, four-state, flat
  timing, clock tree, TopMetal2, floorplan, strict antenna deck, views
  check) and both port checks, since the run was stopped in the top's ECO.
- The top's final database: the flat clock check ran after ECO round 2 of
  six.
- The engine's own checks ran only as part of the top's, so none ran on
  this engine.
- No layout picture of the top, since it has no final database.
