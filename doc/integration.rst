Integration notes
=================

These notes are for the chip team that places ``ace_top`` in the detector
processor. Port behaviour is in *Interface and behaviour*, and the floor
plan and budgets are in *Implementation plan*.

Views
-----

``make views`` builds, for each level, in ``build/ace_engine`` and
``build/ace_top``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``final.gds``
     - layout, streamed after the last database edit
   * - ``NAME.lef``
     - abstract of the routed block
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - timing views at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each
       written in a session of its own so that the fast view keeps its own
       clock-to-output delays
   * - ``final.v``
     - netlist, without fill and other physical-only cells
   * - ``final.spef``
     - the flow's nominal extraction; sign-off and the timing ECO scale
       its capacitance by 1.12 at the slow corner and 0.88 at the fast
       corner
   * - ``final.sdc``
     - the flow's constraints as the last stage wrote them
   * - ``scan_chains.txt``
     - each scan chain's ports, clock, length and flops in shift order

The constraints to sign off with are ``constraints/ace_top.sdc`` and
``constraints/ace_engine.sdc``, one file a level for both modes, which
picks its mode from ``SIGNOFF_MODE`` (``func`` or ``shift``). Sign-off's own
extraction at the slow corner (maximum RC) and the fast corner (minimum RC)
is left in ``build/signoff/NAME/parasitics``.

Placement in the chip
---------------------

- The outline is a rectangle of about 3:2. The frame stream enters on the
  west edge, results and the readout clock leave on the east edge, and the
  scan ports and ``rst_n`` are on the south edge.
- ``clk`` sits at the south-west corner, so the chip's clock pad should be
  placed beside it. The block's own tree is measured from that pin.
- The block routes up to TopMetal1. TopMetal2 belongs to the chip. Chip
  straps on TopMetal2 that are wider than 5 um and run side by side for
  over 50 um must keep 5 um between them (TM2.bR).

Power
-----

Supply pins are on the TopMetal1 straps of the top, which continue the
engines' straps across the die. The chip connects them from TopMetal2.
The static IR drop limit of 3% per rail is shared as 2.0% in the engines
and 1.0% in the top, so the chip's own grid must deliver the supply to the
block's straps with no further allowance.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - signal
     - frequency
     - notes
   * - ``clk``
     - 115 MHz
     - core clock; insertion delay at most 5.1 ns inside the block
   * - ``rd_clk``
     - 62.5 MHz
     - readout clock, asynchronous to ``clk``
   * - ``rst_n``
     - (none)
     - active low, at least 2 ``clk`` cycles, asynchronous assertion
   * - ``rd_rst_n``
     - (none)
     - active low, at least 2 ``rd_clk`` cycles, asynchronous assertion

Each reset may be applied alone. After a core reset, ``frame_ready``
stays low while the sum memories are cleared (256 cycles), and the result
port pauses until the FIFO flush handshake has finished, which needs both
clocks running.

Test
----

Scan runs at 25 MHz with ``scan_mode`` and ``scan_en`` high and both resets
held inactive. ``scan_mode`` forces every clock gate open and hands the
reset synchronizers' outputs to the reset pins.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chain
     - clock
     - length
     - path
   * - 0 to 7
     - ``clk``
     - 2,717
     - through the engines, two chains each, ``u_engine_0`` on chains 0 and 1
   * - 8
     - ``clk``
     - 5,381
     - the top's ``clk`` flops
   * - 9
     - ``rd_clk``
     - 104
     - the top's ``rd_clk`` flops

Port timing
-----------

Every input is captured in a flip-flop and every output comes from one.
The budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - clock
     - input / output delay
     - mode
   * - ``frame_*``
     - ``clk``
     - 3.9 ns / 3.9 ns
     - func
   * - ``result_*``
     - ``rd_clk``
     - 6.4 ns / 6.4 ns
     - func
   * - ``scan_*`` and every other port
     - both at 25 MHz
     - 40% of the period
     - shift

Ports are characterised with an sg13g2_buf_4 driver and a 10 fF load.

Test
----

``scan_mode`` forces every clock gate on and passes both resets straight
through their synchronizers. With ``scan_en`` high the ten chains shift at
up to 25 MHz: chains 0 to 7 through the engines (two each), chain 8
through the top's ``clk`` registers and chain 9 through its ``rd_clk``
registers. The SRAMs' BIST ports are tied off inside the block.
