Gather cycle model
==================

We swept the cycle model of one engine's gather over four sets of
geometries. The model follows the bank arbitration of the interface
specification: the bank map, ports A and B with four-entry issue windows of
one ring each, word reuse, the oldest disjoint pair in the order of a + b
and then a, and the alternating single grant. A coordinate is always ready
for a free window slot (one per port per cycle) and the output never stalls.
A run counts the cycles from the first cycle in which a window holds a
coordinate to the last grant, and its rate is 3,072 samples over those
cycles. The requirement is 1.1 samples per cycle, which is at most 2,793
cycles.

The command was ``python3 model/gather_model.py --sweep --jobs 4``.

Geometries
----------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - set
     - runs
     - geometries
   * - small rings (a)
     - 1,089
     - centres on the quarter-pixel grid within 4 px of (64, 64), circular,
       radii 1 to 12.5 px in steps of 0.5 px
   * - wide rings (b)
     - 1,089
     - the same centres, radii 2.5 to 60 px in steps of 2.5 px
   * - ellipses (c)
     - 10,890
     - the same centres, t00 = 1.08 and t11 = 0.92 rotated by 0, 22.5, 45,
       67.5 and 90 degrees, with both radius lists
   * - equal radii (d)
     - 21,120
     - 24 equal radii for every radius from 0.25 to 60 px in steps of
       0.25 px, at 88 centres: (64, 64), (68, 64), eight other chosen
       centres and the grid at 1 px spacing

The full grid was run, without subsampling.

Results
-------

.. code-block:: text

   set               runs  worst cycles median  <1.1 slack waits time s  worst geometry
   a small rings     1089  1.922   1598  1.952     0    51     0    1.4  centre (64, 60.5), radii 1 to 12.5 px
   b wide rings      1089  1.671   1838  1.739     0    51     0    1.7  centre (63.5, 60), radii 2.5 to 60 px
   c ellipses 8%    10890  1.670   1840  1.857     0    51     0   16.5  centre (63.75, 62), t00/t11 1.08/0.92 rotated 67.5 deg, radii 2.5 to 60 px
   d equal radii    21120  1.320   2328  1.707     0    51     0   30.5  centre (64, 64), 24 radii of 48.5 px
   overall worst: 1.320 samples per cycle, 2328 cycles, set d equal radii, centre (64, 64), 24 radii of 48.5 px
   sweep time 50.2 s

No geometry falls below 1.1 samples per cycle. The plan expected at least
1.23 for the small rings and 1.42 for the wide rings, and both sets do
better (1.922 and 1.671).

.. list-table::
   :header-rows: 1

   * - set
     - worst rate
     - worst cycles
     - margin to 2,793 cycles
   * - small rings
     - 1.922
     - 1,598
     - 1,195
   * - wide rings
     - 1.671
     - 1,838
     - 955
   * - ellipses
     - 1.670
     - 1,840
     - 953
   * - equal radii
     - 1.320
     - 2,328
     - 465

The worst case is 24 equal rings of 48.5 px around (64, 64). Each ring takes
exactly 97 cycles, and 1,584 of the 2,328 cycles grant a single entry. At
this geometry every opposite pair of points (angles k and k + 64, which the
two ports issue at the same time) shares a bank, and 21 of the 128 points
cross a word column and claim all four banks, so a disjoint pair exists only
further into the windows. The same 2,328 cycles occur at several other
centres of set (d) with radii of 44.5 and 48.5 px. The case generator uses
(64, 64) with 24 radii of 48.5 px for the geometry_worst test. By radius,
the worst cases of set (d) are:

.. list-table::
   :header-rows: 1

   * - radius (px)
     - worst cycles
   * - 0.25 to 9.75
     - 1,705
   * - 10 to 19.75
     - 1,848
   * - 20 to 29.75
     - 2,017
   * - 30 to 39.75
     - 2,161
   * - 40 to 49.75
     - 2,328
   * - 50 to 59.75
     - 2,280
   * - 60
     - 2,185

The combine register never held up a ring change. We let a ring leave the
register 9 + W cycles after the later of its two last grants, and the
smallest slack at a ring change over the whole sweep was 51 cycles.

We also ran the sweep with one idle cycle per port at every ring change
(``--ring-bubble``), for a design in which a port reserves the combine
register one cycle after its window empties. The overall worst becomes
1.307 samples per cycle (2,351 cycles, centre (64.5, 64), 24 radii of
44.5 px), and no geometry falls below 1.1.

Reorder store
-------------

With four engines fed a frame every 1,024 cycles round-robin, every gather
taking the full 3,072 cycles with its 24 ring records spread evenly, and the
merger taking one word a cycle in frame order, the store peaks at 24 ring
records. The peak is reached as the merger finishes frame k, when frame
k + 1 has stored 16 records and frame k + 2 has stored 8. It is the same
whether the records finish 128 cycles after each other from the start of the
gather or from 128 cycles after it. The plan's 24 entries therefore hold
the budget case with no spare entry. A shorter gather lowers the peak:

.. list-table::
   :header-rows: 1

   * - gather cycles
     - peak records
   * - 1,536
     - 8
   * - 1,840
     - 10
   * - 2,328
     - 15
   * - 2,784
     - 21
   * - 3,072
     - 24

Run time
--------

The full sweep of 34,188 geometries took 50.2 s on four worker processes
(203 s of processor time), so about 6 ms for one geometry. The ring bubble
variant took 51.3 s.

What the model leaves out
-------------------------

* Stalls of the coordinate generator, of the interpolation pipeline and of
  the output are not modelled, so the rates are upper bounds for the
  arbiter alone.
* The testbench's ``gather_rate`` also counts the pipeline drain and the
  output path after the last grant, so it will read lower than these
  figures.
* The time at which a ring leaves the combine register is an estimate
  (9 + W cycles), because the engine's timing of that register is not yet
  fixed. The slack of 51 cycles makes the result insensitive to it.
* The store figure assumes an ideal input stream and a merger that is never
  held by the result FIFO. A stalled readout fills the store sooner, and the
  engines then hold their records as the specification allows.
