Clock window against the engines' own trees
===========================================

Release 1.0 missed the clock skew limit over both levels. Its flat clock
check read 0.712 ns of ``clk`` skew at the slow corner against the
specification's 0.7 ns. This record traces the miss to the ECO's clock
window, gives the change and the figures of one ECO round replayed with it
on the release 1.0 database.

Cause
-----

The latest sink was the top's ``u_store.engine_valid[1]`` at 4.899 ns and
the earliest an SRAM clock pin inside ``u_engine_0`` at 4.187 ns:

.. code-block:: text

   level       late min  late max   (release 1.0, flat, sign-off extraction)
   top            4.243     4.899
   u_engine_0     4.186     4.635
   u_engine_1     4.224     4.673
   u_engine_2     4.224     4.673
   u_engine_3     4.220     4.669

The ECO's clock window ends at the latest sink and starts 0.6 ns before it.
It aligned the engine pins only with each other, and estimated each
engine's tree below its pin from one constant (1.59 to 2.06 ns, from an
older build's flat timing). In release 1.0 the tree from ``u_engine_0``'s
pin to its earliest sink was 1.48 ns, so the window's last round expected
0.656 ns where flat timing read 0.712 ns:

.. code-block:: text

   [INFO FLW-0952] Clock window 4.299 to 4.899 ns: 0 buffers before engine pins, 0 before 0 clock gates, 0 before SRAM clock pins
   [INFO FLW-0953] Expected engine pins 2.706 2.703 2.669 2.706 ns, sinks 4.243 to 4.899 ns, skew 0.656 ns

The engine's view cannot give the tree, because it is timed behind an
ideal clock driver, and the tree depends on the slew at the engine pin.

Change
------

Each ECO round now writes the top's netlist and constraints and runs the
flat timing check's own session (``scripts/flat_timing.tcl``) at the slow
corner on the round's extraction, with the engines' netlists and slow
parasitics. The window reads each engine's earliest and latest sink from
it. An engine pin then gets buffers up to the latest engine pin, and more
where its earliest sink would start before the window, as long as its
latest sink stays inside. The session took 68 s on 6 threads in the replay.

The same rounds now also put an antenna diode beside every engine clock pin
that a window buffer takes over, as the top's flow does for every engine
input before routing.

Replay
------

Round 4 of the new script was run by hand on a copy of release 1.0's final
ECO database, with release 1.0's engine views, followed by the final report
and GDS, and flat timing on the flow's extraction of the result at sign-off's
scale of 1.12:

.. code-block:: text

   [INFO FLW-0951] Clock window: engine pins 2.706 2.703 2.669 2.706 ns, trees 1.518-1.966 1.517-1.965 1.516-1.965 1.517-1.965 ns, top sinks 4.243 to 4.899 ns, 108 buffers of 0.124 ns
   [INFO FLW-0952] Clock window 4.299 to 4.899 ns: 4 buffers before engine pins, 0 before 0 clock gates, 0 before SRAM clock pins
   [INFO FLW-0953] Expected engine pins 2.830 2.827 2.793 2.830 ns, sinks 4.243 to 4.899 ns, skew 0.656 ns
   [INFO FLW-0940] ECO changed 8 cells

The round took 6 minutes (8 cells, 8 nets routed again). This run printed
the engines in the order of the tree walk. The script now sorts them by
name.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ``clk``)
     - release 1.0
     - replayed round
   * - skew over both levels
     - 0.712 ns
     - 0.656 ns
   * - earliest sink
     - 4.187 ns (``u_engine_0``)
     - 4.243 ns (top)
   * - engines' earliest sinks
     - 4.186 to 4.224 ns
     - 4.286 to 4.330 ns
   * - latest sink
     - 4.899 ns
     - 4.899 ns
   * - flat setup, func slow
     - +0.206 ns
     - +0.207 ns
   * - flat hold, func slow
     - +0.144 ns
     - +0.144 ns

The buffer before each engine pin added 0.100 ns, against the 0.124 ns of
the tree builder's delay buffers that the window counts in, so
``u_engine_0``'s earliest sink stays 13 ps before the window's start. The
skew is now set by the top's own spread (4.243 to 4.899 ns): its earliest
sinks are flops on branches without a clock gate, which the window does not
move.

What was not checked
--------------------

- The replay's figures come from the flow's extraction, not from
  sign-off's. In release 1.0 the two gave the same top sink range.
- The fast corner and the shift mode were not timed in the replay.
- The replay is one round on a finished database. A full build runs the
  new window in all four buffering rounds.
