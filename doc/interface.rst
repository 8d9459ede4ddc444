==============================================
Frame conditioning pipeline: interface
==============================================

This document gives what is seen at the ports of ``fcp``: the two pixel
streams, the register ring and every register, with the outcome wherever two
requests can meet on one register or resource. The arithmetic and framing rules
are in the specification (*Frame conditioning pipeline (fcp): specification*).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - compute clock, 889 ps (release 1.3) or 833 ps (1.2 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - compute-domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - register ring clock, 5.0 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring-domain reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - beat valid (no TREADY)
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - west
     - eight 16-bit counts, lowest column in bits 15:0
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - west
     - start of frame, on beat 0
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - end of row, on beat 31 of each row
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - beat valid (no TREADY)
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - east
     - four U11.5 values, leftmost bin in bits 15:0
   * - ``m_axis_tuser``
     - out
     - 13
     - ``clk``
     - east
     - bits 11:0 the measured-pixel counts, 3 bits a bin; bit 12 first beat of an output frame
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a binned row
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring word valid
   * - ``ring_in_first``
     - in
     - 1
     - ``ring_clk``
     - south
     - first word (header) of a packet
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - south
     - ring word
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - out
     - 1, 1, 16
     - ``ring_clk``
     - south
     - as the inputs, to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable; opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``ring_clk``
     - south
     - chain inputs, bit 15 the ring-domain chain
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``ring_clk``
     - south
     - chain outputs

``scan_en`` is 0 in functional operation. The parameters of ``fcp`` are ``REACH``
(interpolation reach, default 4) and ``NODE_ID`` (ring node number, default 1).

Outputs are driven from flops. ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` are meaningful only while ``m_axis_tvalid`` is 1; they hold
their last values otherwise, except at the ``clk`` edge at which a compute reset
clears ``m_axis_tvalid``, which can load them once more. ``m_axis_tvalid``,
``m_axis_tlast`` and ``m_axis_tuser[12]`` are 0 after a compute reset. After
``rst_n`` falls, the beats of the first two ``clk`` cycles are ordinary beats, and
``m_axis_tvalid`` is 0 from the third edge on. The ``ring_out`` word of an idle slot has
``first`` and ``data`` at 0.

Pixel streams
=============

The input and output follow AXI4-Stream without TREADY: every cycle with
``tvalid`` high is a transfer, and the receiver must take it. The framing rules
and the outcome of a malformed frame are in the specification (Framing). The
input data may arrive up to 400 ps after ``clk`` at the block, and the parent
needs the output data 355 ps before the next edge. Both budgets are the same in
ps in both speed grades, so the block has 489 ps for an input path and 534 ps
for an output path at 889 ps, and 433 ps and 478 ps at 833 ps.

Register ring
=============

The ring is a chain of nodes on ``ring_clk``. A word is 16 bits with a valid
and a first bit. A packet is two words on consecutive cycles: a header with
``first`` = 1, then a data word with ``first`` = 0.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15
     - ``error``
     - in a response: the request was not carried out, or may not have been
   * - 14
     - ``response``
     - 0 request, 1 response
   * - 13
     - ``write``
     - 1 write, 0 read
   * - 12:8
     - ``node``
     - target node (requests), answering node (responses)
   * - 7:0
     - ``address``
     - register address

Passing. Every word sampled at ``ring_in`` at edge ``k`` of ``ring_clk`` appears
at ``ring_out`` after edge ``k+2``, unchanged, unless this node takes the slot. An
invalid word leaves as an idle word, with ``first`` and ``data`` at 0.
Words that are not requests for this node (another ``node``, ``response`` = 1,
``error`` = 1, a header not followed at once by a data word, or a data word
without a header) are always passed.

Acceptance. A request whose ``node`` equals ``NODE_ID`` is accepted when the
compute domain is out of reset and both FIFOs are out of their reset handshake,
and fewer than four requests of this node are outstanding. Both of its words
then leave the ring as idle words. Otherwise it is passed on unchanged, and the
ring master, which sees its own request come back, sends it again later. A
request is outstanding from its acceptance until its response has been sent.

Responses. Every accepted request, read or write, gets exactly one response
once it has been carried out: a header with ``response`` = 1, the request's
``write`` bit and ``address``, ``node`` = ``NODE_ID`` and the ``error`` bit, then a
data word. The data word is the register value for a read, the request's data word,
all 16 bits, for a write, and 0 for an error. Responses are sent in the order of acceptance, each
in the first two consecutive output slots that are free. A slot is free when it
would otherwise carry an idle word or a word of a request that this node takes
off the ring. A master that fills every slot with requests for other nodes, or
with requests that this node refuses, leaves no free pair, and responses then
wait. The master must therefore leave two consecutive idle slots at least once
for every response that it expects.

Response timing. Let edge ``k`` of ``ring_clk`` sample the header of a request
that finds no earlier request outstanding. The ring node writes the request into
the request FIFO at edge ``k+2``, and ``C`` is the first rising edge of ``clk``
after that edge (where the two edges coincide, ``C`` may be that ``clk`` edge or
the next). The register file decodes the request in the ``clk`` cycle from
``C+2`` to ``C+3``, the decode cycle ``d`` of the specification (Enable and drain),
and a read returns the value that the register holds in that cycle, as sampled
at ``C+3``. The response is written into the response FIFO at ``C+6``, and its
header appears at ``ring_out`` after the third ``ring_clk`` edge that follows
``C+6`` when both slots there are free. Reads, writes, error responses and
``MAP_CMD`` = 2 all keep this timing. A request that finds an earlier one
outstanding is decoded no sooner than five ``clk`` cycles after the earlier one.

Response window. ``C`` comes at most one ``clk`` period after edge ``k+2``, so
``C+6`` comes more than 6 and at most 7 ``clk`` periods after it. In silicon
either synchronizer may resolve one cycle late. A late compute-side synchronizer
moves ``C``, the decode cycle and ``C+6`` one ``clk`` cycle later, to at most 8
periods after edge ``k+2``, and a late ring-side synchronizer delays the header
by one ``ring_clk`` cycle. For a ``clk`` period ``T`` and a ``ring_clk`` period
``Tr`` the response header therefore appears after edge ``k+5+floor(6T/Tr)`` at
the earliest and ``k+6+floor(8T/Tr)`` at the latest, when both slots are free.
The two speed grades give these windows:

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - ``C+6`` after edge ``k+2``
     - with a late compute-side synchronizer
     - response header after edge
   * - release 1.3 (1.125 GHz)
     - 889 ps
     - 5.33 to 6.22 ns
     - up to 7.11 ns
     - ``k+6`` or ``k+7``
   * - 1.2 GHz grade
     - 833 ps
     - 4.998 to 5.83 ns
     - up to 6.66 ns
     - ``k+5``, ``k+6`` or ``k+7``

At 889 ps every ``C+6`` falls between edge ``k+3`` (5 ns after edge ``k+2``) and
edge ``k+4`` (10 ns after it). The first ``ring_clk`` edge after it is then
always ``k+4``, and the header appears after ``k+6``, four cycles behind the
place of a passed word, or after ``k+7`` when the ring-side synchronizer is
late. Simulation has no metastability and gives ``k+6`` at every phase of the
two clocks.

At 833 ps six ``clk`` periods are 4,998 ps, 2 ps short of one ``ring_clk``
period. When ``C`` is at edge ``k+2`` or less than 2 ps after it, ``C+6`` falls
before edge ``k+3``, and with both synchronizers on time the header appears
after ``k+5``, three cycles behind a passed word. At every other phase the
window is that of 889 ps. An offset of 2 ps lies deep inside the setup and
hold window of the synchronizer's first flop, so in silicon the early case
depends on how that flop resolves. The master must therefore accept the header
after edge ``k+5``, ``k+6`` or ``k+7``. In simulation both clocks have their
edges on a 1 ps grid, and ``k+5`` comes only when ``C`` falls 1 ps after edge
``k+2``.

The testbench derives both bounds from the ``clk`` period of the run by the
rule above, ``k+6`` to ``k+7`` at 0.889 ns and ``k+5`` to ``k+7`` at 0.833 ns. It
fails every response that leaves before the earliest edge, and in its sweep
over clock phases (``test=ring``) it also holds each response to its exact edge
and to the latest one. The sweep leaves out phases at which two edges lie
within 2 ps of each other, so the ``k+5`` case is allowed by the testbench but
not exercised.

Resets. While the compute domain is in reset, requests are passed on. Every
request outstanding when the ring node learns of a compute reset (within three
``ring_clk`` cycles) is answered with an error response, and the outstanding
count is cleared. A request so answered may or may not have been carried out,
and every register is back at its default, so the master writes every setting
again after the reset (integration notes, Register ring master). A ring reset
forgets every outstanding request without a response, so the master repeats
every request unanswered at a ring reset. After ``ring_rst_n`` falls, the words
of the first two ``ring_clk`` edges leave as usual, and ``ring_out`` is idle from
the third edge until the word sampled at ``R0+2`` leaves after ``R0+4``. A
response whose header has already left loses its data word, and the master
takes a header without its data word as no response. The first ring word taken after a ring reset is the
one sampled at the second ``ring_clk`` edge after ``ring_rst_n`` is first sampled
high (``R0+2`` in the specification), and a request whose header is sampled
there is accepted if the compute domain is out of reset. After a compute reset,
the first header that can be accepted is sampled at the third or fourth
``ring_clk`` edge after the last edge at which ``rst_n`` was sampled low; the
one-cycle spread comes from the asynchronous crossing.

Ordering rules for the master. Requests to one node are carried out in the order
of acceptance, but a refused request overtakes nothing only if the master waits.
So the master waits for the responses of all earlier writes before it sends
``MAP_CMD`` or ``FLOOR_LO``. The block also refuses with an error a ``MAP_CMD``
or ``FLOOR_LO`` whose earlier writes are missing (below), so a commit can never
act on defaults or stale words.

Registers
=========

Addresses are 8 bits. Access ``RW`` registers read back what was written; ``RO``
registers ignore writes and answer them with an error. A request to an address
not listed is answered with an error. "Drained" is the status bit of that name:
the pipeline is disabled and empty.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x0000
     - bit 0 ``enable``, bit 1 ``track``
   * - 0x01
     - ``STATUS``
     - RO
     - 0x0001
     - bit 0 ``drained``, bit 1 ``in_frame``, bit 2 ``under_floor``, bit 3 ``under_floor_seen`` (below)
   * - 0x02
     - ``CROP``
     - RW
     - 0x000F
     - bits 3:0 crop code ``k``, ``W = 16*(k+1)``
   * - 0x03
     - ``ORIGIN``
     - RW
     - 0x0000
     - bits 7:0 manual ``ox``, bits 15:8 manual ``oy``
   * - 0x04
     - ``FLOOR_HI``
     - RW
     - 0x0000
     - write: holds bits 31:16 of a new floor; read: bits 31:16 of the floor in force
   * - 0x05
     - ``FLOOR_LO``
     - RW
     - 0x0000
     - write: floor becomes {held high half, data}; read: bits 15:0 of the floor in force
   * - 0x06
     - ``TRACKED``
     - RO
     - 0x0000
     - tracked origin, bits 7:0 ``ox``, bits 15:8 ``oy``
   * - 0x07
     - ``APPLIED``
     - RO
     - 0x0000
     - origin of the last frame whose first beat passed its check, after its clamp, bits 7:0 ``ox``, bits 15:8 ``oy``; changes in cycle ``f+2``
   * - 0x08
     - ``CENTER_X``
     - RO
     - 0x0000
     - bits 11:0 ``cx`` (U8.4); a read also copies ``cy`` to the ``CENTER_Y`` shadow
   * - 0x09
     - ``CENTER_Y``
     - RO
     - 0x0000
     - bits 11:0 the ``cy`` copied by the last ``CENTER_X`` read
   * - 0x0A
     - ``FRAMES_LO``
     - RO
     - 0x0000
     - bits 15:0 of the complete-frame count, which counts in cycle ``L+24``; a read also copies bits 31:16 to the ``FRAMES_HI`` shadow
   * - 0x0B
     - ``FRAMES_HI``
     - RO
     - 0x0000
     - bits 31:16 copied by the last ``FRAMES_LO`` read
   * - 0x0C
     - ``FRAME_ERRORS``
     - RO
     - 0x0000
     - aborted frames, saturating at 0xFFFF; counts in cycle ``a+2``, and the second of two aborts in one cycle in ``a+3``
   * - 0x0D
     - ``STRAY_BEATS``
     - RO
     - 0x0000
     - stray beats, saturating at 0xFFFF; counts in cycle ``s+2``
   * - 0x0E
     - ``INFO``
     - RO
     - parameters
     - bits 3:0 ``REACH``, bits 8:4 ``NODE_ID``
   * - 0x10 + i
     - ``MAP_DATA`` i (0 to 15)
     - RW, drained
     - 0x0000
     - bits ``16i+15:16i`` of the staging row
   * - 0x20
     - ``MAP_SELECT``
     - RW, drained
     - 0x0000
     - bits 2:0 map: 0 mask, 1 to 4 gain rams 0 to 3
   * - 0x21
     - ``MAP_ROW``
     - RW, drained
     - 0x0000
     - bits 7:0 row
   * - 0x22
     - ``MAP_CMD``
     - WO, drained
     -
     - bits 15:0: 1 writes the staging row to the selected map, 2 reads the selected map row into the staging row; any other word is refused
   * - 0x40 + 16t + e
     - ``GAIN`` t, e
     - RW, writes drained
     - 0x0800
     - bits 11:0 factor ``G[t][e]`` (U1.11); reset 1.0

Cycles in the rows are ``clk`` cycles at the pins: ``f`` and ``L`` are those of a
frame's first and last beat, ``a`` the one at which a frame aborts and ``s`` that
of a stray beat. A read decoded in cycle ``n`` sees a change of cycle ``n``.

Bits not listed read as 0 and are ignored on writes. ``CTRL`` is read at each
start of frame, ``CROP``, ``ORIGIN`` and the floor are copied by each frame at
its start (see the specification), and ``CROP`` is also read at the frame-end
decision.

Status bits. ``STATUS`` holds the bits below, all read-only. A ring reset
leaves every one of them as it is.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - value
     - after a compute reset
   * - 0
     - ``drained``
     - 1 while the pipeline is disabled and empty (specification, Enable and drain)
     - 1
   * - 1
     - ``in_frame``
     - 1 while a frame is in progress at the framer: rises in cycle ``f+2``, falls in ``L+2``, or in ``a+2`` for a frame aborted at pin cycle ``a``, unless the beat there starts a new frame
     - 0
   * - 2
     - ``under_floor``
     - 1 when the last frame-end decision kept the origin, because the sum was zero or under the floor (specification, Beam center and crop origin)
     - 0
   * - 3
     - ``under_floor_seen``
     - 1 when a frame-end decision has kept the origin since the last ``STATUS`` read
     - 0

``under_floor_seen`` is set by every frame-end decision that keeps the origin,
the same decision that sets ``under_floor``, at the same edge. An aborted frame
makes no decision and leaves it as it is. A ``STATUS`` read that the register
file carries out clears it at the edge that ends its decode cycle (``C+3`` under
Response timing), and returns the value sampled there, from before the clear.
A decision at that same edge wins over the clear (see Where requests meet). A
write to ``STATUS`` is refused and clears nothing.

The bit is there because ``under_floor`` shows only the last decision. At full
rate a frame ends every 7.3 us (6.9 us at 833 ps), while a controller polls
``STATUS`` over the ring far less often, and a frame under the floor between
two polls (beam off, shutter closed) would otherwise leave no trace.

Error responses. The register file answers with ``error`` = 1, changing nothing,
when a request

- is for an unlisted address, writes an ``RO`` register or reads ``MAP_CMD``,
- touches ``MAP_DATA``, ``MAP_SELECT``, ``MAP_ROW`` or ``MAP_CMD``, or writes a
  ``GAIN`` register, while ``drained`` is 0,
- writes ``MAP_SELECT`` with a value over 4, or ``MAP_CMD`` with a value other
  than 1 or 2,
- writes ``MAP_CMD`` = 1 unless ``MAP_SELECT``, ``MAP_ROW`` and all sixteen
  ``MAP_DATA`` words were written since the last command carried out, or
  ``MAP_CMD`` = 2 unless ``MAP_SELECT`` and ``MAP_ROW`` were,
- writes ``FLOOR_LO`` unless ``FLOOR_HI`` was written since the last ``FLOOR_LO``
  carried out.

Map loading. To load map row ``r``: write ``MAP_SELECT``, ``MAP_ROW`` = ``r`` and the
sixteen ``MAP_DATA`` words in any order, wait for their responses, then write
``MAP_CMD`` = 1. To read it back: write ``MAP_SELECT`` and ``MAP_ROW``, then
``MAP_CMD`` = 2, then read the sixteen ``MAP_DATA`` words. Each word has its own
address, so a refused and repeated write can never land in the wrong word.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``CTRL``, ``CROP``, ``ORIGIN`` or the floor written while a frame is in flight or in the frame gap
     - used from the next start of frame; never splits a frame
   * - such a write decoded near a start of frame
     - a write decoded in cycle ``d`` is used by every frame whose first beat is at the pins in cycle ``d+2`` or later, and by none whose first beat is at the pins in cycle ``d`` or earlier. A first beat in cycle ``d+1`` takes the old or the new value whole
   * - ``CROP`` written between a frame's last beat and its frame-end decision
     - a ``CROP`` write decoded up to cycle ``L+20`` is used by that frame's decision, and a later one from the next frame on; the next frame clamps again with its own ``W``
   * - map access or ``GAIN`` write while not drained
     - error response, nothing changed, the streams unaffected
   * - ``GAIN`` read while streaming
     - carried out
   * - ``CTRL.enable`` cleared in mid-frame
     - the frame completes and drains, then ``drained`` is set
   * - ``FLOOR_HI`` written twice before ``FLOOR_LO``
     - the later value is held
   * - ``FLOOR_LO`` without a new ``FLOOR_HI``
     - error response, floor unchanged
   * - ``CENTER_X`` read, frame end, ``CENTER_Y`` read
     - ``CENTER_Y`` returns the ``cy`` that belongs with the ``cx`` read
   * - ``FRAMES_LO`` read, count carry, ``FRAMES_HI`` read
     - ``FRAMES_HI`` returns the high half that belongs with the low half read
   * - a frame-end decision under the floor at the decode edge of a ``STATUS`` read
     - the read returns the bits as they were before the decision, and ``under_floor_seen`` stays 1, so the next ``STATUS`` read returns 1
   * - a fifth request while four are outstanding
     - passed on unchanged (refused)
   * - a request during a compute reset, or before the handshake ends
     - passed on unchanged (refused)
   * - a request outstanding at a compute reset
     - error response
   * - a request outstanding at a ring reset
     - never answered; the master repeats it
   * - a ``STATUS`` read outstanding at a ring reset
     - it may have been carried out and cleared ``under_floor_seen``, so the repeated read can return 0 after a frame under the floor
   * - a write to the same register as an outstanding one
     - carried out after it, in order of acceptance
