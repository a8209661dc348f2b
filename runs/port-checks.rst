Port checks
===========

We built the two checks that tie the IHP SG13G2 build to the sky130
design that it replaces. The remap check shows that every memory and clock
gate of the sky130 reference netlist has one row in the remap table, and
that the rows name every IHP memory and clock gate, two for a macro that
replaces a pair of sky130 SRAMs and one for a clock gate. The stream comparison runs the twelve bench runs on both
synthesized netlists and compares the words taken at the result port.

Netlists
--------

``make reference`` synthesizes the RTL with the sky130 wrappers onto
sky130_fd_sc_hd (tt, 25 C, 1.8 V), with the SRAMs as black boxes from their
Liberty, and writes ``build/reference/ace_top_sky130.v``. The IHP netlist
(``build/port/ace_top_ihp.v``) comes from the same script with the IHP
wrappers and the typical Liberty. We used our own script for the IHP side
rather than the flow's synthesis output, because that output did not exist
yet and because one script for both kits leaves the wrapper set as the only
difference. ``check_remap.py`` also reads a netlist split over several
files, so the flow's top and engine netlists can be checked once they are
written.

Both runs read one copy of ``rtl/`` taken under ``build/port/rtl``, since
the RTL was being edited during the session and two separate reads could
see different RTL. The engines stay as four modules, the rest of each level
is flattened, and instance paths therefore read as
``u_engine_0/u_bank_0/u_macro_low``.

.. list-table:: Netlists of the RTL at 07:05
   :header-rows: 1

   * - netlist
     - cells
     - area (um2)
     - bank macros
     - sum macros
     - clock gates
   * - sky130 reference
     - 130,987
     - 1,249,023
     - 32
     - 4
     - 236
   * - IHP
     - 141,856
     - 2,531,960
     - 16
     - 2
     - 236

Each synthesis took 2 to 4 minutes, depending on the load from other jobs.
Yosys warns in both kits that ``index`` in ``ace_ring_store`` has two
drivers. It is a loop variable shared by two always blocks and drives no
logic.

Remap table
-----------

``port/remap.csv`` is written by ``port/make_remap.py`` from the reference
netlist (``make port-remap-table``). The two halves of a bank or sum memory
map to the wrapper's single IHP macro, and each clock-gate cell keeps its
path. ``make port-remap`` then checks the table against both netlists:

.. code-block:: text

   table: 272 rows
   sky130 reference: 36 memories, 236 clock gates (236 sky130_fd_sc_hd__sdlclkp_1, 4 sky130_sram_1kbyte_1rw1r_32x256_8, 32 sky130_sram_2kbyte_1rw1r_32x512_8)
   IHP: 18 memories, 236 clock gates (2 RM_IHPSG13_1P_256x64_c2_bm_bist, 16 RM_IHPSG13_1P_512x64_c2_bm_bist, 236 sg13g2_slgcp_1)
   REMAP PASS

The check failed for real once. A table of 289 rows, written when
``ORDER_LANES`` was 4, was checked against netlists of the RTL at 3 lanes,
with new clock gates in the ring transform. It gave 82 reasons, for
example:

.. code-block:: text

   fail: row 40: sky130 instance u_config/order[3]/u_gate/u_cell is not a memory or clock gate of the reference netlist
   fail: row 78: sky130 instance u_engine_0/u_transform/u_multiply_gate/u_cell is not a memory or clock gate of the reference netlist
   fail: sky130 u_engine_0/u_transform/u_high_gate/u_cell (sky130_fd_sc_hd__sdlclkp_1) has 0 rows, expected 1
   fail: IHP u_engine_3/u_transform/u_triple_gate/u_cell (sg13g2_slgcp_1) has 0 rows, expected 1
   REMAP FAIL

The table was then written again, and it passes as shown above.

Gate-level simulation
---------------------

The bench does not print the result words, so ``port/ace_stream_probe.sv``
instantiates ``ace_tb`` unchanged and dumps the result port of its
``dut`` to a VCD (``--trace-depth 1`` keeps the dump to those signals).
``compare_streams.py`` takes a word on every rising ``rd_clk`` where
``result_valid`` and ``result_ready`` were high just before the edge.

The kits' own cell models could not be used under Verilator, and Icarus
cannot read the bench. ``make port-model-check`` drives two flops in series
on one clock and a third behind a clock gate. With the kits' Verilog models
(``-DFUNCTIONAL -DUNIT_DELAY=``) the sky130 flops pass a new value through
two stages in one edge and the IHP flops never load:

.. code-block:: text

   sky130 first edge: 101, expected 100
   IHP first edge: 000, expected 100
   sky130 gate closed: 010, expected 011
   MODELS FAIL

The first gate-level sky130 run with those models stopped at the first
header (``BENCH FAIL header 0000000000000000, expected
1490000180000000``), while the workload on the RTL with the sky130
wrappers, the kit's clock-gate model and the SRAM models passed. That
netlist was a few minutes older than the RTL, so we did not trace the run
further. The check above shows the fault on its own. The simulators
therefore take the cell models that Yosys writes from the tt
Liberty of each kit, and clock-gate models of our own, since Liberty gives
those cells no function. With them the same check prints ``MODELS PASS``.
The SRAMs keep the kits' models. The OpenRAM copies under ``build/`` only
have ``VERBOSE`` set to 0.

Stream comparison
-----------------

``make PORT_JOBS=2 -j2 port-compare`` ran every run of
``designs/ace_top.json`` on both netlists, two at a time, with
``+period_ns=8.695`` added last as the sign-off tool does. The netlists were the ones in the table above, which
the remap check also read.

.. list-table::
   :header-rows: 1

   * - run
     - words
     - records
     - sky130 (s)
     - IHP (s)
     - streams
   * - test=workload
     - 1,030
     - 21
     - 4.2
     - 2.0
     - identical
   * - test=geometry_worst
     - 392
     - 8
     - 2.1
     - 1.2
     - identical
   * - test=geometry_center
     - 392
     - 8
     - 1.9
     - 1.0
     - identical
   * - test=config
     - 689
     - 14
     - 2.5
     - 1.3
     - identical
   * - test=stalls
     - 1,438
     - 29
     - 9.9
     - 4.8
     - identical
   * - test=dumps
     - 5,994
     - 71
     - 5.0
     - 2.6
     - identical
   * - test=core_reset_words
     - 5,148
     - 103
     - 5.6
     - 2.5
     - identical
   * - test=reset_core
     - 886
     - 18
     - 4.7
     - 2.0
     - identical
   * - test=reset_readout
     - 379
     - 5
     - 2.0
     - 1.0
     - identical
   * - test=reset_min,verilator+rand+reset+2
     - 2,192
     - 43
     - 5.1
     - 2.1
     - identical
   * - test=random,seed=1
     - 792
     - 16
     - 2.9
     - 1.3
     - identical
   * - test=random,seed=2
     - 792
     - 16
     - 3.0
     - 1.3
     - identical

All 24 runs ended in ``BENCH PASS`` and the tool printed
``STREAMS IDENTICAL``. The runs took 49 s of simulator time on sky130 and
23 s on IHP, and the full-size design needed no shortening. Most of the
12.4 minutes of ``make port-compare`` went into the two Verilator builds,
run side by side with two threads each. The workload run took 2.5 s on the
RTL, so the gate level costs a factor of 1 to 2. Two earlier comparisons
were identical as well, one on the RTL at 06:50 with the bench before its
present ``stalls`` case (442 words in that run), and one on the present
netlists while the ``stalls`` case files were being rewritten. The two
netlists' copies of a run now go side by side, so that both read the same
case files.

Checks on bad inputs
--------------------

``make port-selftest`` makes each bad input from a real one in
``build/port/selftest`` and requires the check to fail with the expected
reason. Every case failed as it should:

.. list-table::
   :header-rows: 1

   * - bad input
     - reason printed
   * - row of ``u_engine_2/u_bank_1/u_macro_high`` removed
     - ``has 0 rows, expected 1`` for that half and ``has 1 row, expected 2`` for ``u_engine_2/u_bank_1/u_macro``
   * - cell of ``u_sum/u_macro_low`` named as the 2 KB SRAM
     - ``is sky130_sram_1kbyte_1rw1r_32x256_8 in the reference netlist``, and the IHP cell does not match
   * - unknown instance and ``sg13g2_lgcp_1`` in one row
     - ``is not a memory or clock gate of the reference netlist`` and ``the table says sg13g2_lgcp_1``
   * - netlist with an ``always`` block
     - ``unparsed.v:3: cannot parse``, then ``REMAP FAIL``
   * - word 100 of the IHP workload stream altered
     - ``differ at word 100 (record 2): sky130 00012ef500007249 last 0, IHP 0123456789abcdef last 0``, then ``STREAMS DIFFER``
   * - IHP simulator missing
     - ``simulator ... is missing`` and no stream to read, then ``STREAMS DIFFER``
   * - the kits' own cell models in ``make port-model-check``
     - ``MODELS FAIL`` with the lines shown above

By hand we also ran a design file whose only run was
``+test=no_such_test``. Both benches stopped with ``BENCH FAIL cannot open
tests/cases/no_such_test.stim.hex``, and the comparison failed with
``exit status 1`` for each netlist.

Open points
-----------

* Both checks read the RTL at 07:05 and the bench at 07:22. They must be
  run again once the RTL and the bench stop changing, and
  ``make port-remap-table`` must follow any change to the memories or
  clock gates.
* Verilator turns the X that the OpenRAM model drives after every edge
  without a read into 0, or into random bits in ``reset_min``. A design
  that relied on a held read word would differ from the IHP macro, which
  holds it, but an X would not be seen as such.
* Both simulations are zero-delay, so they say nothing about timing.
* The flow's own synthesis output was not checked, because it was not yet
  written.

Final netlists
--------------

Both checks ran again on the current RTL in the first full pass. The remap
table was regenerated first, because two clock gates had been renamed in
the RTL (``u_accumulator/u_old_gate`` is now ``u_capture_gate``, and
``u_store/u_take_gate`` became one gate per boundary word); it has 275 rows.
Every gate-level build now triggers edges on its random start values
(``--x-initial-edge``): without it, a flop whose asynchronous reset is
already low at time zero keeps its start value up to its first clock edge,
and ``reset_min`` passed or failed by the draw (7 of 24 seeds failed on the
synthesized netlists).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - IHP netlists
     - remap table
     - result streams
   * - synthesized (``make port-remap port-compare``)
     - REMAP PASS
     - identical, 12 of 12 runs
   * - routed top (14:40) and routed engine after its ECO
       (``make port-remap-final port-compare-final``)
     - REMAP PASS, 18 memories and 239 clock gates
     - identical, 12 of 12 runs

``make port-selftest`` and ``make port-selftest-final`` caught every bad
input. The routed netlists are those handed off, so the top without its
timing ECO.

Second pass
-----------

Both levels were rebuilt in the second pass (new clock trees, the top's
timing ECO), so the checks on the final netlists ran again on the netlists
judged by the second pass's sign-off runs (engine after its ECO at 17:04,
top after its ECO at 18:57):

.. code-block:: text

   REMAP PASS
   run test=workload: 1030 words, 21 records, identical
   run test=reset_min,verilator+rand+reset+2: 2234 words, 44 records, identical
   run test=random,seed=2: 792 words, 16 records, identical

All twelve runs gave identical result streams. The synthesized netlists
did not change, so their checks were not repeated.

Fourth pass
-----------

The top's timing ECO changed its routed netlist again, so both checks on
the final netlists ran on the netlists that its sign-off runs of 05:46
and 07:16 judged (runs C and E of the *Fourth pass* run record), with the
engine unchanged. Run E's:

.. code-block:: text

   IHP: 18 memories, 239 clock gates (2 RM_IHPSG13_1P_256x64_c2_bm_bist, 16 RM_IHPSG13_1P_512x64_c2_bm_bist, 239 sg13g2_slgcp_1)
   REMAP PASS
   run test=workload: 1030 words, 21 records, identical
   run test=random,seed=2: 792 words, 16 records, identical
   STREAMS IDENTICAL

All twelve runs gave identical result streams.
