Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets. A second reading of the plan
against the requirements added four cases (S1 to S4). Each finding below
gives the failing case, the fix now in the design, and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sustained frames with ``result_ready`` high. An in-order merger reads
       only frame k, so engine k + 1 fills its output and combine storage
       and stops. Frames are accepted every 2,000 to 2,600 cycles instead
       of 1,024.
     - high
     - Reorder store of 24 ring records in the top at their real widths.
       The frame being merged bypasses it, so the merger always
       progresses.
     - Bench run ``workload`` (``frame_cycles`` at most 1,024); store
       occupancy at the longest gather in the gather model record; Murphi
       token-order model with the store full.
   * - R2
     - ``res_ready`` low with the combine register full. Ring r + 2
       finishes and stops issuing, but samples of ring r + 3 are already
       in the pipeline and land in accumulators that still hold ring r + 2.
     - high
     - A port reserves the combine register for the ring it is finishing
       before it issues the first sample of its next ring.
     - Bench run ``stalls`` (long ``result_ready`` stalls at ring
       boundaries, checked bit-exact); Murphi arbiter model.
   * - R3
     - Centre (64, 64) with circular rings. Opposite pairs with an odd row
       sum always conflict, giving 1.04 to 1.10 samples per cycle.
     - high
     - Four-entry issue window per port; the arbiter grants the oldest
       disjoint pair. No geometry range is excluded. Degenerate maps whose
       points all lie on a word-column crossing still gather below 1.1
       (worst found 1.073), which stands as a listed miss in
       ``signoff/pending``. Their gather still fits the 3,072 cycles
       that an engine has per frame.
     - Gather model sweep over a quarter-pixel grid of centres, small and
       wide ring sets, ellipses, degenerate and skewed maps, and three
       register settings counted on the RTL; bench runs ``geometry_worst``
       (the worst circle) and ``geometry_center``.
   * - R4
     - ``rst_n`` while word 41 of a record waits at the port with
       ``result_ready`` low. The rest of the record never exists, so valid
       drops early, ``result_last`` is missing or the port hangs.
     - high
     - The readout stage, which the core reset does not clear, completes
       the record with words of value 0 and ``result_last``. Of the records
       written after the reset, the first whose header reaches the host
       has the abort flag.
     - Bench run ``core_reset_words`` (core reset at each word position,
       ``result_ready`` high and low).
   * - R5
     - FIFO empty at pointer 10. The core reset clears the write pointer,
       four Gray bits change at once, and the readout side reads stale
       entries as data.
     - high
     - Neither pointer is cleared by a reset. A flush handshake stops both
       sides, clears each pointer in its own domain and restarts them
       after the acknowledge (see S1).
     - Bench runs ``reset_min``, ``reset_core`` and ``reset_readout``
       (resets at each cycle of a transfer, random clock phase); Murphi
       token-order model.
   * - R6
     - Dump of a bin holding many frames; ``rd_rst_n`` pulses while the
       record is in the FIFO. The record is dropped and the bin already
       cleared.
     - medium
     - The bin is cleared only when the readout side reports the dump's
       last word taken at the port. A lost dump is sent again. During a
       readout reset the merger stops at a record boundary and pops
       nothing.
     - Bench run ``dumps`` (readout reset at each word of a dump record);
       Murphi token-order model.
   * - R7
     - With the original content the top's own area reaches only 39% at
       3:2. The 784 um sum macros fit the spine only in R90, and the south
       clock trunk cannot use the vertical TopMetal1.
     - medium
     - Outline re-derived from the first synthesis with the reorder store;
       sum macros in R90 at the spine's south end, supplied from
       TopMetal1; trunk on Metal5 in the south channel.
     - Floorplan run record with utilization per partition, channel widths
       and macro orientation from the floorplan check script.
   * - R8
     - The next load's sideband rewrites the lane orders while the last
       samples of the previous frame are still in the DFT lanes.
     - medium
     - The engine holds the new orders and copies them into the lanes when
       the new gather starts. The geometry is written at once, because
       nothing reads it after the last grant.
     - Bench run ``config`` (orders changed between consecutive frames of
       one engine).
   * - S1
     - A reset asserted asynchronously into the FIFO pointers while the
       other side keeps running. ``rst_n`` alone clears the read pointer
       at any phase of ``rd_clk``, so the output stage can capture a mix of
       two words; ``rd_rst_n`` alone moves the write pointer under the
       running merger.
     - high
     - No reset touches a FIFO pointer. A synchronized request stops the
       running side first, each side clears its own pointer, and both
       restart after the acknowledge and two settling cycles.
     - Bench runs ``reset_min``, ``reset_core`` and ``reset_readout``;
       Murphi token-order model.
   * - S2
     - Circle centred at (68, 64) with all 24 radii at 0.9 px. Every
       neighbourhood of both ports contains bank 0, so no pair is ever
       disjoint and the gather runs at 1.0 sample per cycle.
     - high
     - Word reuse: an entry that needs exactly the words of its own port's
       last bank read takes them from that port's captured copy and claims
       no bank.
     - Gather model sweep of lists of 24 equal radii from 0.25 to 60 px;
       bench run ``geometry_center``, and the engine's bench run
       ``geometry_edge``, which checks reuse after idle cycles and after
       points outside the frame.
   * - S3
     - Frames 0 to 9 in bin 2, a dump of bin 2, then frame 10 in bin 2.
       The merger pops frame 10 before the dump's acknowledge, adds its
       early rings to bin 2, and the delayed clear then erases them.
     - high
     - After a dump the merger pops no token until the acknowledge has
       arrived and the bin has been cleared.
     - Bench run ``dumps`` (frames in the dumped bin right after the dump);
       Murphi token-order model.
   * - S4
     - The dump's last word is taken, and ``rd_rst_n`` is asserted before
       the acknowledge reaches the core. The core sends the dump again,
       and the host cannot tell it from new data.
     - medium
     - The repeat keeps its sequence number and carries the repeat flag;
       the host discards a dump that it already holds. The lost count may
       include a record taken just before the reset.
     - Bench run ``dumps`` (readout reset at each word of the record and
       just after its last word).

Two smaller corrections were made to the plan: a load beat is 16 pixels,
not half a row, and the SRAM read margin at the slow corner is 1.0 to
1.2 ns after the scan flop's setup, not 1.3 ns.

Recomputed and found to hold: SRAM input hold (one delay cell per pin,
about 1,400 pins), clock insertion to the farthest sink (about 4.1 to
4.4 ns), port budgets against the channel wire lengths, routing tracks for
the frame bus in a 50 um channel (about two thirds full) and the IR drop
split.

Release 1.1 findings
--------------------

Release 1.1 was built once more from a clean checkout on another machine
of the same kind and compared with the README. The findings of that run
and of the review that followed are below, with the development build for
release 1.2 (runs/development-1.2.rst) as the run that covers them until
release 1.2 is built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The engine's DRC with the kit's extra rules on another machine of
       the kind. Deck ``extra4`` runs flat on one thread and had not
       finished when the default time-out of 180 minutes stopped it, so
       the engine failed sign-off and the top's LVS failed with it.
     - high
     - The engine's sign-off configuration sets patience 8, a time-out of
       480 minutes, twice 240. ``make deck-times`` gives each deck's run
       time from its log, and ``make signoff`` prints it.
     - Development build: the slowest engine deck (``extra0``) took
       1,680 s and ``extra4`` 750 s. The other machine's run was not
       repeated, so the cause of its slow deck is not known.
   * - V2
     - The latency bound of 9 cycles from coordinate to interpolated
       sample was measured from the grant. The cycles from the
       coordinate to its grant were counted nowhere.
     - medium
     - The probe counts from the generator's handshake with its issue
       window, asserts at most 9 on every point granted at its first
       arbitration, and runs on the top's twelve runs and the engine's
       bench. The specification states the bound in these terms, and the
       plan gives the budget (1 + 7 = 8 cycles).
     - ``make latency-check``: 8 cycles on both benches, conflicted points
       up to 37. ``make latency-check-selftest``: a copy with a register
       stage before the window fails (runs/latency-1.rst). A coordinate's
       wait at its generator before the window takes it is not counted.
   * - V3
     - The integration notes said that the timing views carry the
       constraints' 5% derates, which a chip timer would count twice.
     - medium
     - None was needed in the views. ``write_timing_model`` sets a
       session's derates aside, and the views written with and without
       the derates unset are identical byte for byte. The stage now unsets
       them anyway, and the integration notes give the derates and the
       uncertainty that the chip must apply.
     - ``make views-check`` times one clock-to-output arc per level flat
       with and without the derates and fails a view that carries them.
       Its self-test fails on a view scaled by 1.05 (runs/views-2.rst).
   * - V4
     - No view in shift mode, so ``scan_en`` had no arc at the block's
       edge.
     - medium
     - Shift views per corner at both levels, the top's written over the
       engines' shift views. The top's sign-off still times shift mode
       with the engines' functional views, since a macro's Liberty is
       chosen per corner for every mode.
     - ``make views-check`` fails a shift view without every scan arc.
       Its self-test removes one ``scan_out`` arc and one ``scan_en`` arc
       (runs/views-2.rst).
   * - V5
     - Empty rows at both levels were filled with fillers alone, with no
       decap cells and no written reason.
     - medium
     - Decap cells fill the rows after routing and antenna repair, clear
       of signal Metal1 by 0.3 um, and the ECO lays them again. Decap
       cells in the rows before routing pushed an engine net's diodes
       90 um from its gate, and decap cells over routed Metal1 broke M1.b.
     - Development build: engine SIGNOFF PASS with 81,208 decap cells
       (2.70 nF), DRC 0 and LVS pass. The M1.b break was shown on the
       flow's small example design with the clearance turned off.
   * - V6
     - Round 1 of the top's ECO needed the five antenna rounds that the
       script allows, in release 1.0, release 1.1 and the development
       build (9, 3, 4, 2 and 1 nets).
     - medium
     - Each antenna round found nets that the round before had not
       touched, most of them in the accumulator, and some diodes stood 25
       to 480 um from their gates. Diodes are now kept off free row space
       under signal Metal1 during the repair.
     - ECO round 1 replayed on the development build's database: one
       antenna round, against five (runs/development-1.2.rst). Release
       1.2: one antenna round on 3 nets in round 1 (runs/release-1.2.rst).
   * - V7
     - Round 2 of the top's ECO entered at -1.84 ns. Round 1 had put a
       hold buffer on ``frame_valid``, timed without its wire, which then
       drove 0.275 pF with a slew of 1.73 ns.
     - medium
     - Nets that a round changes or adds are timed on placement
       estimates, and the rest keep the extraction.
     - ECO rounds 1 and 2 replayed on the development build's database:
       round 2 entered at -0.13 ns, and at -0.07 ns with the antenna fix
       as well. In the replay of later rounds hold entered rounds 3 to 5
       a few picoseconds below zero (runs/development-1.2.rst), see V11.
       Release 1.2: round 2 entered at -0.21 / +0.04 ns.
   * - V8
     - The ECO ran a fixed six rounds, and the last two changed nothing.
     - low
     - The ECO ends with the round before one that changes no cell and
       routes no net.
     - Development build: it ended after round 4 and took 71 min against
       99 (runs/development-1.2.rst).
   * - V9
     - ``make signoff`` took 4 h 29 min against the aim of about 4 hours.
     - low
     - The ECO's early end and its antenna and entry fixes above.
     - Release 1.2: ``make signoff`` passed in 3 h 58 min from a clean
       checkout (runs/release-1.2.rst). The development build had taken
       3 h 33 min with release 1.1's ECO rounds.
   * - V10
     - The README called release 1.1 signed off on a run that did not
       repeat on another machine.
     - low
     - The README's status said so until release 1.2 passed.
     - README, runs/release-1.2.rst.
   * - V11
     - With the fixes of V6 and V7, a replay of the top's ECO entered
       rounds 3 to 5 a few picoseconds below zero on hold, and a second
       replay ended the ECO after round 3 with hold at -0.01 ns, because
       round 4 found no hold miss to repair.
     - high
     - Two causes, both in the repairs' view of the nets. The script
       sourced the platform's wire values after loading, whose resistance
       is five times the extraction rules', so estimated nets read slow.
       Taking the antenna diodes off about 1,200 nets dropped those nets'
       extraction, and with the diodes off the worst hold read -0.65 ns
       against -0.01 ns at entry. The ECO now estimates with the layer
       values and reads the extraction again once the diodes are off.
     - Rounds 4 to 6 replayed with both changes: round 4 repaired 3 hold
       endpoints, round 5 entered at +0.12 / +0.05 ns, round 6 changed
       nothing (runs/development-1.2.rst). Release 1.2: five rounds, hold +0.028 ns at sign-off (runs/release-1.2.rst).
   * - V12
     - After a core reset the first record's header (abort 1) waits at the
       port with ``result_ready`` low and a readout reset flushes it. The
       next header reaching the host carried abort 0 and lost 1, so the
       host took 1 - 2 = 65,535 records as lost against the last header
       before the core reset.
     - high
     - The core side sets the flag again when a readout reset flushes the
       FIFO while no record written since the core reset has been reported
       taken. The specification states the rule and when the flag can
       repeat.
     - ``core_reset_words`` ends with that case, and the bench judges the
       flag on every header. Both fail on the old result FIFO and pass on
       the new one (``reset_readout`` and ``reset_min`` fail on the old
       one as well).
   * - V13
     - Legal register settings put every point of a frame on a word-column
       crossing, so each neighbourhood claims all four banks. The gather
       took 2,836 cycles (1.083 samples per cycle) on the RTL, against the
       requirement's 1.1. The model's sweep held circles and 8% ellipses
       only.
     - high
     - None in the design. The sweep adds degenerate and skewed maps and
       fails below 1.1. Its worst found is 1.073 (2,864 cycles), which is
       listed in ``signoff/pending``. The gather still fits the 3,072
       cycles that an engine has per frame.
     - ``make sweep`` (runs/gather-model.rst), with the model equal to the
       RTL's count on three register settings.
   * - V14
     - The first top built for release 1.3 left the accumulator's carry
       chain in the clock channel south of ``u_engine_2``, up to 340 um
       west of the spine. Repair after the tree ended at -1.59 ns on
       ``u_sum`` ``A_DIN[62]``, and the ECO entered its rounds at -1.40
       to -1.21 ns.
     - high
     - Before the repair after the tree, each gate or buffer on a setup
       path under -0.2 ns that stands over 100 um from the centre of its
       other pins is moved there and legalized, in two passes.
     - On that build's placement the repair ended at -0.04 ns instead of
       -1.59 ns (runs/release-1.3.rst).
   * - V15
     - In release 1.3 the ECO's first round relieved 22 slow register
       clock pins at the top with the tree step's relief: five flops
       within 30 um took a buffer each and two leaf drivers moved 300 and
       480 um. One flop came to 5.291 ns, and the clock window, which
       ends at the latest sink, delayed the rest of the tree to it. The
       flat check read ``clk`` insertion 5.338 ns and skew 0.902 ns
       against 5.1 and 0.7.
     - high
     - The ECO relieves slow clock pins by group on the routed tree: the
       group nearest the driver stays, a far group takes a buffer on a
       nearby clock net of the same root whose loads are clocked within
       0.1 ns of its own driver's input, and a driver moves only onto a
       group that holds all its loads. The window ends no later than
       5.0 ns at the top and warns of later sinks.
     - Release 1.4: no sink after 5.0 ns in any round, flat ``clk``
       insertion 4.894 ns and skew 0.544 ns at the slow corner
       (runs/release-1.4.rst). The tree step's own relief is unchanged.
