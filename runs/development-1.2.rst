Development build for release 1.2
=================================

This build tried the flow changes for release 1.2 on a full ``make
signoff`` before a release build. It ran from a clone of commit c46bdc0 in
an empty build folder, from 00:20:14. That commit has decap cells after
routing, the ECO's early end and the ECO's antenna and entry-path reports.
It does not have the two ECO fixes below (the antenna keep-out, commit
488d169, and the placement estimates, commit 60e25c7), which were tried by
replaying ECO rounds on this build's database, each in a scratch work area
of its own with 4 threads. It is not a release: the build ran beside those
replays and beside work on the views, and its commit is not the head.

Decap cells
-----------

A first attempt (commit 2097606) laid decap cells into the empty rows
before detailed routing, keeping three sites free at the left of each gap.
The engine's routing then repaired antennas in five rounds and ended with
one violation standing, on ``t_head[15]`` at the D pin of
``u_config.center[1][15]``. Its five diodes stood 19 to 98 um from the
flop, since the placer takes decap cells for fillers and found no free
site near the gate. We stopped that build.

The decap cells now go in after routing and antenna repair (commit
a840569), where no placement follows. A decap cell is laid only where no
signal Metal1 comes within 0.3 um of it, counted from 0.3 um around each
via landing. On the flow's small example design the kit's DRC found only
the density rules, which a block without fill breaks anyway. With the
clearance turned off (clearance -0.5 um, landing 0) it found M1.b as well:

.. code-block:: text

   clearance 0.3 um:  Violated rules are : {'M5.j', 'AFil.g', 'M2.j', 'M4.j', 'M3.j', 'M1.j'}
   clearance off:     Violated rules are : {'M1.b', 'AFil.g', 'M3.j', 'M5.j', 'M2.j', 'M1.j', 'M4.j'}

In this build:

.. code-block:: text

   engine route: [INFO FLW-0978] Decap cells sg13g2_decap_8 71179, sg13g2_decap_4 10259, 978486 um2, clear of 315910 signal Metal1 shapes
   engine ECO:   [INFO FLW-0978] Decap cells sg13g2_decap_8 70950, sg13g2_decap_4 10258, 975570 um2, clear of 316568 signal Metal1 shapes
   top route:    [INFO FLW-0978] Decap cells sg13g2_decap_8 33185, sg13g2_decap_4 2057, 436405 um2, clear of 170370 signal Metal1 shapes

The engine's routing needed no antenna repair after its first pass, and
the step that lays the decap cells took 13 s.

Engine sign-off
---------------

``signoff run signoff/ace_engine.toml -j 8`` gave SIGNOFF PASS with 30
checks, from 01:01 to 01:35. Setup +0.189 ns and hold +0.068 ns are as in
release 1.1, since the engine's netlist and routing are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this build
   * - DRC markers, main and extra rules
     - 0
     - 0
   * - LVS
     - pass
     - pass, 189,945 instances compared
   * - static IR drop, VDD / VSS
     - 0.068%
     - 0.0825% / 0.0678%
   * - power, typical corner
     - 37.28 mW
     - 37.34 mW (leakage 0.073 mW)
   * - DRC check, whole
     - 9,322 s
     - 1,978 s

``make deck-times`` on this build's engine sign-off:

.. code-block:: text

   DECK back: 01:15:01 to 01:20:43, 343 s
   DECK extra0: 01:05:50 to 01:33:49, 1680 s
   DECK extra1: 01:05:50 to 01:12:21, 391 s
   DECK extra2: 01:05:50 to 01:18:08, 738 s
   DECK extra3: 01:22:01 to 01:33:13, 672 s
   DECK extra4: 01:05:50 to 01:18:20, 750 s
   DECK extra5: 01:18:53 to 01:25:40, 407 s
   DECK front: 01:21:14 to 01:26:54, 340 s
   DECK wells: 01:19:00 to 01:21:58, 178 s
   DECK TIMES: slowest deck extra0, 1680 s

On the other machine, ``extra4`` had not finished at 180 minutes. Here it
took 750 s. We did not find the cause of that difference, so the engine's
patience is set to 8 (480 minutes) rather than to twice this build's
slowest deck.

Top sign-off
------------

``signoff run signoff/ace_top.toml -j 8`` gave SIGNOFF PASS with 31
checks, from 03:15 to 03:35, on the top of release 1.1's ECO script with
decap cells.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this build
   * - setup / hold slack
     - +0.226 / +0.050 ns
     - +0.226 / +0.050 ns
   * - DRC markers, main rules
     - 0
     - 0
   * - LVS
     - pass
     - pass, 75,088 instances compared
   * - static IR drop, VDD / VSS
     - 0.071%
     - 0.081% / 0.071%
   * - power, typical corner
     - 164.43 mW
     - 164.70 mW
   * - sign-off's antenna check
     - pass
     - pass

.. code-block:: text

   DECK back: 03:26:11 to 03:30:34, 263 s
   DECK front: 03:26:11 to 03:29:52, 221 s
   DECK wells: 03:26:11 to 03:28:51, 160 s
   DECK TIMES: slowest deck back, 263 s

ECO rounds
----------

The build's ECO script is release 1.1's with the decap step, the reports
and the early end. Its rounds repeated release 1.1's to the cell, and it
ended after round 4, since round 5 changed nothing:

.. code-block:: text

   [INFO FLW-0982] Round 5 changed no cell and routes no net, so the ECO ends with round 4
   ace_top eco: round 5 changed nothing, the ECO ends with round 4

.. list-table::
   :header-rows: 1

   * - round
     - entry setup / hold (ns)
     - exit setup / hold (ns)
     - cells changed
     - nets routed again
     - first violations
     - antenna rounds
     - ended
   * - 1
     - -0.14 / -0.04
     - -1.84 / -0.02
     - 188
     - 379
     - 3,094
     - 5
     - 02:48
   * - 2
     - -1.84 / -0.02
     - -0.27 / +0.04
     - 66
     - 124
     - 893
     - 0
     - 02:55
   * - 3
     - -0.27 / +0.04
     - +0.23 / +0.05
     - 8
     - 16
     - 32
     - 0
     - 03:03
   * - 4
     - +0.23 / +0.05
     - +0.23 / +0.05
     - 3
     - 4
     - 17
     - 0
     - 03:10
   * - 5
     - +0.23 / +0.05
     - (not written)
     - 0
     - 0
     -
     - 0
     - 03:14

A round's exit is the next round's entry, read from the extraction of the
round's final report. The ECO took 71 min from 02:03, against 99 min for
six rounds in release 1.1.

ECO antenna rounds
------------------

The top's ECO round 1 repeated release 1.1 exactly: 188 cells changed, 379
nets routed again, 3,094 violations at the start of detailed routing, and
antenna rounds on 9, 3, 4, 2 and 1 nets. The new report names the nets of
each round:

.. code-block:: text

   [INFO FLW-0984] 9 antenna violations on nets net11218, _02976_, frame_valid, frame_data[81], memory_address\[2\], u_store.entry\[1\].word\[1\].u_gate.enable, u_store.entry\[7\].word\[1\].u_gate.enable, net13227, net11098
   [INFO FLW-0984] 3 antenna violations on nets frame_data[53], u_accumulator.low_square\[30\], net12194
   [INFO FLW-0984] 4 antenna violations on nets square_captured\[29\], u_accumulator.low_square\[31\], net14858, net13488
   [INFO FLW-0984] 2 antenna violations on nets u_accumulator.low_square\[0\], u_accumulator.low_square\[27\]
   [INFO FLW-0984] 1 antenna violations on nets u_accumulator.low_square\[14\]
   [INFO FLW-0984] 0 antenna violations on nets

Every repair held. Each later round found nets that no earlier round had
named, which detailed routing had moved while it connected the new
diodes. The diodes go into free row space, and free space beside routed
cells is where the router runs Metal1 to reach their pins, so a diode laid
there sits on a wire that must move. Some diodes also stood far from their
gates (482.9 um for ``net12194``, 25 to 41 um for four others).

The fix (commit 488d169) blocks free row space under signal Metal1 for the
length of each repair, with the decap step's clearance, and frees it after.
Round 1 replayed on this build's database with the fix:

.. code-block:: text

   [INFO FLW-0984] 9 antenna violations on nets net11218, _02976_, frame_valid, ...
   [INFO FLW-0985] Antenna round 1 kept diodes off 12336 stretches of free row under signal Metal1
   [INFO FLW-0984] 0 antenna violations on nets

One antenna round, against five, and the round took 27 min at 4 threads
against 45 min at 6 threads in the build.

ECO entry slack
---------------

Round 2 entered at -1.84 ns of setup, as in release 1.1. The path:

.. code-block:: text

   Startpoint: frame_valid (input port clocked by clk)
   Endpoint: u_input.u_head_gate.u_cell (rising clock gating-check end-point clocked by clk)
   Fanout      Cap     Slew    Delay     Time   Description
        4    0.601    0.877    0.831    9.104 ^ frame_valid (in)
        1    0.275    1.733    2.182   11.286 ^ hold15448/X (sg13g2_dlygate4sd3_1)
        2    0.017    0.150    0.616   11.902 ^ input5113/X (sg13g2_buf_1)
        1    0.052    1.034    0.931   13.064 ^ _18263_/Y (sg13g2_nor3_1)
                                       -1.836   slack (VIOLATED)

Round 1 put a hold buffer on ``frame_valid`` at the input, which then
drove the input's 0.275 pF of wire with a slew of 1.73 ns. Round 1 timed
it without that wire, since a net that a round creates has no extraction
until the next round. This is the same cause as release 1.0's entry at
-1.97 ns.

The fix (commit 60e25c7) times the nets that a repair changes or adds on
placement estimates and keeps the extraction for the rest. Replayed on
this build's database:

.. list-table::
   :header-rows: 1

   * - round
     - entry setup / hold, build (ns)
     - cells changed, build
     - entry setup / hold, estimates (ns)
     - cells changed, estimates
   * - 1
     - -0.14 / -0.04
     - 188
     - -0.14 / -0.04
     - 194
   * - 2
     - -1.84 / -0.02
     - 66
     - -0.13 / -0.01
     - 71
   * - 3
     - -0.27 / +0.04
     - 8
     - not run
     - not run

With the estimates, round 1 needed one antenna round (4 nets) and round 2
one (1 net), without the keep-out.

Both fixes together (the head's ECO script), replayed in the same way:
round 1 changed 194 cells and routed 389 nets again in 17 min at 4
threads, with one antenna round on 4 nets, and round 2 entered at
-0.07 / -0.01 ns and changed 72 cells.

.. code-block:: text

   [INFO FLW-0984] 4 antenna violations on nets net11218, load_data\[21\], u_store.entry\[1\].word\[1\].u_gate.enable, u_store.entry\[3\].word\[1\].u_gate.enable
   [INFO FLW-0985] Antenna round 1 kept diodes off 12331 stretches of free row under signal Metal1
   [INFO FLW-0984] 0 antenna violations on nets
   round 2: worst slack max -0.07
   round 2: worst slack min -0.01

Own checks and the end of the command
-------------------------------------

The command ended at 03:53:21, 3 h 33 min after it started:

.. code-block:: text

   OWN CHECKS PASS
   ANTENNA STRICT PASS: 24 markers on 4 gate shapes, 0 over the limit (above 220 where the limit is 200), 4 standing
   REMAP PASS
   STREAMS IDENTICAL
   make signoff: every level and check passed

The flat clock check read ``clk`` 0.613 ns of skew and 4.865 ns of
insertion at the slow corner, and flat timing +0.226 ns setup and
+0.050 ns hold, all as in release 1.1.

Views
-----

The views of both modes were written and checked on copies of this
build's final data, outside its make (runs/views-2.rst). The functional
views are identical to the ones that this build wrote, so its sign-off
read the same views as a build of the head would.

Pictures
--------

.. image:: development-1.2-ace_top.png

.. image:: development-1.2-ace_engine.png

The engines are drawn as their abstracts in the top's picture.

ECO with both fixes, all rounds
-------------------------------

At the end we replayed the rounds after round 2 with both fixes in the
same scratch area, with 6 threads, by the stage script's loop. The
entries:

.. list-table::
   :header-rows: 1

   * - round
     - entry setup / hold (ns)
     - cells changed
     - nets routed again
     - antenna rounds
   * - 1
     - -0.14 / -0.04
     - 194
     - 389
     - 1
   * - 2
     - -0.07 / -0.01
     - 72
     - 137
     - 1
   * - 3
     - +0.13 / -0.00
     - 17
     - 28
     - 0
   * - 4
     - +0.13 / -0.00
     - 12
     - 22
     - 0
   * - 5
     - +0.13 / -0.00
     - 23
     - 47
     - 0

Setup settles after round 2, but hold does not. Rounds 3 to 5 each
entered a few picoseconds below zero, and each found about nine hold
endpoints under its margin of 0.05 ns at the scan inputs of ``u_store``
and the data pins of the sum memories. Round 5 entered at -0.002 ns at
``u_sum.u_macro/A_DIN[33]``, and its own repair ended at +0.050 ns on its
own timing. Round 5's result was never extracted, and round 6 had not
ended when we stopped, so no top of this ECO has been through sign-off.

Cause of the hold entries
-------------------------

We read it afterwards on round 5's source database, in scratch sessions
that ran the ECO script up to its repairs and then reported.

- ``eco.tcl`` sourced the platform's ``setRC.tcl`` after loading the
  database. That replaced the top's layer values
  (``flow/ace_top/layer_rc.tcl``) for every net that is estimated, and
  gave wires 2.07 ohm/um against the extraction rules' 0.44 ohm/um.
- In the rounds that buffer, the antenna diodes come off about 1,200 nets
  during the repairs, and each of those nets is then estimated. Wires
  five times too resistive read slow, so hold read better than the
  extraction. ``A_DIN[33]`` is driven through such a net
  (``ANTENNA_110``).
- Run as round 4 on round 5's source with the script as it was, the
  repairs changed no cell. The hold repair found no endpoint under its
  margin, and ``A_DIN[33]`` read +0.057 ns against -0.002 ns at entry.
- With the layer values the same run found 13 endpoints under the margin
  and added 13 hold buffers, and ``A_DIN[33]`` read +0.315 ns. Setting
  the estimator's source after the diodes came off, as well, gave the
  same result, so that change was left out.
- Run as round 5 (no diodes off), the script as it was added 8 hold
  buffers on the paths of ``A_DIN[32]`` and ``A_DIN[33]`` and ended at
  +0.050 ns.

The ECO now estimates with the layer values at both levels (commit
716d3fa). The engine's flow keeps the platform's values, so its ECO reads
the top's file through ``ACE_ECO_LAYER_RC``. Run as its round 1 on this
build's engine database, with the script up to its repairs, the engine
found 180 hold endpoints under its margin of 0.1 ns (177 with the
platform's values). One was left at +0.088 ns (RSZ-0064), and setup read
+0.11 ns after the repairs (+0.30 ns with the platform's values).

That was not the whole cause. A replay of the top's ECO from round 1 on
this build's database with commit 716d3fa (4 threads) gave:

.. list-table::
   :header-rows: 1

   * - round
     - entry setup / hold (ns)
     - hold endpoints under the margin
     - cells changed
     - nets routed again
     - antenna rounds
   * - 1
     - -0.14 / -0.04
     - 101
     - 181
     - 363
     - 1 (5 nets)
   * - 2
     - -0.16 / +0.03
     - 41
     - 72
     - 131
     - 1 (1 net)
   * - 3
     - -0.27 / +0.03
     - 18
     - 21
     - 39
     - 0
   * - 4
     - +0.15 / -0.01
     - none found
     - 0
     - 0
     - 0

Round 4 changed nothing, so the ECO ended with round 3 and a hold miss of
0.01 ns. Reporting inside round 4 showed why. Taking a diode off its net
drops that net's extraction, and the worst hold read -0.65 ns with the
diodes off, against -0.01 ns at entry. The repairs then timed those nets
on estimates. The same loss explains the setup entries of rounds 2 and 3,
since the hold buffers of a round were sized against nets without their
wires.

The ECO now reads the extraction again once the diodes are off (commit
8bd984d). The SPEF names each diode pin, which is left out with a warning
(STA-1651, suppressed). Run as round 4 on the same source, the worst hold
read -0.01 ns after the read, the hold repair found 3 endpoints under the
margin and added 2 buffers, and driver sizing resized 13 cells against 0.
We then replayed rounds 4 onwards with commit 8bd984d on round 3's
result of that replay:

.. list-table::
   :header-rows: 1

   * - round
     - entry setup / hold (ns)
     - hold endpoints under the margin
     - cells changed
     - nets routed again
     - antenna rounds
   * - 4
     - +0.15 / -0.01
     - 3
     - 17
     - 35
     - 2 (2 nets, then 1)
   * - 5
     - +0.12 / +0.05
     - 1
     - 2
     - 6
     - 0
   * - 6
     - +0.24 / +0.05
     - none found
     - 0
     - 0
     - 0

Round 6 changed nothing, so the ECO ended with round 5, whose result
entered round 6 at +0.24 ns setup and +0.05 ns hold on the extraction.
Rounds 1 to 3 of this replay ran without the second change, so no replay
ran every round with both. The release build is the first whole build
with both changes.

What failed or was not checked
------------------------------

- No build has run the ECO with both fixes to its end, and no sign-off
  has judged a top made with them. In the replay, hold entered rounds 3
  to 5 a few picoseconds below zero, for the cause above.
- The views changes and the decap cells at the top have not been through
  the top's sign-off together.
- The engine's ECO runs the same script, and no engine ECO has run with
  the two fixes.
- The cause of the slow ``extra4`` deck on the other machine is not known.
