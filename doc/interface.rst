Interface and behaviour
=======================

The angular correlation and variance engine takes 128 x 128 diffraction
frames of 8-bit counts, samples 24 elliptical rings of 128 angles in each
frame, and reports for every ring the sum of its samples and the power of
its angular Fourier coefficients at a set of symmetry orders. Across scan
positions it accumulates each ring sum and its square per bin, so that the
host can form mean and variance. This document gives everything that is
seen at the ports, fully enough to build a reference model and a testbench
from it.

The number of order lanes ``L`` is the design constant ``ORDER_LANES``
(3 in this release, 3 to 5 accepted). Figures below that depend on it are
given as formulas.

Ports
-----

All ports except ``rd_clk``, ``rd_rst_n`` and ``result_*`` belong to the
``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``frame_valid``
     - in
     - 1
     - input beat valid
   * - ``frame_ready``
     - out
     - 1
     - input beat accepted when high together with ``frame_valid``
   * - ``frame_data``
     - in
     - 128
     - 16 pixels of a frame, or one configuration write
   * - ``frame_last``
     - in
     - 1
     - last beat of a frame or of a configuration packet
   * - ``frame_config``
     - in
     - 1
     - the beat starts a configuration packet
   * - ``rd_clk``
     - in
     - 1
     - readout clock, 62.5 MHz, asynchronous to ``clk``
   * - ``rd_rst_n``
     - in
     - 1
     - readout reset, active low, asynchronous assertion
   * - ``result_valid``
     - out
     - 1
     - result word valid
   * - ``result_ready``
     - in
     - 1
     - result word taken when high together with ``result_valid``
   * - ``result_data``
     - out
     - 64
     - result word
   * - ``result_last``
     - out
     - 1
     - last word of a record
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode: clock gates forced on, reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 10
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - scan chain outputs

Both streams follow the usual valid/ready rules. A beat or word transfers
on a rising edge of its clock where valid and ready are both high. Once
``result_valid`` is high, it stays high and ``result_data`` and
``result_last`` stay unchanged until the word is taken, except that
``rd_rst_n`` clears it. ``frame_ready`` and every other output are driven
directly by flip-flops.

In functional mode ``scan_en`` and ``scan_mode`` must be low.

Input stream
------------

The input stream carries frames and configuration packets, one after the
other. A packet starts with the first beat after reset or after the end of
the previous packet. Its first beat decides its kind: ``frame_config`` high
starts a configuration packet, low starts a frame. ``frame_config`` is not
looked at on later beats.

Frames
~~~~~~

A frame is exactly 1,024 beats, eight beats a row, rows from y = 0 to
y = 127. Beat n carries row y = n / 8 and the 16 pixels x = 16 (n mod 8) + i
for i = 0 to 15, pixel i in ``frame_data[8i+7:8i]``. The frame ends on its
1,024th beat whatever ``frame_last`` says. If ``frame_last`` is not high on
exactly that beat (high earlier, or low on it), the frame is processed as
usual and its header carries the length error flag.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is one or more beats and ends with the beat on
which ``frame_last`` is high. Each beat carries at most one register write:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - meaning
   * - ``[31]``
     - write enable; a beat with this bit low writes nothing
   * - ``[23:16]``
     - register address
   * - ``[15:0]``
     - data

All other bits are ignored, and so are writes to addresses not in the
table, including ``order[j]`` for j >= L. Writes take effect in beat
order.

.. list-table:: Configuration registers
   :header-rows: 1
   :widths: 14 14 12 16 44

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``center_x``
     - 16
     - 0x4000
     - ellipse centre x, unsigned, 8 fraction bits (pixels)
   * - 0x01
     - ``center_y``
     - 16
     - 0x4000
     - ellipse centre y, unsigned, 8 fraction bits
   * - 0x02
     - ``t00``
     - 16
     - 0x4000
     - transform element, two's complement, 14 fraction bits
   * - 0x03
     - ``t01``
     - 16
     - 0x0000
     - transform element
   * - 0x04
     - ``t10``
     - 16
     - 0x0000
     - transform element
   * - 0x05
     - ``t11``
     - 16
     - 0x4000
     - transform element
   * - 0x10 + r
     - ``radius[r]``
     - 16
     - 0x0200 (r + 1)
     - ring r = 0 to 23, unsigned, 8 fraction bits
   * - 0x30 + j
     - ``order[j]``
     - 7
     - 2 (j + 1)
     - symmetry order of lane j = 0 to L - 1, in ``data[6:0]``
   * - 0x38
     - ``bin``
     - 3
     - 0
     - accumulation bin of the frames that follow, in ``data[2:0]``
   * - 0x3F
     - ``dump``
     - 3
     - (none)
     - command: dump and clear bin ``data[2:0]``

The registers form the pending configuration. A frame uses the pending
configuration as it stands at the frame's first beat, so a packet applies
to every frame that starts after the packet's last beat. Frames already
received keep the configuration that they started with.

A write to ``dump`` queues a dump of that bin behind every frame received
before it, and takes the next sequence number at its beat; see `Dumps`_.

Processing of a frame
---------------------

The computation below is exact integer arithmetic. ``>>>`` is an arithmetic
shift right (rounding towards minus infinity), ``>>`` a logical one.

Tables
~~~~~~

For k = 0 to 127::

    COS[k] = floor(1024 cos(2 pi k / 128) + 0.5)
    SIN[k] = COS[(k + 96) mod 128]

Sample points
~~~~~~~~~~~~~

For ring r with radius R = ``radius[r]`` and each transform element t::

    RT(t) = (R * t) >>> 14

which is in pixels with 8 fraction bits. The point of angle k = 0 to 127 is,
in pixels with 8 fraction bits::

    X = center_x + ((RT(t00) * COS[k] + RT(t01) * SIN[k]) >>> 10)
    Y = center_y + ((RT(t10) * COS[k] + RT(t11) * SIN[k]) >>> 10)

with ``xi = X >>> 8``, ``fx = X mod 256``, and ``yi``, ``fy`` alike.

Interpolation
~~~~~~~~~~~~~

A point is inside the frame when 0 <= xi <= 126 and 0 <= yi <= 126. Its
sample is then, with ``p(x, y)`` the pixel value::

    h0 = 256 p(xi, yi)     + (p(xi+1, yi)     - p(xi, yi))     fx
    h1 = 256 p(xi, yi + 1) + (p(xi+1, yi + 1) - p(xi, yi + 1)) fx
    s  = (256 h0 + (h1 - h0) fy) >> 12

a 12-bit value in counts with 4 fraction bits. The sample of a point
outside the frame is 0. X and Y never wrap: a point is inside or outside
by its exact value.

Ring results
~~~~~~~~~~~~

For ring r, with s(k) the sample at angle k and n(j) = ``order[j]``::

    S     = sum over k of s(k)
    Re(j) = sum over k of s(k) COS[(n(j) k) mod 128]
    Im(j) = sum over k of s(k) SIN[(n(j) k) mod 128]
    P(j)  = (Re(j) >>> 14)^2 + (Im(j) >>> 14)^2

S is below 2^19 and P(j) below 2^31. The order of summation does not
matter, and the engine does not keep it.

Accumulation
~~~~~~~~~~~~

Each frame belongs to the bin that was pending at its first beat. For every
ring of the frame, in merge order, the sum memory word (bin, r) gains S and
the sum-of-squares word (bin, r) gains S^2, both modulo 2^64. The count word
of the bin gains 1 per frame. This happens for every frame that is merged,
including one whose record is lost at the readout port.

Result records
--------------

Results leave in records of 64-bit words, a header first and
``result_last`` on the last word. Records come out in the order in which
their frames and dump commands entered, whatever the order in which the
engines finish.

.. list-table:: Header word
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - ``[63:60]``
     - kind
     - 1 frame record, 2 dump record
   * - ``[59:52]``
     - length
     - words in the record, header included
   * - ``[51:36]``
     - sequence
     - number of the frame or dump command, counted together from 0 after
       a core reset, modulo 2^16
   * - ``[34:32]``
     - bin
     - bin of the frame, or the bin dumped
   * - ``[31]``
     - abort
     - first header of a record written after a core reset to reach the
       host. Until a record written after the reset has been taken at the
       port, a readout reset that drops the flagged record, even after its
       header was taken, sets the flag again on the next header. So can a
       readout reset less than one ``clk`` cycle after the last word of the
       first record was taken.
   * - ``[30]``
     - repeat
     - dump record sent again after a readout reset
   * - ``[29]``
     - length error
     - frame whose ``frame_last`` was not on its 1,024th beat
   * - ``[15:0]``
     - lost
     - records lost to readout resets since the last core reset, modulo
       2^16

Bits 35 and 28 to 16 are 0.

Frame record
~~~~~~~~~~~~

The header is followed by the 24 rings in ring order, each in
W = floor((L + 2) / 2) words, so the record has 1 + 24 W words (73 at
L = 4). Ring r gives::

    word 0 = { P(0)[31:0], 3'b0, r[4:0], 5'b0, S[18:0] }
    word i = { P(2i)[31:0], P(2i - 1)[31:0] }     for i = 1 to W - 1

where a P(j) with j >= L is 0.

Dump record
~~~~~~~~~~~

The header (length 50, length error 0) is followed by the 24 ring sums of
the bin in ring order, the 24 sums of squares, and the count of frames.

Dumps
-----

A dump covers exactly the frames that entered before the dump command. The
bin is cleared only once the last word of the dump record has been taken
at the readout port. Until then no later frame or dump is merged, so a
frame that follows the dump counts fully in the next dump of its bin.

If a readout reset loses the dump record, the dump is sent again with the
same sequence number, the repeat flag set and the bin not yet cleared. A
readout reset less than one ``clk`` cycle after the last word was taken can
still cause a repeat, because the reset can reach the core ahead of the
count of records taken. A later one never does. A host that has already
received a complete record with that sequence number discards the repeat.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - two gather ports on one frame bank
     - See `Bank arbitration`_. Only the rate depends on it, never a result.
   * - record of an engine that is not being merged, store full
     - The engine holds the record (``res_ready`` low) and stops after its
       output buffer and combine register fill. The merger always
       progresses, because the frame being merged bypasses the store.
   * - two updates of one sum memory word
     - Applied one after the other in merge order. An update reads the
       word only after the previous update of that word has been written.
   * - dump command and frames in flight
     - The dump sees every frame before it and none after it.
   * - configuration packet and frames in flight
     - A frame uses the configuration pending at its first beat.
   * - ``result_ready`` low
     - Words wait in the result FIFO, then records in the engines, then
       ``frame_ready`` goes low. Nothing is dropped and the order holds.
   * - next frame's load and the previous gather in one engine
     - The load starts once the previous frame's last bank read has been
       granted. Banks are never read and written in one cycle.

Resets
------

Both resets are asserted asynchronously and released through a
synchronizer in their own domain. Each must be held low for at least two
cycles of its own clock. Nothing else needs to run during a reset.
``frame_ready`` does not wait for ``rd_clk`` after a core reset. Records
wait in the engines until the FIFO's flush handshake has ended, and the
readout side resumes once ``rd_clk`` runs.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` clears every register of the ``clk`` domain: the pending
configuration returns to its reset values, the engines drop their frames,
and sequence numbers start again at 0. ``frame_ready`` is low during the
reset and while both sum memories are cleared (256 cycles). It rises
after the 259th rising edge of ``clk`` that follows the release of
``rst_n``, whether ``rd_clk`` runs or not, so the first beat transfers on
the 260th edge, or on the 261st when the release falls in the reset
synchronizer's setup window. The result FIFO is emptied, and the readout
side is told through a handshake (see `Result FIFO reset`_). The readout
port keeps running: a record of which some words have already been
presented is completed with words of value 0, with ``result_last`` on its
last word, so that valid/ready and the record length always hold. The
readout side reads on until the flush request has passed its
synchronizer, so up to three more words of the old records can come out
after the reset, or after ``rd_clk`` restarts if it was stopped. They can
include the header of the next old record, with the abort flag that it
was written with, and that record is then completed with words of value 0
as well. Of the records written after the core reset, the first whose
header reaches the host has the abort flag set, whatever readout resets
come before it (see `Result records`_).

Readout reset alone
~~~~~~~~~~~~~~~~~~~

``rd_rst_n`` clears the readout side and holds ``result_valid`` low. The
words in the result FIFO, and the record being written into it, are lost.
The merger completes that record without writing it, so that accumulation
stays whole, and then merges nothing until the readout side is out of reset
and the FIFO has been cleared. Frames and dumps back up to ``frame_ready``
and none is dropped. Every header carries the running count of lost records, so the host
finds the records lost between two headers that it received as the
difference of their counts, even when a header itself was lost. The count
is an upper bound: it includes a record whose last word was taken less
than one ``clk`` cycle before the reset, since the reset can reach the core
ahead of the count of records taken, and a dump counts once for each time
it is lost. A reset later than that never counts a taken record. A dump among the lost records is sent again, as
described under `Dumps`_.

Result FIFO reset
~~~~~~~~~~~~~~~~~

Neither pointer of the result FIFO is cleared by a reset directly, so that
neither side ever sees the other's pointer jump. The core side asks for a
flush after its own reset, or on seeing the readout side's reset. The
readout side stops reading, clears its pointer and acknowledges. The core
side then clears its pointer and withdraws the request, the readout side
withdraws the acknowledge, and each side waits two cycles of its own clock
before it uses the other's pointer again. Only then does the core side
write and the readout side read.

After a core reset, a record written after the release can reach the
result port once 300 ``clk`` cycles and 12 ``rd_clk`` cycles, whichever ends
later, have passed with both clocks running.

Scan
----

With ``scan_mode`` high every clock gate is forced on and every reset
synchronizer passes its reset input straight through. With ``scan_en``
also high the ten chains shift on the rising edge of their clock. Chains 0
to 7 run through the engines, two in each, chain 8 through the core
registers of the top and chain 9 through the readout registers. No chain
mixes clocks.

Engine partition
----------------

Each engine is a hardened partition with these ports, all in the ``clk``
domain.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top
   * - ``load_valid``
     - in
     - 1
     - frame beat for this engine
   * - ``load_ready``
     - out
     - 1
     - engine accepts frame beats
   * - ``load_data``
     - in
     - 128
     - frame beat, as on ``frame_data``; shared by the four engines
   * - ``load_last``
     - in
     - 1
     - 1,024th beat of the frame
   * - ``cfg_valid``
     - in
     - 1
     - configuration word for this engine
   * - ``cfg_data``
     - in
     - 16
     - configuration word; shared by the four engines
   * - ``res_valid``
     - out
     - 1
     - ring record word valid
   * - ``res_ready``
     - in
     - 1
     - ring record word taken
   * - ``res_data``
     - out
     - 64
     - ring record word, laid out as in the frame record
   * - ``res_last``
     - out
     - 1
     - last word of a ring record
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the engine's two chains

The top sends frame k to engine k mod 4, counting frames from 0 after a
core reset. ``load_ready`` is high from the moment that the previous
frame's last bank read is granted until the new frame's last beat.

During the load the top sends the frame's configuration as 30 + L words on
``cfg_valid`` and ``cfg_data``, one a cycle, after the first beat has been
accepted and before the last: ``center_x``, ``center_y``, ``t00``,
``t01``, ``t10``, ``t11``, ``radius[0]`` to ``radius[23]``, ``order[0]``
to ``order[L - 1]``. The engine counts them from the start of each load.
The geometry takes effect at once, since nothing reads it after the last
grant. The orders are held until the gather of the new frame starts,
because the lanes still read the old ones during the previous frame's
tail.

The engine emits its 24 ring records in ring order, W words each with
``res_last`` on the last.

Bank arbitration
~~~~~~~~~~~~~~~~

This section sets the gather rate, and with it whether a frame fits in
its 3,072 cycles. It never changes a result.

Pixel (x, y) lies in word column w = x[6:3] of row y, in bank
{y[0], w[0] xor y[1]} at address {y[6:1], w[3:1]}, byte x[2:0]. A point
inside the frame needs rows yi and yi + 1 and word columns w(xi), plus
w(xi) + 1 when xi[2:0] = 7: two banks, one of each row parity, or four.

Port A takes angles 0 to 63 and port B angles 64 to 127 of the same ring,
in angle order. Each port keeps an issue window of its four oldest
coordinates not yet granted. A window holds one ring only, and a port
takes the first coordinate of its next ring only after it has reserved
the combine register for the ring it is finishing, which it can do once
the ring before that has left the register.

An entry claims no bank when its point is outside the frame, or when it
needs exactly the rows and word columns of its own port's most recent
grant that read the banks (word reuse); such an entry takes its pixels
from the words that the port captured then. Otherwise it claims its two or
four banks.

Each cycle the arbiter looks at the pairs (a, b) of valid entries of
windows A and B, in the order of a + b and then of a, with 0 the oldest
entry. It grants the first pair whose claimed banks are disjoint. If
there is none and both windows hold entries, it grants the oldest entry of
the port that was not granted alone the last time; if only one window
holds entries, it grants that window's oldest. A grant is final, and the
pipeline after it has a fixed latency.

The latency runs from the cycle in which a generator presents a coordinate
and its window takes it to the cycle in which the coordinate's interpolated
sample is in the sample register. It is at most 9 cycles for a coordinate
granted at its first arbitration, which is the cycle after its window took
it. A coordinate that its window cannot take yet waits at the generator,
and that wait is not counted.

Measured rate
~~~~~~~~~~~~~

The testbench reports ``gather_rate`` as 3,072 samples over the cycles
from a frame's last input beat to the last word of its record at the
result port. This includes the drain of the pipeline and the output path,
so it is lower than the rate at the arbiter.
