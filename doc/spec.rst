=====================================================
Frame conditioning pipeline (fcp): specification
=====================================================

The frame conditioning pipeline takes one 256 x 256 frame of photon counts from
the sensor deserializer, corrects every pixel for gain, fills masked pixels by
interpolation, measures the beam center, crops a square window around the center
of the previous frame, bins the window 2 x 2 and sends the variance-stabilized
bins to the frame compressor. It is one flat hard macro in ASAP7, clocked at
1.125 GHz in release 1.3 and at 1.2 GHz in the faster speed grade (release
2.0), with about 65,000 placed standard cells and seven SRAM macros.
Settings, gain tables and maps are loaded over a daisy-chained register ring
that runs on its own 200 MHz clock.

The ports, the register ring protocol and the registers are given in the
interface document (*Frame conditioning pipeline: interface*). This document
gives the arithmetic, the framing, the pipeline, the clocks and resets and the
physical plan. Every rule here is bit-exact; the reference model in
``model/fcp_model_pkg.sv`` implements them at frame level and the testbench
compares the block against it.

Normal operation
================

A frame is 8,192 beats on ``s_axis``, 32 beats (one row) after another, each beat
carrying eight 16-bit counts. Row ``r`` beat ``b`` carries columns ``8b`` to
``8b+7`` in lanes 0 to 7 (lane ``l`` in bits ``16l+15:16l``). The sensor is
four tiles of 64 columns, and beat ``b`` lies in tile ``b / 8``, so the eight
lanes of a beat always share one tile. At least 32 idle cycles follow the last
beat, so frames arrive every 8,224 cycles or more (137,000 frames/s at
1.125 GHz, 146,000 at 1.2 GHz).

For every frame the block

1. multiplies each count by the flat-field factor that its gain code selects,
2. replaces each masked pixel by the interpolation of its nearest measured
   neighbours in the same row,
3. sums the conditioned frame with column and row weights, and at the frame end
   computes the beam center and from it the crop origin of a later frame,
4. crops a window of ``W x W`` pixels at the origin copied when the frame started,
   forms 2 x 2 bin sums and counts of measured pixels, and
5. sends ``2*sqrt(S + 3/8)`` of each bin sum, four bins a beat, with the counts.

The pipeline is free running. Every stage advances every cycle, nothing stalls,
and so every latency is fixed. There is no back pressure at either stream.

Numbers
=======

All values are unsigned. ``Um.n`` is a fixed-point number with ``m`` integer and
``n`` fraction bits. "Round half to even" (RNE) of a value ``x / 2^k`` means
``q = floor(x / 2^k)`` plus one when the remainder is more than half, or exactly
half and ``q`` is odd.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - bits
     - range
   * - input count ``c``
     - U16
     - 16
     - 0 to 65,535
   * - flat-field factor ``g``
     - U1.11
     - 12
     - 0 to 4095/2048
   * - conditioned pixel ``p``
     - U16.2 (quarter counts)
     - 18
     - 0 to 262,143
   * - bin sum ``n``
     - U18.2 (quarter counts)
     - 20
     - 0 to 1,048,572
   * - output value
     - U11.5
     - 16
     - 0 to 32,768
   * - beam center ``cx``, ``cy``
     - U8.4
     - 12
     - 0 to 4,080

Gain correction
===============

Each tile ``t`` has a table of 16 factors ``G[t][0..15]`` (U1.11), held in
registers. The gain map gives every pixel a 4-bit code ``e``. The corrected
pixel is

``p = min(RNE(c * G[t][e] / 2^9), 2^18 - 1)``

The product ``c * G`` is U17.11 (28 bits). Dropping nine fraction bits with RNE
gives quarter counts, and the result saturates at 262,143 (65,535.75 counts).
Example: ``c = 1000``, ``G = 0x0C01`` (1.50049) gives ``c*G = 3,073,000``,
``/512 = 6001.95``, so ``p = 6002`` (1500.5 counts). With ``G = 0x0FFF`` every
count from 32,776 up saturates.

Interpolation of masked pixels
==============================

The mask map marks pixels with no valid measurement (dead pixels and the gaps
between tiles). A measured pixel keeps ``p``. A masked pixel at column ``x`` is
replaced by a value from the nearest measured pixels to its left and right in
the same row and frame, searched over at most ``REACH`` columns each way
(``REACH`` is a top-level parameter, 4 to 8, set to 4).

Let ``L`` be the nearest measured column in ``x-REACH .. x-1`` and ``R`` the
nearest in ``x+1 .. x+REACH``; columns outside 0 to 255 do not exist. With
``dl = x - L`` and ``dr = R - x``:

.. list-table::
   :header-rows: 1

   * - found
     - value
   * - both
     - ``RNE((p[L]*dr + p[R]*dl) / (dl + dr))``, with division by ``dl + dr`` (2 to ``2*REACH``) rounded half to even
   * - left only
     - ``p[L]``
   * - right only
     - ``p[R]``
   * - neither
     - 0

The neighbours are the corrected values ``p`` of measured pixels only. A masked
neighbour is never used, even after its own interpolation. The numerator is
below ``2^22`` and the result is never larger than ``max(p[L], p[R])``, so it
fits 18 bits. Example with ``REACH = 6``: columns 63 and 64 masked, ``p[62] = 400``,
``p[65] = 1001``, gives ``(400*2 + 1001*1)/3 = 600.33`` at column 63 (600) and
``(400*1 + 1001*2)/3 = 800.67`` at column 64 (801). A quotient of exactly
``k + 1/2`` goes to the even neighbour: ``(5*1 + 8*1)/2 = 6.5`` gives 6.

The search never crosses a row end. When a frame is cut short by a framing
error (see Framing), the last accepted beat has no right-hand neighbour beat,
and columns beyond it are out of reach.

Beam center and crop origin
===========================

Over the whole conditioned frame (all 65,536 pixels, masked ones with their
interpolated values) the block forms

- ``S = sum p`` (34 bits),
- ``Sx = sum p * x`` and ``Sy = sum p * y`` for column ``x`` and row ``y`` (42 bits each).

At the end of a complete frame (see Framing) it decides:

- If ``S = 0`` or ``S >> 2`` is below the frame's copy of the floor (a 32-bit
  count in whole photons), the center and the tracked origin keep their values
  and the status bits ``under_floor`` and ``under_floor_seen`` are set. The
  second one holds until a ``STATUS`` read (see Register file).
- Otherwise ``cx = floor(16*Sx/S)`` and ``cy = floor(16*Sy/S)`` (U8.4, 1/16 pixel,
  truncated) become the center, ``under_floor`` is cleared, and the tracked origin
  becomes ``ox = clamp(floor(cx/16) - W/2, 0, 256 - W)`` and likewise ``oy``, with
  the crop size ``W`` in the registers at that cycle, ``L+22`` for a last beat at
  the pins in cycle ``L`` (interface document, Where requests meet).

The center itself is never clamped. The frame count increments at every
complete frame, whatever the floor decides. An aborted frame changes none of
these.

Example: a uniform frame of ``p = 4`` gives ``S = 262,144``, ``Sx = 4 * 256 *
32,640 = 33,423,360``, so ``cx = floor(16 * 127.5) = 2040`` (127.5 pixels).
With ``W = 64`` the tracked origin is ``127 - 32 = 95`` in each axis.

Frame settings
==============

Each frame copies its settings together when its first beat passes its check: crop
size ``W``, the origin, and the floor. The origin is the tracked origin when
tracking is on (``CTRL.track``), and the manual origin otherwise. The frame
then clamps its origin with its own ``W`` to ``min(o, 256 - W)`` in each axis,
so a window can never leave the frame, whatever was written in the frame gap.
A setting written while a frame is in flight, or a tracked origin computed
then, is used from the next frame on. The copy is readable as ``APPLIED``. A
first beat that fails its own check (``tlast`` high) copies nothing.

The new tracked origin is written at most 30 cycles after the frame's last beat
is at the pins, before the next frame can start (at least 33 cycles after it),
so with tracking on, frame ``N+1`` crops around the center of frame ``N``.
An assertion in the RTL checks this deadline in every simulation.

Crop and binning
================

The crop window of a frame is rows ``oy .. oy+W-1`` and columns
``ox .. ox+W-1``, with ``W = 16*(k+1)`` for the crop code ``k`` (0 to 15) and any
origin. Crop row ``i`` is frame row ``oy + i``. Bin ``(u, v)``, for binned row
``u`` and bin column ``v`` in ``0 .. W/2-1``, covers the pixels at rows
``oy+2u`` and ``oy+2u+1`` and columns ``ox+2v`` and ``ox+2v+1``:

- ``n`` is the sum of their four conditioned values (quarter counts, 20 bits),
- ``m`` is the number of them that are measured (not masked), 0 to 4.

The output value of a bin is ``round(sqrt(512*(2n + 3)))``, which is
``2*sqrt(n/4 + 3/8)`` in U11.5. The square root is rounded to nearest. Ties
cannot occur, since ``k + 1/2`` squared is never an integer. For ``n = 0`` the
value is 39 (``sqrt(1536) = 39.19``, 1.219), for ``n = 4`` (one count) 75
(2.344), and for the largest sum, ``n = 1,048,572``, 32,768 (1024.0).

Output stream
=============

A frame produces ``W/2`` binned rows of ``W/8`` beats, four bins a beat, in
row order. Beat ``j`` of binned row ``u`` carries bins ``4j .. 4j+3``, the
leftmost in ``m_axis_tdata[15:0]``. ``m_axis_tuser[3q+2:3q]`` is the count ``m``
of bin ``4j+q``, ``m_axis_tuser[12]`` marks the first beat of the frame
(``u = 0``, ``j = 0``), and ``m_axis_tlast`` marks the last beat of each binned
row (``j = W/8-1``). At ``W = 256`` a frame gives 4,096 beats.

The beats of binned row ``u`` leave while crop row ``2u+1`` arrives, so the
output stream has the input's rhythm: ``W/8`` consecutive beats a binned row,
then a pause.

Framing
=======

The framer checks every cycle at the input register. A beat is a cycle with
``s_axis_tvalid`` high. While the block is idle (no frame in progress):

- a beat with ``tuser`` high starts a frame if ``CTRL.enable`` is 1 at that
  cycle,
- a beat with ``tuser`` low is a stray beat while ``CTRL.enable`` is 1. It is
  dropped and counted in ``STRAY_BEATS``.

While ``CTRL.enable`` is 0 and no frame is in progress, every beat is ignored
and counted nowhere. A source that keeps streaming into a disabled block
leaves no trace in ``STRAY_BEATS``, ``FRAME_ERRORS`` or the status bits.

A started frame expects 8,192 consecutive beats, with ``tlast`` high on exactly
beats 31, 63, ..., 8191, and ``tuser`` high on beat 0 alone. After beat 8,191
the frame is complete and the block is idle again. The first cycle that breaks
these rules at position ``q`` (the index the beat would have) aborts the frame:

.. list-table::
   :header-rows: 1

   * - at position ``q``
     - outcome
   * - no beat (``tvalid`` low)
     - aborted; the block is idle from the next cycle
   * - ``tlast`` missing, or ``tlast`` early
     - aborted; this beat is dropped
   * - ``tuser`` high (``q > 0``)
     - aborted; this beat starts a new frame if ``CTRL.enable`` is 1, and is
       checked as its beat 0

Example. A beat with ``tuser`` and ``tlast`` both high at ``q = 600`` aborts
the frame in progress, which ends after beat 599. With ``CTRL.enable`` at 1 the
beat starts a new frame and is checked as its beat 0, where its ``tlast`` is
early, so that frame aborts at once with no beats. It copies no settings and
sends nothing. ``FRAME_ERRORS`` counts two aborts, the second one cycle after the
first, and the block is idle again, so beats that follow with ``tuser`` low are
stray beats. With ``CTRL.enable`` at 0 the beat starts nothing and
``FRAME_ERRORS`` counts one.

The beats 0 to ``q-1`` of an aborted frame are processed normally, as a frame
that ended after beat ``q-1``, with the right-hand search of that beat cut at its
last column. Every output beat whose pixels all lie in those beats is sent,
with the ordinary framing bits, and no other. When the cut falls inside the
crop window, its output ends without a final ``tlast`` of the frame. The
aborted frame changes no center, origin, ``under_floor``, ``under_floor_seen``
or frame count, and ``FRAME_ERRORS`` counts it.

Frames that start fewer than 32 idle cycles after the previous frame are
processed normally. Only the tracked origin of the previous frame may then be
too late for them, and they use the one in force at their first beat.

Enable and drain
================

``CTRL.enable`` is read only at a start of frame. Clearing it lets the frame in
flight complete. Once the last frame has left every stage and the frame-end
decision is done, the status bit ``drained`` is set and the pipeline clock gate
closes. Map access and gain-table writes are carried out only while ``drained``
is 1 (see the interface document). ``drained`` is 1 after reset.

The cycle in which ``drained`` rises is exact. Let ``d`` be the cycle in which
the register file decodes the ``CTRL`` write that clears ``enable``, ``L`` the
pin cycle of the last beat of the last frame and ``O`` the pin cycle of its last
output beat. Then ``drained`` rises in cycle ``max(d+2, L+28, O+8)``, and a map
access decoded in that cycle or later is carried out, while one decoded a cycle
earlier is refused with an error. ``L+28`` is the last beat leaving
``fcp_interp`` (12 cycles), one cycle to the drain timer, and its 15 quiet
cycles. ``O+8`` ends the output side in the same way. With the block already
idle, the request right behind the ``CTRL`` write is carried out. With ``W`` =
256 the last output beat leaves at ``L+24``, so ``drained`` rises at ``L+32``.
For a smaller window that ends above the frame's last rows it rises at
``L+28``.

Register file
=============

The register file (``fcp_regs``) sits in the compute domain. It takes one
request at a time from the request FIFO and decodes it in the next ``clk``
cycle, the decode cycle. Decode judges the error rules, samples the read value
and the shadow copies (``CENTER_Y``, ``FRAMES_HI``) and registers the write
strobes, and the writes land one cycle later. The timing of the response on the
ring is given in the interface document (Response timing). Status bits arrive
from the pipeline as levels, while the counters and ``under_floor_seen`` are
driven by one-cycle strobes.

``fcp_centroid`` raises the strobe ``under_decided`` (``ev_under_floor`` at the
register file) in the cycle of every frame-end decision that keeps the origin,
so the flag ``under_floor_seen`` is set at the edge that writes
``under_floor``. A ``STATUS`` read clears the flag at the edge that ends its
decode cycle, the edge at which the read value is sampled, so the read returns
the flag from before the clear. When the strobe and the clear meet at one edge
the strobe wins and the flag stays 1. That read has returned the old value, and
the next one must still report the frame. Apart from a read, only a compute
reset clears the flag. A ring reset stops decoding and empties the FIFOs but
leaves the flag as it is.

The flag is clocked by ``clk`` directly rather than behind the register-file
clock gate, because that gate opens only for requests and would miss a strobe
that arrives between them.

Pipeline and latency
====================

The stages below are counted in cycles after the beat is at the pins. The
figures in this section are those of the frozen RTL.

.. list-table::
   :header-rows: 1

   * - stages
     - unit
     - work
   * - S0
     - ``fcp_frame``
     - input register, row and beat counters, framing checks, map read address, frame settings copy and clamp
   * - S1-S2
     - ``fcp_map``
     - mask and gain SRAM read; mask slice (256 to 8) and gain code slice (256 to 32)
   * - S3-S5
     - ``fcp_gain``
     - tile table pick, 16-to-1 factor pick per lane, product, RNE, saturation
   * - S6-S11
     - ``fcp_interp``
     - one-beat look-ahead window, nearest measured pixel each side, weighted sum, division by reciprocal and remainder, RNE
   * - S12-S13
     - ``fcp_crop``
     - crop window, alignment to ``ox mod 8`` across two beats, horizontal pair sums and counts
   * - S14
     - ``fcp_bin``
     - bin SRAM access: even crop rows write pair sums, odd crop rows read them, at the same edge
   * - S15
     - ``fcp_bin``
     - 2 x 2 sums and counts
   * - S16-S22
     - ``fcp_sqrt``
     - ``round(sqrt(512*(2n+3)))``
   * - S23
     - ``fcp_out``
     - output register

Conditioned pixels leaving ``fcp_interp`` also feed ``fcp_centroid``, which keeps
the sums and runs the frame-end divider and the clamp. The divider normalizes
both moments by the leading zeros of ``S`` and then forms two quotient bits a
cycle for x and y side by side (carry-save radix-2 digits, two a cycle). The
decision writes the center, the tracked origin and ``under_floor``, and for a
frame under the floor it also strobes the register file (see Register file).
The strobe is formed in the decision cycle itself and adds no stage.

The pixel latency of a bin is counted from the cycle in which the last input
beat holding one of its pixels is at the pins to the cycle in which its output
beat is at the pins. With ``ox mod 8 = 0`` an output beat comes from one input
beat. Otherwise it takes its first bins from one input beat and the rest from
the next, and the earlier bins wait one cycle more. The pixel latency is
exactly 24 cycles with ``ox mod 8 = 0`` and exactly 24 and 25 cycles for the
later and earlier bins of a split beat. The limit is 33 cycles for both. The
bench checks that every output beat leaves the same number of cycles after its
last input beat, and prints the longest bin latency it saw.

Two reserves apply to stages added for timing closure. Every stage up to the
end of ``fcp_interp`` delays the frame-end decision as well as the pixels, so at
most four stages may be added there and at most two inside ``fcp_centroid``.
The rest of the pixel reserve goes after ``fcp_interp``.

.. list-table::
   :header-rows: 1

   * - frame-end step
     - cycle after the last beat
   * - last conditioned beat leaves ``fcp_interp``
     - 12
   * - frame sums final
     - 15
   * - two 12-bit quotients, two bits a cycle
     - 22
   * - tracked origin written, floor and zero test done
     - exactly 23 (limit 30)

The new tracked origin can be read from cycle 23 after the frame's last beat
was at the pins, and the settings copy reads it one cycle after a first beat is
at the pins. A next frame whose first beat is at the pins 22 or more cycles
after the last beat therefore crops around the new origin. The gap between
frames is at least 33 cycles, so every next frame does. An RTL assertion checks
the 23 cycles in every simulation.

Memories
========

All seven memories are kit macros, each behind a wrapper module. They have one
port, no write mask and a read latency of one cycle. The kit model's read data
is undefined after a cycle without ``ce_in``, so the design uses read data only
in the cycle after a read.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - words x bits
     - contents
   * - ``u_mask_ram``
     - ``fakeram7_256x256``
     - 256 x 256
     - word ``r`` bit ``x``: 1 when pixel ``(r, x)`` is masked
   * - ``u_gain_ram0`` .. ``u_gain_ram3``
     - ``fakeram7_256x256``
     - 256 x 256
     - ram ``t`` word ``r`` bits ``4j+3:4j``: gain code of pixel ``(r, 64t+j)``
   * - ``u_bin_ram0``, ``u_bin_ram1``
     - ``fakeram_32x46``
     - 32 x 46
     - partial sums of an even crop row: word ``j`` (output beat), two bins of 21 bits (19-bit sum, 2-bit count), ram 0 bins ``4j``, ``4j+1``, ram 1 bins ``4j+2``, ``4j+3``

While a frame streams, the mask ram is read on every beat at the row address,
and gain ram ``t`` on the beats of tile ``t``. Map rows are written whole from a
256-bit staging register that drives the write data of all five map macros, and
a single row address drives their address pins. Map reads and writes are done
only while the pipeline is drained. Every SRAM has its own clock gate, open
only in cycles in which it is accessed or its domain is in reset.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - drives
   * - ``clk``
     - 889 ps (1.125 GHz), 833 ps (1.2 GHz) in the faster grade
     - 27 ps, 8 ps
     - pipeline, register file, SRAMs, FIFO compute sides
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 27 ps, 8 ps
     - ring node, FIFO ring sides

In mode ``func`` both clocks run at their periods. In mode ``shift``,
``scan_en`` is 1, both clocks run at 10 ns and each of the 16 scan chains (15
on ``clk``, one on ``ring_clk``) shifts. ``scan_en`` also opens every clock gate.
Timing is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, 10% on the SRAMs, which have a typical view only, and hold also at
the fast corner.

The two clocks meet only in two asynchronous FIFOs with Gray-coded pointers
(``fcp_cdc_fifo``) and in reset and status synchronizers (``fcp_sync``, two
flops). Each FIFO path is bounded by a ``set_max_delay`` of one ``clk`` period
without clock latency, with its hold check removed.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade (release 2.0) is the same block closed at a ``clk`` period of
833 ps, and it can replace release 1.3 in the chip as it stands. Its function
is that of release 1.3 cycle for cycle at the pins. The pixel latency is 25
cycles for the earlier bins of a split beat, a frame takes 8,224 cycles, the
tracked origin is written 23 cycles after a frame's last beat, and every
register and reset behaves as the interface document states. The ring clock,
the shift clock, the uncertainty, the on-chip variation, the corners and the
port delays in ps are those of release 1.3, because the neighbours of the block
are the same.

The grade has the files below, and release 1.3 is built from its commit
(c9fbb87), so that no change made for the grade reaches the released part.

.. list-table::
   :header-rows: 1

   * - item
     - 1.2 GHz grade
   * - sign-off configuration
     - ``signoff/fcp_1200.toml``, which includes the locked limits ``signoff/fcp_1200.limits.toml``
   * - design file, with the testbench's ``clk`` period of 0.833 ns
     - ``designs/fcp_1200.json``
   * - constraints
     - ``constraints/fcp_1200_func.sdc``, ``constraints/fcp_1200_shift.sdc``
   * - build folder
     - ``build/fcp_1200``, the flow in ``build/fcp_1200/flow`` and the hand-off views in ``build/fcp_1200/handoff``
   * - reference views
     - ``views/fcp_1200/``

Each constraints file sets the period once (``set clk_period 833``), and every
one-period bound takes that value. These are the ``set_max_delay`` from the
reset pins to their synchronizers, into the first stage of every ``fcp_sync``
and from the storage of each FIFO to the clock that reads it. In ``shift`` the
bounds stay at 833 ps although both clocks run at 10 ns.

The clock tree is built anew for the grade, which gives it new insertion delays
and a new spread. Sign-off holds the registers on port paths within 5% of the
period of the mean clock arrival, which is 41.65 ps at 833 ps against 44.45 ps
at 889 ps, so the clock tree stage treats that bound as a target.

One thing at the pins moves with the period. Six periods of 833 ps are 2 ps
short of one ``ring_clk`` period, so a ring response can leave one ``ring_clk``
cycle earlier than in release 1.3 (interface document, section Register ring).

``STATUS`` bit 3 (``under_floor_seen``) is built from the RTL in the grade, and
its flop is a scan flop in a compute-domain chain like every other. In release
1.3 the same logic is made from spare cells, and its flop is outside the chains.

Resets
======

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the pins. Each passes through a two-flop
synchronizer in its own domain, and the logic behind it is reset synchronously,
because ASAP7's scan flops have no asynchronous reset. Every clock-gate enable
includes its domain's synchronized reset, so every register sees clock edges
while the reset is held.

End of a reset. Let ``E0`` be the first rising edge of ``clk`` at which ``rst_n``
is sampled high. The compute domain leaves reset at ``E0+1``, and the first beat
that the framer takes is the one sampled at the pins at ``E0+2``; a start of
frame sampled at ``E0+1`` or earlier is ignored. Likewise for ``ring_rst_n`` and
its edge ``R0`` on ``ring_clk``: the ring domain leaves reset at ``R0+1``, ring
words sampled at ``R0+2`` and later enter the node, and earlier ones are lost.

Minimum length. Each reset pin must be held low for at least 40 ns (eight
``ring_clk`` periods) with both clocks running. This covers the synchronizer in
each domain, the crossing of the reset status into the other domain (three
``ring_clk`` cycles), one gated clock edge and the FIFO reset handshake.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - compute (``rst_n``)
     - pipeline emptied, any frame in flight dropped, every register at its default (maps are not cleared); the ring node refuses requests within three ``ring_clk`` edges of ``rst_n`` falling, answers every request still outstanding with an error response, and accepts again once both FIFO sides have left reset
   * - ring (``ring_rst_n``)
     - ring node emptied, ``ring_out`` idle from the third ``ring_clk`` edge after ``ring_rst_n`` falls (interface document, Resets), outstanding requests forgotten (they are never answered and must be repeated), both FIFOs emptied; the frame stream and all registers carry on unchanged

Both FIFOs are held empty on both sides while either domain is in reset. The
compute side leaves its FIFO reset only after it has seen the ring side leave
its own, so stale pointers never cross. The ring side learns of a compute reset
through a two-flop ``ring_clk`` synchronizer of the compute domain's reset, and
only the synchronizer's output reaches the accept logic, so every decision in a
ring cycle sees one value.

Clock gating and scan
=====================

Clock gates are ``ICGx*_ASAP7_75t_L`` cells behind ``fcp_clock_gate``, with
``SE`` tied to ``scan_en``. They gate the register file and the gain tables, the
map staging register, the bin and square-root stages when
no valid bin is in them, the whole pipeline once it is drained, and each SRAM
when it is not accessed. Gate enables follow the stage valid bits, so the last
binned row of a frame always drains.

Every flop except the first stage of a synchronizer is replaced by a scan flop
and stitched into one of 16 chains, balanced in length, each inside one clock
domain. ``scan_in[i]`` and ``scan_out[i]`` are chain ``i``; chain 15 is the ring
domain's.

Chains are stitched after placement in a stage of their own. The compute-domain
flops are split into 15 chains whose lengths differ by at most one, and the 239
ring-domain flops form chain 15. Each chain takes a vertical band of the core
with an equal share of its domain's flops, chain 0 in the west, and runs up and
down an even number of narrow strips inside it, so both ends lie near the scan
ports on the south edge and each SI wire is about as long as the spacing
between flops. The ``scan_out`` buffer sits next to the last flop of its chain,
so that flop's functional net gains one input only. ``SDFH`` has only a ``QN``
output, so every flop inverts, and a chain of odd length delivers its pattern
inverted at ``scan_out``. No chain ends on a flop that drives a synchronizer's
first stage.

Two checks hold the chains. The floorplan check follows every chain from its
``scan_in`` through the netlist to its ``scan_out`` and fails on a flop left
out, reached twice or clocked from the other domain, and on unbalanced
lengths. The scan shift check simulates the final gate-level netlist in Icarus
with ``scan_en`` high, shifts 128 pseudo-random bits into every ``scan_in`` and
requires each ``scan_out`` to return them after exactly the chain's length,
with the chain's inversion.

Physical plan
=============

Sizes. The plan expected about 50,000 cells. At ``REACH`` = 4 the synthesized
netlist has 63,607 cells, and the standard cells take 7,929 um2 (about 0.125
um2 a cell), the gain and interpolation lanes being larger than planned (see
run r03). The macros take 14,101 um2 (five of 33.25 x 84.0 um and two of 6.08 x
11.2 um). At 53% starting utilization the core is ``22,030 / 0.53 = 41,570
um2``, which at about 1.6:1 gives the frozen outline:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
   * - die
     - 260.928
     - 166.32
   * - core
     - 256.608
     - 162.0

The core is inset 2.16 um on every side. The outline is an input of the
floorplan stage, taken from the flow settings, so later netlists keep it. The
floorplan reports the starting utilization that results, 53.1% for the netlist
of run r08 (63,798 cells, 7,958 um2 of standard cells). In release 1.3 the
floorplan check fails when it leaves 53% by more than one point. Placed with
scan flops and repair buffers, the design of run r03 held 65,084 cells and
4,243 taps (55% of the core).

Floorplan of the 1.2 GHz grade. The grade keeps the frozen outline and the
pins, with their edges and order. The 53% starting utilization is the figure
that sized the outline at 1.125 GHz. It does not bind the grade,
whose synthesis at the shorter period can need more cell area inside the same
core. For the grade the floorplan check therefore holds the outline and the 70%
ceiling on placed utilization, and it reports the starting utilization with
its reason instead of failing when it leaves 53%. The first synthesis at 833 ps
gave 7,961 um2 of standard cells and 14,101 um2 of macros, 53.1% of the core
of 41,570 um2. At the 70% ceiling the core holds 29,099 um2, which leaves
14,998 um2 for placed standard cells, 1.9 times the synthesized area.

Floorplan. The five map macros stand in one row along the north edge, flush
with it, in column order (mask, then tiles 0 to 3). They are paired so that pin
edges face each other across shared channels, with the read-data end of each
pin edge pointing down at the logic band. The 128-bit beat and the pipeline run
west to east in the band below them (about 65 um high): input registers and
framer at the west pins, then map slices at the channel mouths, gain lanes with
their tables, interpolation lanes, and in the east part the crop, the two bin
SRAMs beside ``fcp_bin``, the square-root lanes and the output registers at the
east pins. No unit has a region of its own, and the placer puts
``fcp_centroid`` in the north-east of the band above the square-root lanes,
and the ring node, the FIFOs and the register file in the upper middle of the
band, below the fourth map macro, from where the ring's 5 ns period easily
reaches the south pins (run r08). The register file's read-back of the gain
tables therefore crosses about 100 um of the band in each direction. Channels
between macros carry soft placement blockages.

Pins. Pixels enter on the west edge and bins leave on the east edge. The ring,
both clocks, both resets and the scan ports are on the south edge. Buses are
placed in bit order, bit 0 first, from the south end of the west and east edges
and from the west end of the south edge, with each control bit next to its
bus.

Power. Signals route on M1 to M7. The supply mesh is on M8 (horizontal) and M9
(vertical), with the block's supply pins on M9, and no supply strap on M3 to M7.
The rails on M1 and M2 and each SRAM's M4 supply pins reach the M9 straps
through via stacks. The M9 straps are 1.6 um wide, 5.4 um apart for each supply.
The M8 straps are narrow (0.144 um) and lie right over a rail of their own
supply, VDD and VSS straps nine rows apart, because every stack from a rail to
M9 crosses M8, and a wide M8 strap would short the other supply's stacks under
it. The block's own static drop at the slow corner is at most 1% of the
supply on each rail, its share of the 3% that the chip allows (integration
notes, Power). Sign-off adds an assumed 4 mW for each 256 x 256 macro and
1 mW for each 32 x 46 macro to the power that their typical-only Liberty gives,
so the mesh is sized for about 7 mW at each map macro and 4 mW at each bin
macro, with M9 straps over every macro. These power figures are estimates.
In the 1.2 GHz grade the dynamic power rises with the clock, by about 7% at the
same activity, and the grade's sign-off checks the drop with that power.

Clock tree. The compute tree drives about 6,800 flops through 76 clock gates.
The SRAM inputs need 50 ps of hold at every corner. Hold slack at an SRAM input
is the source register's clock latency plus its clock-to-output and wire delay,
less the SRAM's clock latency and the 50 ps. With about 35 ps of clock-to-output
and wire at the fast corner, equal latencies leave -23 ps after the 8 ps of
uncertainty, so the SRAM clock pins are hung on the register tree ahead of the
registers that feed them, early by an offset bounded by fast-corner hold below
and by slow-corner setup into the SRAM and out of its read data above. One
delay cell ahead of each shared bus's five-way branch makes up any remaining
hold, in place of buffers on each of the 1,436 SRAM input pins. The target lead
is 40 ps at the slow corner, measured midway between early and late arrival as
the register mean is.

The tree builder treats every clock gate as a sink with its own insertion delay
and pads its branches by its own delay model. Left at that, the means of the
gated groups lay up to 80 ps apart (run r07). The 64 gain-table entries, each a
gate over 12 registers, came out latest, because the builder hangs their gates
on leaf buffers as if they were registers, so that the gate's own delay and its
wire to the registers came on top of a full register latency (151 ps of spread
at SS in release 1.0). The clock tree stage therefore builds the tree in these
steps:

#. The tree builder builds both trees, with each SRAM gate placed beside its
   macro.
#. Every gated group of at most 16 registers is driven straight from its gate,
   sized to ``ICGx5``.
#. Each SRAM gate, also ``ICGx5``, is pulled up the tree until its SRAM leads
   the register mean by about 32 ps at SS. A map SRAM's lead at FF is about
   15 ps less than at SS, because of the long wire to its gate, so this aim
   keeps it ahead at FF as well.
#. The gates of the small groups are taken off the leaves and get a tree of
   their own, one root buffer over clusters of at most 16 gates, each under a
   buffer of its own. Its root is tapped from the ungated part of the tree
   where that arrives early by the gates' delay and the small tree's own delay,
   within 60 um.
#. Each group is brought to the register mean, by moving its root up the
   single-load buffers above it or by putting delay buffers in front of it.
   A leaf net further than 16 ps from the mean has its buffer moved up or gets
   a delay buffer, and a register that far off on a branch net moves to a leaf
   net near the mean within 20 um.
#. A clock net whose pins see more than 70 ps of slew at SS on the placement
   estimate gets a stronger driver, which is meant to leave the routed clock
   pins under 54 ps at TT, 10% under the limit.
#. The small gates' tree is corrected once more against the mean of the other
   registers, and an SRAM that leads by more than 40 ps at SS gets delay buffers
   in front of its gate. A gate is not pulled up after the registers are
   balanced, since its long wire would load a net above balanced groups.

Spare cells. Clusters of spare cells are added after global placement, so that
a late fix can be made in the metal layers alone. Every cluster holds the same
16 cells, in the Vt that the netlist uses for each kind: RVT for the logic
gates, LVT for the flops, the clock gate, the buffer and the ties. The kit has
no 2:1 multiplexer cell, so AO22 with a spare inverter on its select serves as
one.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a cluster
     - inputs
   * - flop
     - ``DFFHQNx1_ASAP7_75t_L``
     - 2
     - ``CLK`` on ``clk``, ``D`` low
   * - clock gate
     - ``ICGx1_ASAP7_75t_L``
     - 1
     - low, ``CLK`` too
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - high
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - low
   * - inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
     - high
   * - 2:1 mux (AND-OR)
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - high
   * - AOI
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - low
   * - OAI
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - low
   * - XNOR2
     - ``XNOR2x1_ASAP7_75t_R``
     - 1
     - low
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - high
   * - tie low, tie high
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - drive 17 and 11 spare inputs

Each input is held by a tie cell of its own cluster and every output is open.
The high tie takes some of the inputs because the scan stage removes a tie cell
that drives nothing. A spare flop is clocked by ``clk``, so the tree builder
balances it like any register and a fix that uses it needs no clock wiring. It is
a plain ``DFFHQN``, which the scan stage does not stitch, and its output is open.
The spare clock gate's ``CLK`` is tied, which keeps it off the tree, and a fix
hooks it to a nearby leaf of the tree. Gates, ties and tie nets are dont_touch,
so that repair, buffering and tie removal pass them by. The flops are left free,
since the tree builder stops on a dont_touch sink. Spares are named
``spare_<cluster>_<kind><n>``, for example ``spare_c17_nand1``. Note that odb
refuses to reconnect a dont_touch cell or net, so a fix takes the mark off the
spares and tie nets that it rewires.

A metal-only fix usually changes a few gates at one place, so what counts is the
distance to the nearest cluster rather than the total. The clusters stand on a
20 um grid over the core, one at the middle of every 20 x 20 um square. A middle
that falls in a macro, a halo or a channel blockage moves to the nearest free
place within 10 um, or gets no cluster. This gives 64 clusters (52 in
the logic band, eight in the strip east of the last map macro and four in the
channel mouths). Two more stand where the registers of the register file
(``u_control.u_regs``) and of the ring node (``u_control.u_ring``) lie densest,
because register changes are the most likely late fixes. The 66 clusters hold
1,056 cells and 133 um2, 1.6% of the logic cells and 1.5% of their area at
global placement, within the customary 1 to 2%.

The free rows outside the channel blockages cover about 22,400 um2, so each of
the 64 grid clusters serves about 350 um2, a square of 18.7 um, a little under
the pitch because the squares at the macro edges are only partly free. On a grid
of pitch ``p`` the point farthest from every cluster lies midway between four of
them, ``p`` away in Manhattan distance, so 20 um. Clusters moved beside the bin
SRAMs and the legalization of the cells add up to 2 um (22.0 um on the global
placement of release 1.0). Every register of every unit must therefore lie within 24 um of a
cluster, measured in Manhattan distance from the register's middle to the mean
of the cluster's cell middles. A detour of twice that is about 8 fF of wire at
the flow's wire estimate. The spare check holds the final database to the
cluster count, the kinds, the ties, the open outputs, the placement and this
bound.

After a metal-only ECO the check reads the ECO's table of used spares. Each
used spare must have every input on a logic net and a loaded output, and the
remaining spares keep the rules above. A cluster that has lost the last spare
of a kind no longer counts for the reach, so every register is measured to the
nearest cluster that still holds every kind, and the registers whose nearest
cluster changed are listed. Release 1.3 used seven spares, six of them in the
cluster beside the register file (see the integration notes, section
Metal-only ECO).
