Integration notes
=================

These notes are for the chip team that places ``ace_top`` in the detector
processor. Port behaviour is in *Interface and behaviour*, and the floor
plan and budgets are in *Implementation plan*. Figures named by a run come
from the run records in ``runs/``.

Hand-off
--------

Every delivered item is built by ``make`` from the committed sources and
lands in ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 26 30

   * - item
     - target
     - location
     - built from
   * - GDS, abstract, netlist, SPEF and SDC of both levels, and
       Liberty of both levels in functional and in shift mode
     - ``make views``
     - ``build/ace_engine``, ``build/ace_top``
     - ``rtl/``, ``constraints/``, ``flow/``
   * - read-back of every view, abstract against layout, one arc of
       each level against flat timing
     - ``make views-check``
     - ``build/own_checks/views``
     - ``scripts/views_check.py`` and its Tcl scripts
   * - scan chain order
     - ``make views``
     - ``build/NAME/scan_chains.txt``
     - ``flow/common/scan_stitch.tcl``
   * - remap table
     - ``make port-remap-table``
     - ``port/remap.csv`` (committed)
     - ``port/make_remap.py`` on the sky130 reference netlist
   * - remap check, on the final netlists
     - ``make port-remap-final``
     - ``build/port_final``
     - ``port/check_remap.py``, ``port/remap.csv``
   * - result streams, sky130 reference against the final IHP netlists
     - ``make port-compare-final``
     - ``build/port_final/streams``
     - ``port/compare_streams.py``, ``tb/``
   * - sign-off reports of each level
     - ``make signoff``
     - ``build/signoff/ace_engine``, ``build/signoff/ace_top``
     - ``signoff/``
   * - the project's own checks
     - ``make own-checks``
     - ``build/own_checks``, ``build/flat``
     - ``scripts/``
   * - constraints by mode
     - (committed)
     - ``constraints/ace_engine.sdc``, ``constraints/ace_top.sdc``
     - the mode is chosen by ``SIGNOFF_MODE`` (``func`` or ``shift``)
   * - flow hook scripts
     - (committed)
     - ``flow/common``, ``flow/ace_engine``, ``flow/ace_top``
     - read by ``flow/stage.sh``
   * - run records
     - (committed)
     - ``runs/*.rst``, ``runs/runs.csv``, ``runs/signoff.csv``
     - written from the runs they name

Views
-----

``make views`` builds, for each level, in ``build/ace_engine`` and
``build/ace_top`` (``NAME`` is the level):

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
     - functional timing views at 1.08 V 125 C, 1.20 V 25 C and
       1.32 V -40 C
   * - ``NAME_shift_slow.lib``, ``NAME_shift_typ.lib``,
       ``NAME_shift_fast.lib``
     - shift timing views at the same corners
   * - ``final.v``
     - netlist, without fill, taps and antenna diodes
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - the routed extraction at each corner
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode as sign-off reads them
   * - ``scan_chains.txt``
     - each scan chain's ports, clock, length and flops in shift order

``make views-from-final`` writes the same files from the final databases
already in ``build/flow`` without running the flow before them.

We extract once with the kit's OpenRCX rules, as sign-off does, and the
corner files differ only in their capacitance unit, which is scaled by
1.12 at the slow corner and 0.88 at the fast corner. Each timing view is
written in a session of its own from the extraction of its corner, so
that the fast view keeps its own clock-to-output delays.

The SDC files are written from the committed constraints
(``constraints/NAME.sdc``) in the mode that sign-off reads, after the
extraction and with the clock tree built. Port delays therefore refer to
a named register near the mean clock arrival, and the files need neither
the sign-off helper script nor any variable. Every input port, the clock
ports included, is driven by an sg13g2_buf_4.

Each timing view is written from its mode's constraints without the
driving cell on the clock ports, because ``write_timing_model`` would
otherwise add the driver's delay to every arc. At the top this moved the
clock-to-output arcs by up to 0.15 ns at the typical corner.

Functional mode holds ``scan_en`` and ``scan_mode`` low, so the
functional views have no arc at ``scan_en``. They still hold the setup
and hold arcs of ``scan_in`` and the clock-to-output arcs of
``scan_out``, which the timer keeps with the enable held low. The shift
views hold ``scan_mode`` high and leave ``scan_en`` free, as shift mode
does. They add the setup and hold arcs of ``scan_en`` and time every
other arc with the clock gates open and both resets passed through their
synchronizers. The top's shift views are written over the engines' shift
views, so that the chains through the engines (0 to 7) are timed with
the engines' shift arcs. The cell is named after the level in both
modes, and the library of a shift view is named ``NAME_shift``.

The netlist leaves out the antenna diodes that the extraction still
contains, so a timer that reads ``final.v`` with a SPEF file finds a few
nets annotated only in part (62 at the top and 5 in the engine on the
final layout). Reading the routed database avoids this.

Derates and uncertainty
-----------------------

The timing views are nominal. The block's derates are unset before each
view is written, and ``write_timing_model`` leaves clock uncertainty out
of every arc. The chip's timer must therefore apply both, in both modes,
with the values that the block's sign-off used:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - setting
     - value
     - SDC
   * - late derate
     - 1.05 on cell and net delays
     - ``set_timing_derate -late``
   * - early derate
     - 0.95 on cell and net delays
     - ``set_timing_derate -early``
   * - setup uncertainty
     - 0.26 ns on ``clk`` and ``rd_clk``
     - ``set_clock_uncertainty -setup``
   * - hold uncertainty
     - 0.05 ns on ``clk`` and ``rd_clk``
     - ``set_clock_uncertainty -hold``

The block's sign-off sets no derate on timing checks (``-cell_check``).
Every cell and memory of the block has a view at all three corners, so
sign-off's 10% derate for instances with only a typical view does not
arise. The capacitance scale of each corner is already in the SPEF files
and in the views. ``write_timing_model`` also sets a session's derates
aside while it writes, so views written before the derates were unset
are nominal as well (run record *Hand-off views without derates and in
shift mode*).

A timer derates a view's clock-to-output arcs as cell delays, which
gives the figure of flat timing with the same derates. The
setup and hold arcs are checks and stay nominal, so the part of a port
path that lies inside the block (its input wire and the block's clock
tree) is not derated by the chip. The block's sign-off times that part
with the derates against the port budgets in Port timing, so a chip path
that keeps within its budget is covered. A clock-to-output arc holds the
latest arrival only, which the chip's hold check at that port then uses
with the early derate.

The views check
---------------

``make views-check`` reads every view back in the tool that will use it
and compares the abstracts with the layout. It runs from ``make signoff``
among the project's own checks and fails when a view is missing or cannot
be read.

- The LEF is read with the kit's technology LEF in OpenROAD. Its outline
  and the layer and shapes of every pin must equal the routed database,
  and every pin shape must be drawn on the pin purpose of its layer in
  the GDS, with the pin's label on it.
- Every shape drawn on Metal1 to TopMetal2 must lie under an obstruction
  or a pin of its layer. TopMetal2 may be obstructed only where the
  layout draws on it, so it stays free for the chip.
- Each Liberty file of both modes is read in OpenSTA and must list the
  LEF's pins. Each shift view must hold setup and hold arcs at every
  ``scan_in`` pin and at ``scan_en``, and a clock-to-output arc at every
  ``scan_out`` pin.
- The netlist is linked and each SPEF file is read. A driver without
  parasitics must have no load, and a net annotated in part must carry an
  antenna diode. The functional constraints are read at the slow corner
  and the shift constraints at the fast corner.
- One clock-to-output arc of each level, ``clk`` to ``res_valid`` in the
  engine and ``rd_clk`` to ``result_valid`` at the top, is taken from
  every view and timed flat in OpenSTA. The flat session reads the
  netlist, the corner's SPEF and the mode's SDC without the clock
  drivers, as the view was written, and takes the output's load off,
  because the view's table is read at the output's own wire. It times the
  arc with the SDC's derates and again without them.
- The GDS is read in KLayout and must have the level as its only top
  cell and no empty cell beyond those that the kit's SRAM layouts ship.

A view must lie within 10 ps of the flat figure without the derates. One
within 10 ps of the derated figure carries the derates and fails, as does
one that matches neither figure, or an arc that the derates move by no
more than 20 ps, where the two figures cannot be told apart. The view and
the flat session time the same netlist, extraction and constraints, so a
nominal view differs from the flat figure only by its interpolation over
the load axis and its rounding to five decimals. On both levels the
views lay within 0.05 ps of the figure without the derates, and the
derates moved the arcs by 52 ps to 156 ps.

``make views-check-selftest`` damages copies of the engine's views (a pin
moved by 1 um, a TopMetal2 obstruction, the Metal3 obstruction removed, a
cut Liberty file, a net taken out of the SPEF, no netlist, an empty
inverter cell in the GDS, the slow view with every delay table scaled by
the late derate, a shift view without the arcs of ``scan_out[1]``, and
one without the hold arc of ``scan_en``), and the check must fail on each.

Pins
----

Every signal pin is 0.2 um wide on the die edge. The positions are the
pin centres on the edge, in um from the die origin, as placed by
``flow/common/ports.tcl``. The top die is 4,230.72 x 2,816.10 um.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 12 46

   * - pins
     - count
     - edge
     - layer
     - position
   * - ``clk``
     - 1
     - south
     - Metal4
     - x 30.24
   * - ``frame_valid``, ``frame_last``, ``frame_config``
     - 3
     - west
     - Metal3, Metal5
     - y 1,380.54 to 1,381.38
   * - ``frame_data[127:0]``
     - 128
     - west
     - Metal3 and Metal5, alternating
     - y 1,381.80 to 1,435.14
   * - ``frame_ready``
     - 1
     - west
     - Metal5
     - y 1,435.56
   * - ``rd_rst_n``, ``rd_clk``
     - 2
     - east
     - Metal3
     - y 1,393.56 and 1,407.84
   * - ``result_ready``, ``result_valid``, ``result_last``
     - 3
     - east
     - Metal3, Metal5
     - y 1,393.98 to 1,394.82
   * - ``result_data[63:0]``
     - 64
     - east
     - Metal3 and Metal5, alternating
     - y 1,395.24 to 1,422.12
   * - ``rst_n``, ``scan_en``, ``scan_mode``
     - 3
     - south
     - Metal2, Metal4
     - x 2,110.08 to 2,111.04
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - 20
     - south
     - Metal2 and Metal4, alternating
     - x 2,111.52 to 2,120.64

Each row of frame or result pins is centred on the die's height. The
middle channel between the engines runs from y 1,402.38 to 1,451.52, a
little above that centre. The 52 lowest frame pins (y 1,380.54 to
1,401.96: ``frame_valid``, ``frame_config``, ``frame_last`` and
``frame_data[48:0]``) therefore face ``u_engine_2``, and the 21 lowest
result pins (y 1,393.56 to 1,401.96: ``rd_rst_n``, ``result_ready``,
``result_valid``, ``result_last`` and ``result_data[16:0]``) face
``u_engine_3``. The other frame and result pins face the channel. ``rst_n``
and the scan pins sit at the spine's south end between the two sum
memories. ``make views-check`` compares these pins in the LEF with
the routed database and the GDS.

Clocks
------

The chip's clock tree must deliver ``clk`` to the block's pin with its
own insertion delay, and the block's tree takes it from there to every
flop and SRAM clock pin of both levels. The figures are the flat clock
check on release 1.1's final databases, from the pin to the sinks.

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 20 22

   * - clock
     - corner
     - earliest sink (ns)
     - latest sink (ns)
     - spread of latest (ns)
   * - ``clk``
     - slow 1.08 V 125 C
     - 3.846
     - 4.865
     - 0.613
   * - ``clk``
     - fast 1.32 V -40 C
     - 1.675
     - 2.212
     - 0.360
   * - ``rd_clk``
     - slow 1.08 V 125 C
     - 1.764
     - 2.311
     - 0.361
   * - ``rd_clk``
     - fast 1.32 V -40 C
     - 0.726
     - 0.975
     - 0.172

The specification allows 5.1 ns of insertion and 0.7 ns of skew for
``clk``, which release 1.1 meets with 87 ps to spare at the slow corner.
Release 1.0 had missed the skew by 12 ps. ``clk`` runs at 115 MHz and
``rd_clk`` at 62.5 MHz, and the two are asynchronous. In shift mode both
run at 25 MHz.

Port timing
-----------

Every input is captured in a flip-flop and every output comes from one.
Each budget counts from the mean clock arrival at the block's registers,
and the constraints name one register near that mean as the reference.
The SDC files of ``make views`` name it in each ``-reference_pin``. In
release 1.1 it is ``u_store.entry[11].sum[15]`` for ``clk`` and
``u_result_read.result_data[49]`` for ``rd_clk``. A new layout picks its
own.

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
   * - ``rst_n``
     - ``clk``
     - 40% of the period, held to one period
     - func and shift
   * - ``rd_rst_n``
     - ``rd_clk``
     - 40% of the period, held to one period
     - func and shift
   * - ``scan_*``
     - both at 25 MHz
     - 40% of the period
     - shift

Ports are characterised with an sg13g2_buf_4 driver and a 10 fF load.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - reset
     - minimum length
     - alone
   * - ``rst_n``
     - 2 ``clk`` cycles, asynchronous assertion
     - clears the ``clk`` domain, ``frame_ready`` low for 256 cycles of
       memory clearing after the release, the readout port completes a
       started record with zero words
   * - ``rd_rst_n``
     - 2 ``rd_clk`` cycles, asynchronous assertion
     - holds ``result_valid`` low, loses the FIFO's records, frames back
       up to ``frame_ready``

The core reset synchronizer stands beside ``rst_n``, so the pin's budget
covers only a few microns of wire. The readout reset synchronizer stands
among the ``rd_clk`` registers. The released core reset reaches its
827 flop and engine loads through a buffer tree of three levels, and each
engine's ``rst_n`` pin through a buffer of its own, within one ``clk``
period. With ``scan_mode`` high both resets pass straight through their
synchronizers.

Power
-----

The supply pins are the top's TopMetal1 straps, 3.2 um wide, which
continue the engines' straps across the die (171 shapes of ``VDD`` and 174
of ``VSS``). The chip connects them from TopMetal2. The block routes
nothing on TopMetal2, which belongs to the chip. Chip straps on TopMetal2
that are wider than 5 um and run side by side for over 50 um must keep
5 um between them (TM2.bR).

Decap cells fill the rows that logic leaves free (*Antennas and fill*).
The figures below are from the development build for release 1.2
(runs/development-1.2.rst), at the end of each level's timing ECO, with
the capacitance per cell from ``make decap-capacitance`` (ngspice on the
kit's netlists and models, biased at the corner's supply).

.. list-table::
   :header-rows: 1

   * - level
     - sg13g2_decap_8
     - sg13g2_decap_4
     - area
     - capacitance, typical / slow / fast
   * - engine, each
     - 70,950
     - 10,258
     - 975,570 um2
     - 2.70 / 2.57 / 2.81 nF
   * - top, own rows
     - 32,895
     - 2,044
     - 432,627 um2
     - 1.20 / 1.15 / 1.25 nF

The block holds 12.0 nF in all at the typical corner, four engines and
the top's own rows. A decap_8 adds 35.47 fF and a decap_4 17.92 fF at the typical corner
(1.20 V, 25 C), 33.77 and 17.07 fF at the slow corner and 36.87 and
18.62 fF at the fast corner.

The static IR drop limit of 3% per rail is shared as 2.0% in the engines
and 1.0% in the top. Sign-off on release 1.1 read 0.068% in the engine
and 0.071% in the top, fed at the top's straps. The chip's own drop to those
straps is not part of the block's budget, so the chip must hold it within
what remains of 3% at the block after the block's own drop.

Scan
----

Scan shifts at 25 MHz with ``scan_mode`` and ``scan_en`` high and both
resets held inactive. ``scan_mode`` forces every clock gate open and
passes both resets straight through their synchronizers. Chains shift on
the rising edge of their clock, and ``build/NAME/scan_chains.txt`` lists
each chain's flops in shift order.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - chain
     - clock
     - length
     - path
   * - 0 to 7
     - ``clk``
     - 2,717
     - through the engines, two chains each, ``u_engine_0`` on chains 0
       and 1
   * - 8
     - ``clk``
     - 5,381
     - the top's ``clk`` flops
   * - 9
     - ``rd_clk``
     - 104
     - the top's ``rd_clk`` flops

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The SRAMs' BIST
ports are tied off inside the block.

Antennas and fill
-----------------

The engine's abstract gives each input pin the gate area of the cells
behind it (ANTENNAGATEAREA), but no metal area and no diffusion area on
its outputs. The top places an sg13g2_antennanp beside each engine input
and beside each gate that an engine output drives before global routing,
and detailed routing repairs the rest with the flow's diode insertion.
Sign-off checks antennas with the kit's deck. ``make own-checks`` also
runs the kit's deck in a stricter form that counts a driver joined only by
a higher metal, which is how nets cross an engine's edge, on the top's
GDS. In release 1.1 it finds no gate shape over the 220 that the project
lets stand, and four inside the engines at 202.6 to 206.5. Release 1.0,
built before the abstract had gate areas, had two at 275.6 (Metal3) at
the input buffer of ``load_data[104]`` inside ``u_engine_1``.

Decap cells (sg13g2_decap_8, then sg13g2_decap_4) fill the empty rows of
both levels after routing and antenna repair, and fillers (sg13g2_fill_1,
sg13g2_fill_2) the rest. A decap cell goes only where no Metal1 of a
signal net comes within 0.3 um of it, counted from 0.3 um around each via
landing, since decap cells laid over routed Metal1 broke the kit's M1.b.
The timing ECO takes both out with the fillers and lays them again. No
metal fill is inserted in the block.

Library revision
----------------

Both levels are built, extracted and signed off on the flow scripts' copy
of the IHP cell library, revision 0.1.3, which is also the source of the
LEF, GDS and CDL views. The PDK's own Liberty is revision 0.1.4. We timed
release 1.1 flat over both levels on each revision (``make
flat-timing-kit``), with the same netlists, the same extraction and port
budgets referred as at sign-off:

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 14 14 14 14

   * - mode
     - corner
     - check
     - 0.1.3 (ns)
     - 0.1.4 (ns)
     - median move (ns)
     - largest loss (ns)
   * - func
     - slow_1p08V_125C
     - setup
     - +0.226
     - -0.032
     - -0.098
     - -0.318
   * - func
     - slow_1p08V_125C
     - hold
     - +0.145
     - +0.089
     - -0.054
     - -0.106
   * - func
     - fast_1p32V_m40C
     - setup
     - +2.771
     - +2.727
     - -0.062
     - -0.190
   * - func
     - fast_1p32V_m40C
     - hold
     - +0.050
     - +0.016
     - -0.034
     - -0.064
   * - shift
     - slow_1p08V_125C
     - setup
     - +12.082
     - +11.886
     - -0.062
     - -0.210
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.050
     - +0.016
     - -0.029
     - -0.051

Revision 0.1.4 is slower at every endpoint we compared, in setup and in
hold. On it, four setup endpoints miss at the slow corner in functional
mode, one in each engine:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - endpoint
     - 0.1.3 (ns)
     - 0.1.4 (ns)
     - move (ns)
   * - ``u_engine_N/u_coord_b.u_point_gate.u_cell/GATE``, each of the four
     - +0.237 to +0.239
     - -0.030 to -0.032
     - -0.269

Hold still passes on 0.1.4, at +0.016 ns at the fast corner (sum memory
inputs and reorder store entries). A move to revision 0.1.4 therefore
needs new engine timing views and at least one more timing ECO round at
both levels before sign-off. Note that the 0.1.4 figures use the engines'
abstracts written on 0.1.3 to pick the port reference registers. Release 1.0
had shown the same kind of loss, up to 0.318 ns, with a fifth miss at
``u_sum.u_macro/A_DIN[63]``.

Checks not run
--------------

- The kit's extra DRC rules were not run on the top, since a run of over
  10,000 cells takes them off. The engine's sign-off runs them.
- The top's sign-off times its shift mode with the engines' functional
  views. Sign-off takes a block's Liberty by corner name or role, the
  same files in every mode, and a mode names only its constraints,
  variables and corners, so the engines' shift views cannot be given to
  the shift mode alone. Shift timing across the engines' edges is covered
  by the flat timing check and by the top's shift views.
- The views check compares one clock-to-output arc of each level with
  flat timing. The shift views' scan arcs are checked for presence only,
  and the other arcs not at all.

