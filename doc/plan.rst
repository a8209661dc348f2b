Implementation plan
===================

The block is the angular correlation and variance engine of the 4D-STEM
detector processor, ported from sky130 to IHP SG13G2 at 115 MHz. It has
two levels. The engine partition ``ace_engine`` is hardened once and placed
four times. The top ``ace_top`` holds the four engines, the input parser
and dealer, the reorder store and merger, the variance accumulator with
its two sum memories, and the readout side on ``rd_clk``. The same RTL with
the sky130 wrapper files gives the sky130 reference netlist. What is seen
at the ports is specified in *Interface and behaviour*.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - levels
     - ``ace_top``, ``ace_engine``
   * - engine instances
     - ``u_engine_0`` (NW), ``u_engine_1`` (NE), ``u_engine_2`` (SW),
       ``u_engine_3`` (SE)
   * - frame banks (per engine)
     - ``u_bank_0`` to ``u_bank_3``, RM_IHPSG13_1P_512x64_c2_bm_bist
   * - sum memories (top)
     - ``u_sum``, ``u_sumsq``, RM_IHPSG13_1P_256x64_c2_bm_bist
   * - clocks
     - ``clk`` 115 MHz (8.695 ns), ``rd_clk`` 62.5 MHz (16 ns), asynchronous
   * - resets
     - ``rst_n`` core, ``rd_rst_n`` readout, both active low
   * - modes
     - ``func``, ``shift`` (both clocks at 25 MHz, ``scan_en`` =
       ``scan_mode`` = 1)
   * - sizing constant
     - ``ORDER_LANES`` in ``rtl/ace_params.vh``, 3 (planned 4), accepted 3 to 5

Data flow
---------

Frames arrive on the west edge as 1,024 beats of 16 pixels. The parser
splits the stream into frames and configuration packets. The dealer sends
frame k to engine k mod 4 on a load bus shared by the four engines, and
streams the frame's configuration to the same engine on a 16-bit sideband
during the load. A token queue records every frame and dump command in
input order.

Each engine stores the frame in its four banks, one load beat writing one
word into each bank of the row's parity. Two coordinate generators (port A
for angles 0 to 63, port B for 64 to 127 of the same ring) feed four-entry
issue windows. The bank arbiter grants the oldest pair whose banks are
disjoint, so both ports read in the same cycle whenever the frame layout
allows. Granted points pass a fixed-latency pipeline of bank read, pixel
select and bilinear interpolation into the DFT lanes, which accumulate
the cosine and sine sums of each symmetry order. At each ring end the two
ports' partial sums meet in a combine register, one shared squarer forms
the power per lane, and the ring record leaves through a two-record output
buffer.

The merger pops tokens in order, takes frame k's records from engine
k mod 4 and writes them with a header into the result FIFO. Records of
later frames wait in a reorder store of flops. The accumulator adds each
ring sum and its square into the sum memories by read-modify-write. The
FIFO crosses to ``rd_clk``, and the output stage sends the words on the
east edge.

Sizes
-----

Throughput
~~~~~~~~~~

Frames arrive at one every 1,024 cycles at most, because a frame is 1,024
beats. With four engines in turn, each engine gets 4,096 cycles per frame:
1,024 to load and 3,072 for 3,072 samples (24 rings of 128 angles), ring
changes and drain. The gather must therefore average at least
3,072 / 2,793 = 1.1 samples per cycle at the arbiter, which leaves 279
cycles for ring changes and the pipeline drain. The peak is 2.

The loss of the second SRAM port is the main risk. With one port per bank,
the two gather ports conflict whenever their neighbourhoods share a bank.
The issue window of four entries per port lets the arbiter pick a disjoint
pair from 16 candidates. Word reuse covers small rings, where successive
points of one port fall in the same words and the pair rule alone stays
near 1.0 (a circle at (68, 64) with all radii at 0.9 px). The cycle model
(*Gather cycle model* run record) gives the rate over the sweep.

Neither helps a degenerate map that puts every point on a word-column
crossing (xi = 7). Every neighbourhood then claims all four banks, so the
arbiter grants one entry a cycle except where a point reuses words or
leaves the frame. The worst such case that the sweep found gathers at
1.073 samples per cycle (2,864 cycles), which misses the requirement and
is listed as open. It still fits the 3,072 cycles, so it does not limit
the frame rate.

The issue window is also the replay skid of the latency requirement, at
most 9 cycles from a coordinate to its interpolated sample when the
coordinate meets no conflict. The window takes a coordinate in the cycle in
which its generator presents it, and the arbiter sees the entry from the
next cycle. After the grant come the bank address register, the macro read,
the word capture, the pixel select, the horizontal blend, the vertical
blend and the sample register, 7 cycles. A coordinate granted at its first
arbitration therefore takes 1 + 7 = 8 cycles, one under the bound.

The arbiter may pair any valid entry of one window with any entry of the
other, so the slot that a coordinate lands in adds no cycle, and the depth
does not enter this sum. The bound thus allows the depth of four that the
gather rate needs for its 16 pairs, and keeps one cycle in reserve, which a
register between a generator and its window would use up.

Output needs 1 + 24 W = 73 words per frame at L = 4, against 556 cycles of
``rd_clk`` per frame period, so the readout port is loaded to 13%.

The result FIFO holds eight words in flops. Its space flag, which lets the
merger issue the next word, comes from a flop to keep the synchronized read
pointer out of the merger's word select. Being a cycle late, it stops the
writes with seven words in use, and at 13% load that costs no throughput.

Reorder store
~~~~~~~~~~~~~

With a gather of G cycles, when engine k finishes, engine k + 1 has about
24 (G - 1,024) / G ring records ready and engine k + 2 about
24 (G - 2,048) / G. At the longest gather that the budget allows,
G = 3,072, that is 16 + 8 = 24 records. Each record holds S (19 bits), L
powers of 32 bits and its tags, 147 bits of data at L = 4, so the store is
about 3,600 flops. The cycle model repeats this count.

SRAM timing at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock to A_DOUT is 6.4 to 6.7 ns of the 8.695 ns period. After 0.26 ns of
uncertainty, 5% derate on the macro and the capture flop's setup with its
scan multiplexer, about 1.0 to 1.2 ns remain for the wire to the capture
flop. The capture flops therefore sit along the macro's pin edge with no
logic in between, and the macro's clock pin sits at the early edge of the
skew window. The address and data inputs need up to 1.4 ns (A_ADDR) and
1.2 ns (A_DIN) of hold, so the address registers drive the pins directly
and we budget about one delay cell per input pin: some 1,400 pins and
about 2,000 hold cells over the whole block. A_BM is tied high, the BIST
pins are tied off and A_DLY is tied to 1.

Clock
~~~~~

Insertion delay is at most 5.1 ns and skew at most 0.7 ns from the block's
clock pin to every flop and SRAM clock pin across both levels. The clock
pin is at the south-west corner, so we plan:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - segment
     - budget (ns)
   * - trunk, SW corner to die centre (Metal5 along the south channel, then TopMetal1 up the spine)
     - 1.2 to 1.5
   * - spine distribution to the four engine clock pins and the top's registers
     - 0.6
   * - inside an engine
     - 1.5 to 2.0
   * - farthest sink
     - about 4.4

Both trees are the flow's, with the cells' fanout limit of 8 on every
clock net. The engine's tree places a buffer every 300 um. At 100 um its
upper levels were chains of sg13g2_buf_16 at 0.1 ns each, and the tree
builder padded every branch to match, so the routed engine's flops were
clocked 2.1 to 2.8 ns after its pin. At 300 um they are clocked 1.3 to
1.9 ns after it (slow corner, nominal extraction), inside the budget above.

The top's tree is built from sg13g2_buf_4 and _8, routed on Metal4 to
TopMetal1 and estimated with Metal5's resistance and capacitance, which is
what the trunk sees on those layers. The tree builder balances the top's
flops against the maximum clock tree path of the engine's view, and it
left one engine's pin 0.3 ns ahead of the others. After the tree,
``flow/ace_top/clock_balance.tcl`` therefore cuts the delay chains above
the three late engines and buffers any engine pin that is still early, so
that the four pins arrive together. It then aims each of the top's own
branches, by the length of its delay chain or by buffers ahead of its
clock gate, at that arrival plus the middle of the engine's minimum and
maximum tree paths. The top's flops then fall inside the engines' own
spread instead of after it.

That balance rests on placement estimates. On the routed top's extraction
the engine pins came out 0.31 ns apart and the skew over both levels at
0.80 ns, so the timing ECO balances the tree again on each round's
extraction. Each round times its extraction flat at the slow corner for
the engines' own trees, since the engine's view hides them and they move
with the slew at the engine pin. It buffers the engine pins up to the
latest one, and further where an engine's earliest sink would start
before a 0.6 ns window ending at the latest sink, and delays every gated
branch and SRAM clock pin of the top that starts before that window
(*Fourth pass* and *Clock window against the engines' own trees* run
records).

The SRAM clock pins sit at the early edge of the skew window. After the
tree is built, each SRAM clock pin is moved up its branch, one buffer at a
time, until it arrives 0.15 ns ahead of the mean flop arrival at the slow
corner. That gives the read path more of the period and reduces the hold
repair at the SRAM inputs. A lead of 0.3 ns put the SRAM pins at the early
end of a spread over both levels that the skew limit could not hold, while
the engine's read paths kept 0.69 ns of slack.

Port budgets
~~~~~~~~~~~~

The frame stream has 3.9 ns in and out, the readout stream 6.4 ns each way
and the scan ports 40% of the shift period, all against the mean clock
arrival at the registers. Every top input is captured in a flop and every
output is driven by one.

The engine ports connect to top registers in the spine over up to 1.5 mm
of wire. Clock to output of an sg13g2_dfrbpq_1 and three sg13g2_buf_4
repeaters reach the far pin after 1.58 ns at the slow corner with derates,
and 0.4 ns is kept for the top's clock arriving apart from the engine's
mean, so an engine input gets an input delay of 2.0 ns. An engine output
sees the same wire without the launch (1.03 ns), the top flop's setup
(0.24 ns) and the same 0.4 ns, so its output delay is 1.7 ns. Both ends
register these signals, which leaves the engine most of the period on
each side.

IR drop
~~~~~~~

The static IR drop limit of 3% per rail is shared as 2.0% in the engine and
1.0% in the top, since their drops add.

Cells
~~~~~

The estimate was 17,000 cells per engine and 11,000 in the top at
``ORDER_LANES`` = 4, plus about 3,600 flops of reorder store in the top.
The first synthesis of the engine on IHP gave about 32,700 cells at four
lanes (typical-corner area mapping), two thirds of them in the eight DFT
lanes: IHP has no full-adder cell, so a 12 x 11 multiply takes about 545
cells. Three lanes come nearest the estimate, so ``ORDER_LANES`` is 3.
The speed-mapped synthesis of the flow then gives, after placement, 47,173
cells per engine (3,114 of them buffers) and 23,390 in the top, about
212,000 placed cells in all. The engine outline follows from that count
(see *Placement of the engine and the top*), and the planned sizes are
corrected to these figures. After the clock trees, hold repair and the
timing ECOs, sign-off counts 51,006 placed cells in the routed engine and
25,872 in the routed top (run H), so the planned size is about 230,000
placed cells in all, against the requirements' estimate of 79,000.

Floorplan
---------

Utilization is standard cells, taps and macros over the core, as OpenROAD
reports it, and is 53% for each engine and for the top's own area (die
less engines).

Engine
~~~~~~

The engine die is 1,924.32 x 1,360.80 um. Its core area (2.59 mm2) follows
from the placed cell count at about 51% before the clock tree and repair,
and its aspect is chosen so that the top's 2 x 2 grid comes out at 3:2
(see *Top*). The four banks (784 x 191 um each) form two strips with their
pins facing the logic band between them: ``u_bank_0`` and ``u_bank_1``
along the north edge with their pins facing south, and ``u_bank_2`` and
``u_bank_3`` along the south edge with their pins facing north. The
macro's signal pins lie on its bottom edge, so the north strip stands in R0
and the south strip is flipped (MX). Each strip sits flush with the core's
side edges and leaves a 345.76 um gap between its banks, which is open to
logic. The logic band between the strips holds the arbiter and the address
registers near the middle of each macro, the capture flops and pixel
select along the pin edges, and the DFT lanes beside the strips. Cells keep
14 um clear of each bank's pin edge. The macros block Metal1 to Metal4, so
only Metal5 crosses them. The ports are in a band at the south end of the
east edge, with the clock pin in the middle of the band.

The engine routes on Metal1 to Metal5. Its grid is on Metal5 and
TopMetal1, with supply pins on TopMetal1. Metal5 straps cross the SRAMs'
Metal4 supply pins. The TopMetal1 straps are symmetric about the engine's
vertical centre line, so that the mirrored copies stay on the top's pitch.

Top
~~~

The top die is 4,230.72 x 2,816.10 um (1.50:1). The engines sit in a 2 x 2
grid around a vertical spine of 343.68 um. The width is two engines, the
spine and 14.4 um side margins, and the height is two engines, a 49.14 um
middle channel and a 37.8 um clock channel along the south edge. With a
spine of H, the width is 3,887.04 + H and the height 2,816.10 um, so 3:2
asks for H near 337 um. An engine and the spine together must be a whole
number of TopMetal1 strap pitches (75.6 um), so that one strap lattice runs
through every engine copy, which gives 343.68 um (30 pitches). The spine's
own area is then 1.44 mm2, which the top's cells, the two sum memories and
their tie cells fill to about 50% after placement.

Since each engine's port band is at the south end of its east edge,
``u_engine_0`` stands in R0, ``u_engine_1`` in MY, ``u_engine_2`` in MX
and ``u_engine_3`` in R180, and every port band faces the spine near the
die's horizontal centre line. The spine holds the parser and dealer on its
west side, the reorder store, merger and result FIFO on its east side, and
the ``rd_clk`` stage. ``u_sum`` and ``u_sumsq`` fit the spine only rotated
(R90, 119 x 784 um). They stand side by side at the spine's south end
beside the accumulator, clear of the port bands, each followed by a 52.8 um
channel for its pins. About 200 pins of each memory are tied off, each by a
tie cell of its own, and those cells are fixed in the pin channel on the
row of their pin, so the tie nets stay a few microns long. The memories'
Metal4 supply pins are reached from TopMetal1 straps.

Plain channels of at most 50 um carry the frame bus from the west pins
between ``u_engine_0`` and ``u_engine_2`` (132 nets on Metal3 and Metal5,
about two thirds of the tracks), the results to the east pins between
``u_engine_1`` and ``u_engine_3``, and the clock trunk along the south
edge under ``u_engine_2``. The top routes up to TopMetal1, continues the
engines' TopMetal1 straps across the die and leaves TopMetal2 to the chip.

Clocks, resets and test
-----------------------

``clk`` and ``rd_clk`` are asynchronous. The only crossings are the result
FIFO pointers, the count of records taken at the port, the flush handshake
and the two reset synchronizers, each bounded by set_max_delay of one
``clk`` period with the hold check removed.

Clock gates (``ace_clock_gate`` on sg13g2_slgcp_1) gate the configuration
registers, each engine's gather and DFT pipeline when idle, the load path
and the accumulator. SRAMs, clock gates and synchronizers are behind
wrappers. The file list chooses the kit: ``rtl/ihp`` or ``rtl/sky130``.

Full scan covers both domains. Each engine has two chains, the top's
``clk`` flops form chain 8 and its ``rd_clk`` flops chain 9. Chains are
stitched after global placement, in a serpentine over 20 um bands, never
mix clocks and never split a synchronizer, whose second stage follows its
first. Each chain starts behind a buffer at its ``scan_in`` port and ends on
a flop with a reset, so that ``scan_out`` is known after reset in
functional mode. ``scan_mode`` forces the clock gates on and bypasses the
reset synchronizers.

Reset distribution
~~~~~~~~~~~~~~~~~~

``rst_n`` has the test ports' input delay of 40% of the period against the
mean clock arrival (about 4.4 ns at the slow corner) and is held to one
period, so the path from the pin to the synchronizer's flops keeps
8.695 - 3.48 - 4.4 - 0.20 (recovery), about 0.6 ns. The core reset
synchronizer ``u_core_reset`` and the gates that release its reset
therefore stand beside the pin at the spine's south end. ``rd_rst_n`` has
the same share of a 16 ns period, so ``u_read_reset`` stays among the
``rd_clk`` registers, where its clock arrives with theirs. The released core reset then has one period, less 0.26 ns of
uncertainty and the recovery time, to reach 827 flops of the top and the
four engines' ``rst_n`` pins, which need it about 4.2 ns after the edge
(the engine view's setup of 2.83 ns behind its 1.39 ns tree). It is
buffered as a tree over groups of at most eight loads, three levels deep,
and each engine pin gets a buffer of its own beside it, driven from the
root. The gate-open net of the clock gates and the readout side's reset
get the same tree.

The ``func`` constraints hold ``scan_en`` and ``scan_mode`` at 0. The
``shift`` constraints hold ``scan_mode`` at 1 and leave ``scan_en`` free, so
that both its values and its own tree to every scan flop are timed at the
shift period.
