Clock skew over both levels
===========================

Run H's flat clock check read 0.810 ns of ``clk`` skew at the slow corner
against the specification's 0.7 ns. The earliest sinks were
``u_engine_0``'s combine registers at 4.17 ns and the latest the
accumulator's ``low_square`` and ``low_sum`` registers at 4.98 ns. This
record traces both ends and the two flow changes that followed. Figures
marked as estimates come from the placement estimate after the tree, read
in a session of its own on the flow's layer RC.

Late end: buffers at slow clock pins
------------------------------------

Of the 31 latest sinks in run H, 30 sat behind a buffer of their own. The
ECO adds one at every register clock pin whose slew at the slow corner is
over 0.15 ns (26 of them), and the tree's hook did the same before routing
(4). Each put its pin 0.17 to 0.21 ns after the rest of its branch:

.. code-block:: text

   0.196    4.669 ^ clkbuf_4_15__f_u_accumulator.low_clk/X (sg13g2_buf_8)
   0.106    4.775 ^ clock_slew_buffer_14/A (sg13g2_buf_8)
   0.207    4.982 ^ clock_slew_buffer_14/X (sg13g2_buf_8)
            4.982 ^ u_accumulator.low_square[8]$_DFF_P_/CLK

The slow pins hang on leaves far from them. The accumulator's registers
stand along the two sum memories, in a region of 335 x 1,474 um. The tree
builder divides a region in alternate directions whatever its shape
(CTS-0023 to CTS-0026 for ``u_accumulator.low_clk``), so its leaves
covered regions of about 84 x 368 um, and
``clkbuf_4_15__f_u_accumulator.low_clk`` at y = 593 um drove registers at
y = 858 um and y = 1,477 um.

Such pins are now taken over by a copy of their net's driver, on the
driver's own input and at the centre of a group of slow pins within
100 um. Where every load of the net is slow, the driver itself moves to
the last group. Only where the driver is not a buffer, or its input net
would exceed eight loads, does a pin still get a buffer of its own
(``flow/common/clock_pin_slew.tcl``, used by the tree's hook and by the
ECO).

Engine pins: the tree timed on other wire values
------------------------------------------------

During the tree's hook, run H's engine clock pins read 1.74 to 1.78 ns
(FLW-0933), while the same database read in a session of its own, with
the layer RC that every later step uses, gives 2.72 ns for
``u_engine_1/clk``, and the routed top 2.68 ns. The hook before the tree
set the clock wires to Metal5's values with one command for all corners
(``set_wire_rc -clock -layer Metal5``). Which values it took was not read
out. In one session on run H's tree, that single command moved ``u_engine_1/clk`` from 2.722 to 1.782 ns and
``u_accumulator.low_square[8]`` from 4.712 to 3.561 ns. The balancing was
therefore done on arrivals that none of the later steps see, and the
routed engine pins came out 0.15 ns apart. The override is removed, so the
tree is built and balanced on ``flow/ace_top/layer_rc.tcl``.

On run H's placement (estimates):

.. list-table::
   :header-rows: 1

   * - tree
     - engine clock pins (ns)
     - top's own ``clk`` sinks (ns)
     - sinks over 0.15 ns of slew
   * - run H
     - 2.569 to 2.722
     - 4.295 to 4.900
     - 12
   * - copies of the driver
     - 2.569 to 2.722
     - 4.205 to 4.792
     - 0
   * - copies, tree on the layer RC
     - 2.708 to 2.730
     - 4.122 to 4.615
     - 0

The tree builder placed the same 2,124 buffers in each case.

Other runs
----------

- The ECO's first round with the copies, on run H's routed database, which
  still had the tree hook's four pin buffers: 52 slow pins, 17 copies,
  4 drivers moved, no pin buffer. The flat check then read 0.892 ns. The
  latest sinks were the four behind the tree hook's buffers (up to
  5.05 ns), since the copies' extra load on the branch above made them
  later. The copied sinks themselves came to 4.79 to 4.87 ns. This is one
  round of six, on a tree that the flow no longer builds.
- Splitting every leaf whose registers spread over 100 um before the
  balancing: 456 leaves, 491 copies. The estimate's latest sink did not
  move (4.792 ns) and the bulk came 0.03 ns later, so it was not kept.

On the release-candidate build
------------------------------

The release-candidate build (runs/release-candidate.rst) is the first
routed top with both changes. Its flat clock check on the database after
the ECO's second round, with the engine of the same build, passed:

.. code-block:: text

   mode  corner           clock   sinks  early min  early max  late min  insertion  skew   result
   func  slow_1p08V_125C  clk     27136      3.793      4.362     4.192      4.822  0.629  PASS
   func  slow_1p08V_125C  rd_clk    104      1.806      2.122     1.996      2.345  0.349  PASS
   func  fast_1p32V_m40C  clk     27136      1.654      1.931     1.828      2.134  0.306  PASS
   func  fast_1p32V_m40C  rd_clk    104      0.746      0.899     0.824      0.993  0.169  PASS

The engines' sinks ended at 4.668 to 4.705 ns and the top's at 4.822 ns.
That is two rounds of six, and the later rounds were not checked.

The same build showed a fault of the hook that the estimates above had
not. Its balancing of the engine pins counted a buffer in front of an
engine pin as one delay buffer of the chains (0.124 ns). It put one in
front of ``u_engine_1/clk``, which moved that pin from 2.706 to 2.926 ns
and, with the pin's load off the net that it shares, ``u_engine_3/clk``
from 2.779 to 2.623 ns (FLW-0933 and FLW-0934). The routed engine pins
came out 0.27 ns apart. The ECO's rounds then evened them: five buffers in
round 1 and three in round 2, after which round 3 read 2.704 to 2.742 ns.

Putting the buffers in one at a time at the tree, and taking one out again
where it did not narrow the spread, kept the pins at 2.706 to 2.793 ns on
a copy of that build's placement, and the estimate over both levels
(engine pins plus the engine's own tree of 1.53 to 2.04 ns from run H's
flat check) came to 0.598 ns against 0.814 ns. Carried through routing and
one ECO round on that copy, it did not hold. The routed pins read 2.587 to
2.694 ns, and the ECO's first round put a buffer in front of two of them.
That moved one from 2.589 to 2.450 ns and left a pin without a buffer
going from 2.691 to 2.434 ns, the same load effect as at the tree. The
flat check after that round read 1.060 ns, with ``u_engine_3``'s sinks
ending at 4.201 ns against 4.525 to 4.616 ns for the others. So the change
was not kept. Both the tree's hook and the ECO size their buffers in front
of engine pins as if the pins were light loads on nets of their own. A
buffer of its own at each engine pin, placed before any balancing, would
make that true; it has not been tried.

After global routing, the flow's hold repair left -0.124 ns at the fast
corner on ``u_core_reset.stage_1``'s scan input, from the accumulator's
flop before it in the chain. That is in the flow's own constraints, which
leave ``scan_en`` free and hold ``scan_mode`` low. In sign-off's shift
mode (``scan_mode`` high, and ``scan_en`` held high as well) the database
after the ECO's second round had no hold path under +0.043 ns, at the sum
memory's data inputs. A last ECO round in shift mode that repairs those
to the 0.05 ns margin ran cleanly on that database (4 hold buffers, 8 nets
routed again, no violation), but it repairs nothing that sign-off would
fail, so it is not in the flow.
