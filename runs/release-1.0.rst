Release 1.0
===========

Release 1.0 is commit eb96807. ``make signoff SIGNOFF_FLAGS=--record`` ran
once, as one command, on a clean clone in an empty build folder, from
02:55:21 to 08:11:07. The clone was made at commit a3e97b3 and moved to
eb96807 at 02:59, while the engine was in synthesis and before any step
had read the one file that differs (signoff/pending). ``signoff run
--release`` then ran at both levels on the same build, each started by
hand with an output folder of its own.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - engine ``signoff run --record``
     - SIGNOFF PASS, 29 checks
   * - top ``signoff run --record``
     - SIGNOFF PASS, 30 checks
   * - own checks
     - FAIL: ``clock-tree-check`` (``clk`` skew 0.712 ns) and
       ``antenna-strict-top`` (ratio 275.6); the other eight pass
   * - ``port-remap-final``
     - REMAP PASS
   * - ``port-compare-final``
     - STREAMS IDENTICAL on all 12 runs
   * - ``make signoff``
     - failed: own-checks (exit 2 after 5 h 16 min)
   * - engine ``signoff run --release``
     - SIGNOFF PASS, 30 checks
   * - top ``signoff run --release``
     - SIGNOFF PASS, 31 checks

Commit eb96807 carries the flow of the release-candidate run
(runs/release-candidate.rst) with one change to the ECO script (a3e97b3):
the antenna diodes come off their nets before incremental global routing
starts, so that a round routes again only the nets that it changed.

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
     - release candidate
   * - engine: synthesis to GDS, ECO, views
     - 02:55
     - 03:38
     - 43
     - 30
   * - engine: ``signoff run`` (beside the top's build)
     - 03:38
     - 06:19
     - 161
     - 120
   * - top: synthesis to global routing
     - 03:38
     - 03:52
     - 14
     - 13
   * - top: detailed routing
     - 03:52
     - 04:53
     - 61
     - 61
   * - top: final report and GDS
     - 04:53
     - 04:55
     - 2
     - 2
   * - top: ECO, six rounds with their reports
     - 04:55
     - 06:44
     - 109
     - 171
   * - views of both levels
     - 06:44
     - 06:46
     - 2
     - 2
   * - top: ``signoff run``
     - 06:46
     - 07:08
     - 22
     - 18
   * - own checks
     - 07:08
     - 07:55
     - 47
     - 46
   * - both port checks
     - 07:55
     - 08:11
     - 16
     - 16

The whole command took 5 h 16 min (18,946 s). Up to the views it took 3 h 51 min, where
the release-candidate run took 4 h 39 min. Other jobs shared the machine
for part of it: the release-candidate build's sign-off, own checks and
port checks until 03:59, CI runs from 03:29 to 03:41, from 07:09 to 07:22
and from 08:03, the two ``--release`` runs from 06:19 to 07:19 and
``make flat-timing-kit`` from 07:38 to 07:46. That is the most likely
reason why the engine's build and sign-off took longer than in the
release-candidate run.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - setup (ns)
     - hold (ns)
     - cells changed
     - nets routed again
     - violations, 0th iteration
     - antenna rounds
     - minutes
   * - 1
     - -0.36
     - -0.05
     - 181
     - 366
     - 3,386
     - 2
     - 26
   * - 2
     - -1.97
     - +0.03
     - 69
     - 146
     - 1,035
     - 5
     - 36
   * - 3
     - +0.21
     - +0.04
     - 48
     - 93
     - 320
     - 1
     - 15
   * - 4
     - +0.21
     - +0.03
     - 62
     - 124
     - 386
     - 0
     - 8
   * - 5
     - +0.21
     - +0.05
     - 3
     - 6
     - 47
     - 0
     - 6
   * - 6
     - +0.21
     - +0.05
     - 0
     - 0
     - 0
     - 0
     - 5

A round's minutes run from the end of the report before it, so they are
within a minute or two. The first detailed routing of each buffering
round began with 320 to 3,386 violations, where the release-candidate
run's began with 9,102 to 9,788. The ECO took 1 h 49 min against 2 h
51 min.

Round 2 entered at -1.97 ns. Round 1's hold repair had put a
sg13g2_dlygate4sd3_1 on ``frame_valid`` with 0.296 pF of wire behind it,
which that round could not see because a new net has no parasitics until
the next extraction:

.. code-block:: text

   3.900    8.263 ^ input external delay
   0.786    9.049 ^ frame_valid (in)
   2.238   11.287 ^ hold15403/X (sg13g2_dlygate4sd3_1)      1.870 ns slew, 0.296 pF
   0.682   11.969 ^ input5113/X (sg13g2_buf_1)
            13.174   data arrival time at u_input.u_head_gate.u_cell/GATE
            -1.952   slack (VIOLATED)

Round 2's timing repair resized six cells, and round 3 entered at +0.21 ns.
Round 2 also needed five rounds of antenna repair (3, 5, 5, 1 and 1
diodes), the most that the script allows before it stops with an error.

Engine
------

.. image:: release-1.0-ace_engine.png
   :alt: Routed engine of release 1.0

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release candidate
   * - setup slack, slow corner
     - +0.189 ns
     - +0.189 ns
   * - hold slack, fast corner
     - +0.068 ns
     - +0.068 ns
   * - placed cells
     - 51,129
     - 51,129
   * - utilization
     - 54.6%
     - 54.6%
   * - IR drop
     - 0.068%
     - 0.068%
   * - power
     - 37.28 mW
     - 37.29 mW
   * - clock insertion from the pin, slow corner
     - 2.024 ns, skew 0.406 ns
     - 2.026 ns, skew 0.406 ns
   * - mutants
     - 29 of 30, control 18 of 20
     - 29 of 30, control 18 of 20

The engine's ECO changed 161 cells, as in the release-candidate run.
DRC with the extra rules found no marker. ``--release`` ran the main DRC
rules only, as it does at a design of over 10,000 cells, from 06:19 to
06:49.

Top
---

.. image:: release-1.0-ace_top.png
   :alt: Routed top of release 1.0

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release candidate
   * - setup slack, slow corner
     - +0.206 ns
     - +0.224 ns
   * - hold slack, fast corner
     - +0.050 ns
     - +0.050 ns
   * - worst slew against its limit
     - 0.570 ns at ``u_sum.u_macro/A_DIN[8]`` (limit 0.595)
     - 0.588 ns at ``u_sum.u_macro/A_DIN[4]``
   * - IR drop
     - 0.071%
     - 0.078%
   * - power
     - 164.62 mW
     - 164.34 mW
   * - placed cells (top's own)
     - 25,860
     - 25,766
   * - port register skew, functional mode, slow corner
     - ``clk`` 0.357 ns, ``rd_clk`` 0.235 ns
     - ``clk`` 0.285 ns, ``rd_clk`` 0.217 ns
   * - DRC, main rules
     - 0
     - 0
   * - coverage
     - 99.3% of lines, 98.9% of branches
     - the same
   * - mutants
     - 26 of 30, control 18 of 20
     - the same

The mutant survivors are the same six as before (top 3, 12, 14, 26, 95 and
108). runs/signoff.csv holds both levels' figures from this run.

Own checks
----------

``make own-checks``, inside the command:

.. code-block:: text

   FLOORPLAN PASS: 20 checks on ace_engine
   FLOORPLAN PASS: 28 checks on ace_top
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   FOUR STATE PASS: 5 control outputs known on every edge for 400 clk cycles after reset
   FOUR STATE PASS: 13 control outputs known on every edge for 400 clk cycles after reset
   FLAT TIMING PASS
   CLOCK TREE FAIL
   TM2 SPACING PASS: 0 TopMetal2 shapes, 0 wider than 5.0 um. No TopMetal2 shape is drawn in ace_engine
   TM2 SPACING PASS: 0 TopMetal2 shapes, 0 wider than 5.0 um. No TopMetal2 shape is drawn in ace_top
   VIEWS CHECK PASS: ace_engine
   VIEWS CHECK PASS: ace_top
   ANTENNA STRICT FAIL: 34 markers on 6 gate shapes, 2 over the limit (above 220 where the limit is 200), 4 standing
   OWN CHECKS FAIL: clock-tree-check antenna-strict-top

Flat timing read +0.206 ns of setup at the slow corner and +0.050 ns of
hold at the fast corner in functional mode, equal to sign-off's figures,
and +11.939 ns of setup in shift mode. Utilization reads 54.6% in the
engine and 54.5% in the top's own area.

The flat clock check failed on ``clk`` skew at the slow corner by 12 ps:

.. code-block:: text

   mode   corner           clock   sinks  early min  early max  late min  insertion  skew   result
   func   slow_1p08V_125C  clk     27136      3.788      4.432     4.186      4.899  0.712  FAIL
   func   slow_1p08V_125C  rd_clk    104      1.761      2.096     1.947      2.316  0.369  PASS
   func   fast_1p32V_m40C  clk     27136      1.671      2.017     1.847      2.229  0.382  PASS
   func   fast_1p32V_m40C  rd_clk    104      0.725      0.888     0.801      0.982  0.180  PASS
   FAIL func slow_1p08V_125C: clk skew (late) 0.712 ns > 0.7
   FAIL shift slow_1p08V_125C: clk skew (late) 0.712 ns > 0.7

The latest sinks are the merger's and the reorder store's registers
(``u_store.engine_valid[1]`` at 4.899 ns). The earliest late arrival is
``u_engine_0/u_bank_1.u_macro/A_CLK`` at 4.187 ns, and each engine's
earliest sink lies between 4.187 and 4.224 ns, where the top's own
earliest is 4.243 ns. The ECO's last round read the engine pins at 2.669
to 2.706 ns and the top's sinks at 4.243 to 4.899 ns. Its clock window
aligns the engine pins with each other, and otherwise puts buffers only
in front of the top's clock gates and SRAM clock pins. It estimates each
engine's earliest sink from a constant 1.59 ns after the pin
(``ACE_ECO_ENGINE_TREE``, set from an old flat run), so it expected
0.656 ns of skew. In this build the earliest engine sink is 1.48 ns after
``u_engine_0``'s pin. The release-candidate build, with the same
constant, read 0.625 ns: its latest sink was 0.067 ns earlier and its
earliest 0.021 ns later. The fix, a window that holds the engines'
earliest sinks inside it with the engine's tree taken from the engine's
own build, has not been made.

The stricter antenna deck found two gate shapes over the 220 that may
stand:

.. code-block:: text

   OVER Ant.b_Metal3 ratio 275.6 against 200 at (2309.635, 1796.535) in ace_top
   OVER Ant.b_Metal3 ratio 275.6 against 200 at (2309.635, 1798.260) in ace_top
   STANDS Ant.b_Metal2 ratio 206.5 against 200 at (221.360, 1173.062) in ace_engine

Both lie inside ``u_engine_1``. This record first put them about 10 um
from its ``clk`` pin and named the ECO's clock window buffer as the likely
cause. They are in fact the input buffer of ``load_data[104]``, whose
diode the top joined only through Metal4, and the ECO played no part
(antenna-2.rst).

Port checks
-----------

``make port-remap-final`` found the 36 sky130 memories and 239 clock gates
of the reference netlist and the 18 IHP memories and 239 clock gates of
the final netlists in the remap table (REMAP PASS). ``make
port-compare-final`` ran the bench's twelve runs on the reference netlist
and on the final netlists of both levels, and every result stream was
identical (STREAMS IDENTICAL, 1,030 words in the workload run).

The command ended with ``make signoff: failed: own-checks``.

Library revision
----------------

``make flat-timing-kit`` ran by hand on the same build from 07:38 to 07:46.
On the kit's own Liberty (revision 0.1.4) flat timing fails at the slow
corner in functional mode, by 0.052 ns at ``u_sum.u_macro/A_DIN[63]`` and
by 0.031 ns at one clock gate enable in each engine
(``u_coord_b.u_point_gate``). Every endpoint compared is slower, by up to
0.318 ns. The table is in the integration notes (Library revision).

What was not checked
--------------------

- The top's DRC ran the main rules only, as sign-off does at a design of
  over 10,000 cells. The kit's extra rules ran at the engine.
- The engine's own checks ran only as part of the top's.
- The top's mutant 14 survives, as listed in runs/mutants-1.rst.
