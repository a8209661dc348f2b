Gather cycle model
==================

We swept the cycle model of one engine's gather over seven sets of
geometries. The model follows the bank arbitration of the interface
specification: the bank map, ports A and B with four-entry issue windows of
one ring each, word reuse, the oldest disjoint pair in the order of a + b
and then a, and the alternating single grant. A coordinate is always ready
for a free window slot (one per port per cycle) and the output never stalls.
A run counts the cycles from the first cycle in which a window holds a
coordinate to the last grant, and its rate is 3,072 samples over those
cycles. The requirement is 1.1 samples per cycle, which is at most 2,793
cycles.

The command was ``make sweep``, which runs
``python3 model/gather_model.py --sweep`` on four worker processes. The
sweep exits with status 1 when any geometry falls below 1.1 samples per
cycle, so ``make sweep`` now fails.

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
   * - degenerate (e)
     - 29,700
     - rank-one and near-rank-one maps that put every point on a vertical
       line, given as register values. The x row (t00, t01) is (0, 0),
       (40, 0) or (0, 40) and the y row is 16384 (cos a, sin a) for a = 0,
       22.5, 45, 67.5 and 90 degrees. ``center_x`` is 0x0700, 0x0740,
       0x0780, 0x07C0 or 0x07FF (xi = 7), 0x06FF or 0x0800 just beside the
       crossing, 0x06C0 or 0x0840 further off, or 0x3F80 (xi = 63).
       ``center_y`` runs from 0x3E00 to 0x4200 in steps of 0x20 (62 to
       66 px). The radius lists are 0x3F00 - 13 r, 0x3E00 - 13 r,
       0x3C00 - 13 r, 0x3E00 - 64 r, 24 radii of 0x3000 and 0x0280 (r + 1).
   * - skewed (f)
     - 12,000
     - random transforms drawn with the fixed seed 20250311. Two in three
       have all four elements uniform over -32768 to 32767, and every third
       is a shear with one off-diagonal element zero, the other uniform over
       the whole range and diagonal magnitudes from 0x2000 to 0x5FFF. The
       centre is uniform over 16 to 112 px. The largest radius is chosen so
       that the longer row of the transform reaches 8 to 64 px, and the 24
       radii are all equal to it, spread evenly up to it, or falling by
       0.4% a ring. A sample of 3,000 of them has 89% of its points inside
       the frame on average.
   * - named (g)
     - 3
     - the three register settings counted at the arbiter on the RTL,
       listed below

The full grid was run, without subsampling. The named settings are:

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 26 36

   * - name
     - ``center_x``
     - ``center_y``
     - t00, t01, t10, t11
     - ``radius[r]``
   * - column line
     - 0x0780
     - 0x3FC8
     - 0x0028, 0, 0x4000, 0
     - 0x3E00 - 13 r
   * - row line
     - 0x0780
     - 0x4000
     - 0x0028, 0, 0, 0x4000
     - 0x3C00 - 13 r
   * - skewed
     - 0x2856
     - 0x4533
     - 13101, 2925, -13947, 9604
     - 0x2883 for every ring

Results
-------

.. code-block:: text

   set               runs  worst cycles median  <1.1 slack waits time s  worst geometry
   a small rings     1089  1.922   1598  1.952     0    52     0    1.1  centre (64, 60.5), radii 1 to 12.5 px
   b wide rings      1089  1.671   1838  1.739     0    52     0    1.6  centre (63.5, 60), radii 2.5 to 60 px
   c ellipses 8%    10890  1.670   1840  1.857     0    52     0   12.5  centre (63.75, 62), t00/t11 1.08/0.92 rotated 67.5 deg, radii 2.5 to 60 px
   d equal radii    21120  1.320   2328  1.707     0    52     0   32.8  centre (64, 64), 24 radii of 48.5 px
   e degenerate     29700  1.073   2864  1.115 11639    52     0   67.9  centre 0x07FF 0x3F80 (7.99609, 63.5 px), t00 t01 t10 t11 0 40 16384 0, radius[r] 0x3F00 - 13 r
   f skewed         12000  1.320   2328  1.856     0    52     0   17.2  centre 0x3069 0x2D88 (48.4102, 45.5312 px), t00 t01 t10 t11 618 -124 -26940 -24688, 24 radii of 0x12ED
   g named              3  1.083   2836  1.101     1    88     0    0.0  column line: centre 0x0780 0x3FC8 (7.5, 63.7812 px), t00 t01 t10 t11 40 0 16384 0, radius[r] 0x3E00 - 13 r
   column line: 1.083 samples per cycle, 2836 cycles
   row line: 1.101 samples per cycle, 2791 cycles
   skewed: 1.280 samples per cycle, 2400 cycles
   overall worst: 1.073 samples per cycle, 2864 cycles, set e degenerate, centre 0x07FF 0x3F80 (7.99609, 63.5 px), t00 t01 t10 t11 0 40 16384 0, radius[r] 0x3F00 - 13 r
   11640 of 75891 geometries below 1.1 samples per cycle
   sweep time 133.3 s

The requirement of 1.1 samples per cycle is missed. The worst geometry
found gathers at 1.073 samples per cycle (2,864 cycles, 71 over the 2,793
allowed), with ``center_x`` 0x07FF, ``center_y`` 0x3F80, t00 = 0,
t01 = 0x0028, t10 = 0x4000, t11 = 0 and ``radius[r]`` = 0x3F00 - 13 r
(an ellipse 0.3 px wide and 126 px tall around (8.0, 63.5)). In all,
11,639 of the 29,700 degenerate geometries and one named setting fall
below 1.1. A gather of 2,864 cycles still fits the 3,072 cycles that an
engine has per frame.

The model reproduces the RTL's counts exactly for the named settings: 2,836
cycles for the column line, 2,791 for the row line and 2,400 (1.280) for
the skewed transform. The row line passes with 2 cycles to spare.

The sweep is a search over chosen and random geometries, not a proof of
the worst case. A geometry outside these sets can be slower than 2,864
cycles.

The plan expected at least 1.23 for the small rings and 1.42 for the wide
rings, and both sets do better (1.922 and 1.671).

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
   * - degenerate
     - 1.073
     - 2,864
     - -71
   * - skewed
     - 1.320
     - 2,328
     - 465
   * - named
     - 1.083
     - 2,836
     - -43

Why degenerate maps are slow
----------------------------

A point at xi = 7 (or at any xi = 8k + 7) reads word columns k and k + 1
of rows yi and yi + 1, and so claims all four banks. The maps of set (e)
put every point on one vertical line, and when that line lies at such an
xi no pair of entries is disjoint. Two entries are then granted in one
cycle only when one of them claims nothing, because it reuses its port's
last words or lies outside the frame. Every other cycle grants a single
entry.

In the worst geometry all 3,072 points are inside the frame. Port B's
points (angles 64 to 127) all sit at xi = 7 and claim every bank. Port A's
points sit at xi = 8 and claim two banks, except angle 0 of each ring,
which lands at xi = 7. No pair is disjoint, 2,656 cycles grant one entry
and the 208 cycles that grant two each contain a word reuse. Radii near
62 px make the line long, so successive points of a port fall in different
rows and reuse is rare.

The miss is not confined to one centre. By ``center_x`` the degenerate set
gives:

.. list-table::
   :header-rows: 1

   * - ``center_x``
     - worst cycles
     - below 1.1
   * - 0x06C0, 0x0840
     - 1,921
     - 0 of 2,970 each
   * - 0x06FF, 0x0800
     - 2,858
     - 651 and 641 of 2,970
   * - 0x0700
     - 2,858
     - 1,440 of 2,970
   * - 0x0740, 0x0780, 0x07C0, 0x3F80
     - 2,852
     - 1,824 of 2,970 each
   * - 0x07FF
     - 2,864
     - 1,611 of 2,970

Just beside the crossing, an x row of 40 still moves part of the line onto
xi = 7. With the x row at zero, those centres stay at 1,921 cycles or
fewer. With 24 radii of 0x3000 (48 px) 300 of 4,950 geometries fall
below 1.1, and with the radii 0x0280 (r + 1) none does (worst 2,384
cycles). The worst of set (f), 2,328 cycles, is also a nearly rank-one map
(t00 = 618, t01 = -124), a thin ellipse with 936 of its 3,072 points at
the crossing xi = 47.

Circles and ellipses
--------------------

The worst circle is 24 equal rings of 48.5 px around (64, 64). Each ring
takes exactly 97 cycles, and 1,584 of the 2,328 cycles grant a single
entry. At
this geometry every opposite pair of points (angles k and k + 64, which the
two ports issue at the same time) shares a bank, and 21 of the 128 points
cross a word column and claim all four banks, so a disjoint pair exists only
further into the windows. The same 2,328 cycles occur at several other
centres of set (d) with radii of 44.5 and 48.5 px. The case generator uses
(64, 64) with 24 radii of 48.5 px for the geometry_worst test, so that
test does not cover the degenerate maps. By radius, the worst cases of
set (d) are:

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
smallest slack at a ring change over the whole sweep was 52 cycles. The
first run of this record read 51 cycles with four order lanes. With the
three lanes now set W is 2, so a ring leaves one cycle sooner.

We also ran the sweep with one idle cycle per port at every ring change
(``--ring-bubble``), for a design in which a port reserves the combine
register one cycle after its window empties. The overall worst becomes
1.066 samples per cycle (2,882 cycles, the same degenerate geometry), and
12,870 degenerate geometries and two named settings fall below 1.1. The
column line takes 2,859 cycles and the row line 2,814. The worst circle
becomes 1.307 (2,351 cycles, centre (64.5, 64), 24 radii of 44.5 px).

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
   * - 2,864
     - 21
   * - 3,072
     - 24

Run time
--------

The full sweep of 75,891 geometries took 133.3 s on four worker processes
(535 s of processor time), so about 7 ms for one geometry. The degenerate
set takes half of it. The ring bubble variant took 125.1 s.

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
  fixed. The slack of 52 cycles makes the result insensitive to it.
* The sweep searches chosen and random geometries and does not bound the
  worst case. Only the three named settings have been compared with the
  RTL.
* The store figure assumes an ideal input stream and a merger that is never
  held by the result FIFO. A stalled readout fills the store sooner, and the
  engines then hold their records as the specification allows.
