Interface
=========

kedougou-trf takes one segment map per frame from the segment finder, searches
48 curvature roads over it and sends the eight highest-momentum tracks to the
link serializer. This note gives everything that can be seen at the pins of
``kedougou_trf`` and of its partition ``trf_quadrant``, and is the reference for
the testbench and the reference model in ``model/``. Sizes are those of
``rtl/trf_pkg.sv`` with ``LANES = 3``.

Cycle numbers below count rising edges of ``clk``. "Cycle 0" is the cycle in
which the last beat of a frame is on ``seg_data``; a register loaded at the end
of cycle n shows its value in cycle n + 1.

Top-level ports
---------------

========================  =====  =======  ===============================================
Port                      Dir    Clock    Function
========================  =====  =======  ===============================================
``clk``                   in     --       Main clock, 108 MHz
``rst_n``                 in     async    Reset of the ``clk`` domain, active low
``cfg_clk``               in     --       Register-port clock, 40 MHz, unrelated to ``clk``
``cfg_rst_n``             in     async    Reset of the ``cfg_clk`` domain, active low
``seg_valid``             in     clk      Beat on ``seg_data`` is valid
``seg_data[159:0]``       in     clk      Segment beat
``trk_valid``             out    clk      Beat on ``trk_data`` is valid
``trk_data[63:0]``        out    clk      Track beat, zero while ``trk_valid`` is low
``cfg_req``               in     cfg_clk  Register-port request (four-phase)
``cfg_we``                in     cfg_clk  1: write, 0: read
``cfg_addr[15:0]``        in     cfg_clk  Word address
``cfg_wdata[31:0]``       in     cfg_clk  Write data
``cfg_ack``               out    cfg_clk  Register-port acknowledge
``cfg_rdata[31:0]``       out    cfg_clk  Read data while a read's ``cfg_ack`` is high, else zero
``test_mode``             in     static   0 in functional mode, 1 in scan shift
``scan_en``               in     clk      Scan shift enable, 0 in functional mode
``scan_in[11:0]``         in     clk      Scan chain inputs
``scan_out[11:0]``        out    clk      Scan chain outputs
========================  =====  =======  ===============================================

The figures in this note hold with both clocks at their nominal rates, at any
phase to each other. In functional mode ``test_mode`` and ``scan_en`` are held
at 0.

Segment frames
--------------

A frame is eight beats on ``seg_data`` with ``seg_valid`` high in consecutive
cycles. Beat k (k = 0 to 7) carries phi bins 32k to 32k + 31 of all five
superlayers: bit ``32*s + b`` is superlayer s, phi bin 32k + b. ``seg_data`` is
ignored while ``seg_valid`` is low.

A frame starts with a valid beat that follows a cycle with ``seg_valid`` low.
The input stage accepts a frame when both hold:

- its eight beats are valid in consecutive cycles, and
- its first beat comes at least 16 cycles (``WORDS``) after the first beat of the
  previous accepted frame. The first frame after a reset has no such bound.

A frame that breaks off before its eighth beat, or that starts too early, is
dropped whole: it produces no tracks, and the ``DROPPED`` counter counts it. A
ninth and later consecutive valid beat belongs to no frame and is ignored
without being counted. A dropped frame is counted once. After a reset of the
``clk`` domain ends, beats are ignored until the first cycle with ``seg_valid``
low, so that a reset released in mid-frame cannot shift the beat count.

A register read taken after the edge that samples a frame's eighth beat, or
for a frame that breaks off the first low cycle after its last beat, sees the
frame in ``FRAMES`` or ``DROPPED``; an earlier read may or may not.

Road definitions
----------------

Each partition q (quadrant q, ``u_quadrant<q>``) owns the seeds at phi bins 64q
to 64q + 63 and searches 48 roads for each of its 64 seeds. Road r of partition
q is defined by word ``r / LANES`` of the active page in memory
``q*LANES + (r mod LANES)``: lane ``r mod LANES`` holds road r. Within a memory
the word address is ``page*64 + word``, so a page holds 64 words of which words
0 to 15 are used.

=========  =================================================================
Bits       Field
=========  =================================================================
6s+3:6s    Offset of superlayer s, two's complement, -8 to +7 bins (s = 0..4)
6s+5:6s+4  Half-width of the window of superlayer s, 0 to 3 bins
31:30      Threshold: 0 = 3 of 5, 1 = 4 of 5, 2 = 5 of 5, 3 = road off
=========  =================================================================

For seed bin p (global phi bin, p = 64q + k) and superlayer s with offset o and
half-width w, the superlayer is hit when any map bit of superlayer s at phi bins
p + o - w to p + o + w (modulo 256) is set, or when superlayer s is masked in
``SL_MASK``. Offset and half-width together reach at most 11 bins, so every
bin that a seed needs lies within its partition's slice, 16 bins of overlap
included. The road matches at seed p when the number of hit superlayers
reaches the threshold. The five hit bits form the hit mask (bit s = superlayer
s).

Sectors and candidates
----------------------

The 64 seeds of a partition form eight sectors of eight seeds; global sector
``g = 8q + t`` holds phi bins 8g to 8g + 7. Each sector keeps one candidate per
frame: the matching road with the lowest road number, and for that road the
matching seed with the lowest phi bin, with its hit mask. A sector with no
match has no candidate.

The top then applies, in this order:

1. Sector mask: a sector whose bit is set in ``SECTOR_MASK`` has no candidate.
2. Duplicate removal: the candidate of sector g is dropped when sector
   g - 1 (sector 31 for g = 0) has a candidate of the same road, the candidate
   of g lies on seed 0 or 1 of its sector, and that of g - 1 on seed 6 or 7 of
   its sector. The comparison uses the candidates left by the sector mask, so
   a masked sector removes nothing.
3. Ranking: the remaining candidates are ordered by road number, then by phi
   bin, both ascending. The first eight become tracks 0 to 7; missing tracks
   are all zero.

Tracks
------

Each accepted frame gives exactly one output of three beats, with
``trk_valid`` high in three consecutive cycles, even when it holds no track.
Track i (24 bits) is bits ``24*i + 23 : 24*i`` of a 192-bit vector whose bits
``64*b + 63 : 64*b`` are sent on beat b.

======  ==============================================================
Bits    Field
======  ==============================================================
23      Valid
22:15   Phi bin of the seed, 0 to 255
14:9    Road, 0 (highest momentum) to 47
8:4     Hit mask, bit s for superlayer s (a masked superlayer reads 1)
3:0     Frame tag: number of accepted frames before this one since the
        last reset of the ``clk`` domain, modulo 16
======  ==============================================================

An invalid track is all zero, and ``trk_data`` is zero when ``trk_valid`` is low.

Throughput and latency
----------------------

With frames at the minimum spacing, one frame is output every 16 cycles. The
first track beat of a frame is on ``trk_data`` in cycle 31, within the limit
of 16 + 48/LANES = 32 cycles. Outputs of frames leave in the
order in which the frames were accepted.

Register port
-------------

The port is a four-phase handshake, synchronous to ``cfg_clk`` at the pins:

1. The master drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. It keeps them unchanged until it sees ``cfg_ack`` high.
2. The port carries out the access in the ``clk`` domain and raises
   ``cfg_ack``. For a read, ``cfg_rdata`` holds the data while ``cfg_ack`` is
   high.
3. The master lowers ``cfg_req``.
4. The port lowers ``cfg_ack`` in the next cycle of ``cfg_clk``. The master may
   raise ``cfg_req`` for the next access once it has seen ``cfg_ack`` low; the
   port may wait a few cycles before it takes it.

The port takes a request at the first edge of ``cfg_clk`` that samples
``cfg_req`` high and comes at least 6 edges after the edge at which
``cfg_ack`` fell (it may take it at the fifth, and as early as the third if
the ``clk`` domain was in reset while ``cfg_ack`` was high), or at least 5
edges after ``cfg_rst_n`` rises; a request raised earlier waits until then.
With both clocks at their nominal rates and neither domain in reset,
``cfg_ack`` rises at most 12 ``cfg_clk`` cycles after the edge that takes the
request. A write is performed in the ``clk`` domain no earlier than that edge
and no later than 10 ``clk`` cycles after it.

``cfg_clk`` may stop while ``cfg_req`` and ``cfg_ack`` are low; frames do not
depend on it.

Register map
------------

Addresses are word addresses. Unused bits read 0 and are ignored on writes.
Writes to read-only or unmapped addresses are ignored, and reads of unmapped
addresses return 0. Every access is acknowledged.

=====================  ================  ======  =====  ==========================================
Address                Name              Access  Reset  Contents
=====================  ================  ======  =====  ==========================================
0x0000 + 0x100*m + a   ``ROAD``          RW      none   Word a (``page*64 + word``) of memory m,
                                                        m = ``q*LANES + lane``, m < 12
0x1000 + 0x100*l + a   ``ROAD_LANE``     RW      none   Write: word a of all four memories of lane
                                                        l < 3. Read: word a of memory l (quadrant 0)
0x2000                 ``PAGE``          RW      0      [1:0] active page
0x2001                 ``SL_MASK``       RW      0      [4:0] superlayer s reads as hit when bit s is set
0x2002                 ``SECTOR_MASK``   RW      0      [31:0] sector g has no candidate when bit g is set
0x2003                 ``FRAMES``        RO      0      [15:0] accepted frames, modulo 65536
0x2004                 ``DROPPED``       RO      0      [15:0] dropped frames, modulo 65536
=====================  ================  ======  =====  ==========================================

Requests that meet on one resource
----------------------------------

Register write against a sweep read of the same word
   A register write occupies a memory's port 0 for two ``clk`` cycles. It is
   never performed while a sweep read of the same word is latched on either
   of the two ``clk`` edges of its access, and waits instead for the port's
   next slot, two cycles later. The sweep sees the old word if it reads
   before the write and the new one after. A frame swept while a word of its
   own page is written may therefore use either the old or the new
   definition of that road, but never a mixture of two words.

Broadcast write
   A ``ROAD_LANE`` write is performed in each of the four memories of the lane,
   possibly in different cycles, and is acknowledged once all four are done.

Register read against a sweep read
   Both are performed in the same cycle; neither waits.

Page change against a sweep
   Each partition takes the page at its read of word 0, so every road of one
   frame in one partition comes from the same page. A frame uses the ``PAGE``
   value held in cycle 4, in which word 0 is presented.

Superlayer mask against a frame
   A frame uses the ``SL_MASK`` value held in cycle 2, for all of its roads.

Sector mask against a frame
   A frame uses the ``SECTOR_MASK`` value held in cycle 26.

Frame arriving too close
   Dropped whole and counted in ``DROPPED``; the frame before it and the next
   accepted frame are not affected.

Resets
------

Both resets are asserted asynchronously. Each domain's internal reset is
asserted and released on edges of its own clock, so the clock must run: the
internal reset follows the pin within 3 edges of assertion and is released 4
edges after the pin rises, and the domain samples its inputs from the fifth
edge. A domain is in reset from that third edge until that fourth edge; in the
edges before, it runs on, and an access or an output beat due in them still
happens.

==============  =========================  ======================================================
Reset           Minimum length             Effect
==============  =========================  ======================================================
``rst_n``       16 cycles of ``clk``       Frames being loaded, swept, merged or sent are lost.
                                           ``trk_valid`` is low within 3 cycles. ``PAGE``, the
                                           masks and the counters return to 0. Memory contents
                                           are kept, a memory write already issued completes
                                           whole; after power-up they are undefined.
``cfg_rst_n``   8 cycles of ``cfg_clk``    ``cfg_ack`` is low and ``cfg_rdata`` zero within 3
                                           cycles. Registers and memories are kept.
==============  =========================  ======================================================

The minimum lengths cover the register-port handshake: within 8 cycles of
``cfg_clk``, any access that the ``clk`` domain has begun ends and its
acknowledge has passed back; within 16 cycles of ``clk``, the request level
seen by the ``clk`` domain settles. At power-up both resets are asserted
together, before or after the clocks start; each minimum length counts from
the first edge of its clock.

A reset pulse shorter than its minimum length is outside this specification,
in functional and in test mode. After such a pulse the state of the design and
every output are undefined until the same reset has been applied again for at
least its minimum length. A road word that a register-port write may have
reached in the meantime stays undefined until it is written again.

A register-port transfer that meets a reset of one domain alone is either
carried out whole or not at all, never in part:

====================================  ==========================  ==========================
Phase of the transfer                 ``rst_n`` alone             ``cfg_rst_n`` alone
====================================  ==========================  ==========================
``cfg_req`` high, ``cfg_ack`` low     Carried out after the       Carried out if the request
                                      reset ends, then            had reached the ``clk``
                                      acknowledged                domain, else dropped
``cfg_req`` high, ``cfg_ack`` high    Done; carried out once      Done
                                      more if ``cfg_req`` is
                                      still high when the
                                      reset ends
``cfg_req`` low, ``cfg_ack`` high     Done                        Done
====================================  ==========================  ==========================

A write carried out once more writes the same value again; a write to
``PAGE``, ``SL_MASK`` or ``SECTOR_MASK`` made before a reset of the ``clk``
domain is lost unless it is carried out once more. No port accepts a transfer
while the logic behind it is in reset: no frame is accepted and no track sent
during a ``clk`` reset, and ``cfg_ack`` does not rise while the ``cfg_clk``
domain is in reset. During a ``clk`` reset ``cfg_ack`` rises only for an access
that was completed before the ``clk`` domain entered reset, at most 3 cycles
of ``cfg_clk`` after it did, since that acknowledge is already on its way
through the synchronizer. A register write completed so is acknowledged and
then cleared by the reset. A request raised during a ``clk`` reset is carried out after
it. A master that keeps ``cfg_req`` high through a ``cfg_rst_n`` reset has it
taken after the reset as a new request, with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` as they then stand.

Test mode
---------

With ``test_mode`` high, both reset synchronizers pass their reset pins
straight through, and ``scan_en`` opens every clock gate. Scan chains 0 to 3
are the top's own; chains ``4 + 2q`` and ``5 + 2q`` run through partition q.
In the RTL the scan outputs are tied low; chains are inserted after the
floorplan.

The road memories' port clocks are made from ``clk`` inside the top and keep
running in scan shift. The port-0 controls of every memory are scan
registers, so shifting can write any word. Memory contents are therefore
undefined after scan shift, and the road words must be written again through
the register port before functional use.

Partition ports (``trf_quadrant``)
----------------------------------

Every signal is on ``clk``. All inputs are registered at the pins, and all
outputs come from registers, except ``road_def``, which goes into one capture
register. The same netlist serves all four quadrants.

==========================  =====  ===========================================================
Port                        Dir    Function
==========================  =====  ===========================================================
``clk``, ``rst_n``          in     Clock and reset (from the top's reset synchronizer)
``test_mode``, ``scan_en``  in     As at the top
``scan_in[1:0]``            in     Scan chain inputs
``scan_out[1:0]``           out    Scan chain outputs
``map_valid``               in     ``map_data`` holds a beat for this partition
``map_slot[1:0]``           in     Slot of that beat
``map_last``                in     The loading half is complete: start a sweep
``map_data[159:0]``         in     Beat, laid out as on ``seg_data``
``sl_mask[4:0]``            in     Superlayer mask, taken with ``map_last``
``road_read``               out    Read one definition word per lane in the next memory cycle
``road_word[5:0]``          out    Word to read (the top adds the page)
``road_def[95:0]``          in     Lane l's word on bits ``32*l + 31 : 32*l``
``cand_valid``              out    One-cycle pulse: ``cand_data`` holds the frame's candidates
``cand_data[119:0]``        out    Sector t on bits ``15*t + 14 : 15*t``
==========================  =====  ===========================================================

Slots of quadrant q: slot 0 is beat ``2q - 1`` (modulo 8), of which phi bins
16 to 31 of the beat are kept; slots 1 and 2 are beats ``2q`` and ``2q + 1``;
slot 3 is beat ``2q + 2`` (modulo 8), of which bins 0 to 15 are kept.

A candidate is ``{found, road[5:0], seed[2:0], hit[4:0]}``, where seed is the
seed's place within its sector; it is all zero when ``found`` is 0.

Timing at the partition pins, with ``map_last`` at the pin in cycle p:

- ``road_read`` is high from cycle p + 2 for 16 consecutive cycles, with
  ``road_word`` counting 0 to 15. ``map_last`` comes at least 16 cycles after
  the previous one, and a sweep then follows the last one without a gap.
- ``road_def`` carries the words of the address presented in cycle t in
  cycle t + 2, from a register at the top, and is captured at the end of that
  cycle.
- ``cand_valid`` is high in cycle p + 24, and ``cand_data`` holds until the
  next pulse (zero after reset).
- Beats for the next frame may be written from cycle p + 2.
