Murphi models
=============

We keep two small Murphi models of the rules in the interface specification
and check them with rumur before the RTL of these units is trusted. The
models are written from the specification alone. ``make model`` builds and
runs them through ``model/murphi/run.sh``, which stops on the first rumur
error and prints one line per model. Every run uses four verifier threads
and must finish within five minutes.

Bank arbiter and ring handoff
-----------------------------

``arbiter.m`` is one engine, cycle by cycle, from the coordinates entering
the two issue windows to the ring records leaving on ``res_data``. Each rule
firing is one clock edge, and the next state is computed from a copy of the
old one, so that every register sees the values of the previous cycle. The
model contains:

- two ports, each with a four-entry issue window, taking one coordinate a
  cycle in angle order and holding one ring at a time
- the pair search in the order of a + b, then of a, and the single grant to
  the port that was not granted alone the last time
- word reuse against the port's most recent grant that read the banks,
  judged at the grant
- a fixed two-stage pipeline from the grant to the interpolated sample, with
  the words captured by the last bank read of each port
- one accumulator per port, the one-entry combine register with its
  reservation, and the two-record output buffer of two-word records
- ``res_ready`` chosen freely in every cycle, which covers long stalls

The bank claims are abstracted to four word classes, chosen freely as each
coordinate arrives.

.. list-table::
   :header-rows: 1

   * - class
     - banks claimed
     - stands for
   * - ``NO_WORDS``
     - none
     - a point outside the frame
   * - ``WORDS_P``
     - 0 and 2
     - a point in one word column
   * - ``WORDS_Q``
     - 1 and 3
     - a point in the other word column parity
   * - ``WORDS_ALL``
     - all four
     - a point with ``xi[2:0] = 7``

An entry whose class equals the last class read by its own port claims no
bank. Two entries of one class on different ports collide, ``WORDS_P`` and
``WORDS_Q`` never do, and ``WORDS_ALL`` collides with every claim.

Sizes
~~~~~

Requests collide at three rings of three samples per port. Two rings are
not enough, because the combine register only blocks a reservation when a
port finishes a ring while the ring before the previous one still waits for
the output buffer. The run checks these sizes with all four classes.

At one coordinate a cycle and three samples a ring, no window ever holds
more than two entries, since the alternating single grant serves each port
at least every other cycle. A second run (``arbiter_deep``) therefore uses
eight samples a ring with the classes ``WORDS_P`` and ``WORDS_ALL`` only,
which keeps every pair in conflict for longer. It reaches three entries.
The fourth entry is declared in both runs but is never occupied, so the
window-full stall is not checked.

Properties
~~~~~~~~~~

- Every sample is granted exactly once (a per-sample grant flag is checked
  at the grant and at the end of the frame).
- Every sample lands in the accumulator of its own ring and exactly once
  (each accumulator keeps the indices that landed).
- Interpolation takes the words of the sample, either read for it or
  captured by the port's last bank read.
- No two grants in one cycle claim one bank, checked bank by bank apart
  from the pair search.
- Records leave in ring order, each with both halves complete.
- A grant is never revoked. The pipeline cannot stall, so a sample that
  reaches an accumulator holding a finished half is an error.
- A ring end that finds the combine half of its port occupied is an error,
  and so is a reservation of the free register for two rings.
- In a cycle with ``res_ready`` high something must move until the frame is
  out. Every change of state must also raise a bounded progress measure,
  so the engine cannot cycle without finishing. Together these give freedom
  from deadlock while ``res_ready`` is eventually high.

Five ``cover`` statements make sure that the interesting situations are
reached: colliding oldest entries, the deepest window fill, a finished half
waiting for the register, a full output buffer behind a full combine
register, and one port a ring ahead of the other. rumur reports a cover
that is never hit as an error.

Decisions
~~~~~~~~~

- Reuse is judged at the grant. Judged at arrival it is wrong (see the
  counterexamples below).
- A window entry freed by a grant is refilled in the same cycle, and the
  first coordinate of the next ring may enter in the cycle in which the
  last entry of the ring is granted. The specification states neither.
- A port reserves the register for the oldest ring that it has not handed
  over, as soon as the register is free or already reserved for that ring.
- A finished half waits in its accumulator until the reservation is held.
  This is safe because the port cannot take the next ring before that, and
  it also covers the last ring of a frame, for which the specification
  names no next ring.
- A ring end is detected by the count of landed samples. Pair grants can
  take a younger entry before an older one, so the sample with the last
  angle is not always the last to land.
- Every single grant, also one made because only one window holds entries,
  counts as the last single grant for the alternation.
- The register is released into the output buffer one cycle after the
  second half arrives, and only when the buffer had room at the start of the
  cycle. No bypass is modelled because the specification states none.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time
   * - ``arbiter``
     - 3 rings of 3 samples per port, four classes
     - 978,777
     - 8,234,492
     - 42 s to 46 s
   * - ``arbiter_deep``
     - 3 rings of 8 samples per port, two classes
     - 237,037
     - 1,530,532
     - 9 s

Both pass with no error.

What it leaves out
~~~~~~~~~~~~~~~~~~

- the window-full stall and any use of the fourth entry
- the sample values and the Fourier arithmetic (only completeness is
  tracked)
- the load of the next frame and the rule that banks are never read and
  written in one cycle
- a pipeline latency other than two stages and records longer than two
  words
- rates and cycle counts, which the gather rate measurement covers

Token order and result FIFO reset
---------------------------------

``token_order.m`` covers the path from the input parser to the host. Its
rules are interleaved freely, and the delay of every signal between the two
clock domains is modelled by a separate rule that copies the source value to
the destination. The model contains:

- the parser and dealer, which send frame k to engine k mod 4 and queue
  dump commands in input order among the frames
- four engines, each computing one frame, then handing over its two ring
  records in ring order, with a second frame loaded behind a finished
  gather
- the reorder store of two records, which engines fill with records of
  frames not being merged
- the merger, which pops tokens in order, takes the head frame's records
  from the store or straight from the engine, accumulates every frame into
  one bin, and writes the records to the FIFO
- the dump, whose bin is cleared only once the core sees the read pointer
  pass its last word, with no later token popped before that
- up to two readout resets at any time, the lost count carried by the next
  header, and the resend of a dump with its sequence number and the repeat
  flag
- the flush handshake (request, stop and clear, acknowledge, withdraw,
  settle) between the core side and the readout side
- a host that assembles records, discards a repeat it already has, and
  checks the order and the lost counts

The result FIFO holds two pieces, where a frame record is a header and two
ring pieces and a dump record is a header and one data piece. The store and
the FIFO are small so that both fill.

Sizes and results
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - frames
     - dumps
     - engines
     - states
     - time
   * - 3
     - 1
     - 2
     - 199,079
     - 1 s
   * - 3
     - 2
     - 2
     - 795,169
     - 5 s
   * - 4
     - 1
     - 4
     - 1,055,794
     - 9 s
   * - 4
     - 2
     - 2
     - 2,962,811
     - 25 s
   * - 4
     - 2
     - 4
     - 4,737,364
     - 46 s to 53 s

All pass. The checked-in size is the last row, with two readout resets.

Properties
~~~~~~~~~~

- Records reach the host in token order, and every frame record holds its
  rings in ring order.
- A record is received twice only when it is a dump marked repeat with its
  original sequence number.
- No record is missed without being counted. At each received header the
  records missed so far must not exceed the lost counts reported, and at
  the end of a run the counts still pending are added.
- Every frame is accumulated exactly once, its rings in order, and only the
  head frame is ever partly merged.
- A dump reports exactly the frames after the previous dump and before it,
  at every send including a repeat, and its clear erases exactly those.
- Every run completes (a rumur ``liveness`` property), and a state with no
  enabled rule is a deadlock. A completed run starts again from reset, so
  its end state is not taken for one.
- A report or request that the receiving side does not expect in its state
  is an error, for example an acknowledge while the core side has no flush
  in progress, or a request while the readout side runs.

Six ``cover`` statements check that the store fills, that an engine holds a
record with the store full, that a frame record is dropped, that a dump is
sent again, that a readout reset falls inside the handshake, and that a
reset comes while the read pointer is still on its way.

Decisions
~~~~~~~~~

- The readout side reports its reset and its acknowledge as one encoded
  signal (none, reset, acknowledge), so the core never sees them skewed.
  Two separate synchronizers were not modelled. With them the core could
  see the acknowledge drop before the reset indication clears and start a
  second flush, which the RTL must rule out by its own design.
- The reset indication is held by the readout side until it acknowledges,
  so a short reset is never missed.
- A record counts as being written once its header is in the FIFO. A token
  whose header was not written when the core saw the reset is written
  normally after the flush.
- The lost count at the core's detection is every record written since the
  last flush that the core has not seen taken.
- An acknowledge of a dump is taken only with no flush in progress. A read
  pointer that arrives during the handshake is ignored, and the dump is
  sent again.
- A record is much longer than the read pointer synchronizer, so the model
  lets the last piece of a record leave only after the core has seen the
  previous record taken.
- A second readout reset during the handshake sends the core side back to
  the request.

Counterexamples
~~~~~~~~~~~~~~~

Lost count carried by a lost header.
  With the count cleared once a header carries it (three frames, one dump,
  two engines), the model fails "record lost without being counted" after
  32 steps. Frame 0 had its header written when a readout reset came, so
  frame 0 was dropped and counted. After the flush, frame 1's header
  carried that count, and a second reset came before frame 1 was complete.
  The count went with the lost header, so the dump that followed reported
  one lost record where the host had missed two. The specification defines
  the field as the records lost "since the previous header", which a design
  can read as the previous header written. We read it as the previous
  header that reached the host, and the model keeps the count until the
  header that carries it is known to be taken (``LOST_COUNT_KEPT``). This
  needs a decision in the specification. The case should become a
  testbench scenario with two readout resets, the second while the first
  header after the flush is still in the FIFO.

Lost count above the records missed.
  With the count kept, the host can be told of more lost records than it
  missed. An invariant that allowed one extra record failed after 28
  steps. Dump 0 was written and lost to a readout reset, so it was counted
  and sent again with the count in its header. A second reset took the
  repeat too, and the core counted the repeat and the count that it
  carried. The third send reported two lost records, although the host
  had missed none once it received the dump. The specification allows one
  record taken just before a reset to be counted, but the count also
  includes every send of a dump that is sent again and, with the count
  kept, a count that the host may already have seen. We therefore check
  only that no loss goes uncounted, and a bound on the overcount is not
  checked. The host must treat the lost count as an upper bound, and the
  specification should say so.

Both lost-count cases are now settled in the specification: every header
carries the running count of lost records since the last core reset, and
the host takes the difference between two headers that it received, so a
lost header loses nothing, and the count is stated to be an upper bound.
The model still keeps the count until its header is known taken, which
gives the host the same differences as long as a header known taken is a
header received; it was not rerun with the running count itself.

Word reuse judged at arrival.
  With ``REUSE_AT_ARRIVAL`` set, the arbiter model fails "reused words are
  not the ones captured" after nine cycles. Port B's last read was
  ``WORDS_P``. Its next ring starts with a ``WORDS_ALL`` entry followed by a
  ``WORDS_P`` entry, which was marked as reuse when it arrived. The older
  entry is granted first and reads all four banks, which overwrites the
  captured words, and the reuse entry is then interpolated from the wrong
  words. The grants here are even in order. The RTL must compare each entry
  with the port's last bank-reading grant in the cycle of the grant, and
  the testbench needs a ring with a four-bank point between two points of
  one word.

Next ring taken without the reservation.
  With the reservation check removed from the take of the next ring, the
  model fails "sample arrives at a finished accumulator" after ten
  cycles, with ``res_ready`` low throughout. This
  confirms that the reservation rule is needed and that the model detects
  its absence.

Window depth.
  The first run failed a cover for a window holding a whole ring of three
  samples. It led to the finding above that the window never holds more
  than two entries at these sizes, and to the deeper second run.

What it leaves out
~~~~~~~~~~~~~~~~~~

- the core reset, the abort flag and the completion of a record with words
  of value 0
- more than one bin, and sequence numbers modulo 2^16
- the configuration packets and the pending configuration
- ``frame_ready`` and the back-pressure of the input, beyond the engines
  holding one frame each and a second one loaded behind a finished gather
- the gather inside an engine, which is one step
- the pointer values themselves, which are counted in records, and the
  write pointer delay to the readout side
- a bound on the overcount of lost records, as described above
