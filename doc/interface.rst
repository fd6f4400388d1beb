======================
Grasse-VHM interface
======================

This is what vhm_top shows at its ports and ring registers, and the rules
that a reference model needs to predict every packet on blk\_. Sizes,
latencies and reset lengths are derived in Grasse-VHM specification, which
is cited below by section.

Top ports
=========

==============  ===  =====  ========  ====  ==========================================
Port            Dir  Width  Clock     Side  Function
==============  ===  =====  ========  ====  ==========================================
clk             in   1                west  main clock, 1.25 ns
ring_clk        in   1                west  ring clock, 10 ns, asynchronous to clk
rst_n           in   1      (async)   west  clk-domain reset, active low
ring_rst_n      in   1      (async)   west  ring-domain reset, active low
pts_tdata       in   64     clk       west  point or origin beat
pts_tuser       in   1      clk       west  1 marks an origin beat
pts_tlast       in   1      clk       west  last point of a frame
pts_tvalid      in   1      clk       west  beat valid
pts_tready      out  1      clk       west  beat accepted when valid and ready
blk_tdata       out  128    clk       east  packet beat
blk_tlast       out  1      clk       east  last beat of a packet (beat 4)
blk_tvalid      out  1      clk       east  beat valid
blk_tready      in   1      clk       east  beat taken when valid and ready
ring_in_data    in   8      ring_clk  west  ring byte in
ring_in_valid   in   1      ring_clk  west  ring byte valid
ring_out_data   out  8      ring_clk  east  ring byte out
ring_out_valid  out  1      ring_clk  east  ring byte valid
scan_en         in   1                west  scan shift enable, also clock-gate test enable
scan_in         in   24               west  scan chain inputs
scan_out        out  24               east  scan chain outputs
==============  ===  =====  ========  ====  ==========================================

pts\_ and blk\_ follow AXI4-Stream. Every output comes from a flop. Scan chains
3:0 belong to the top (0 to 2 on clk, 3 on ring_clk), 7:4 to RAY, and
4b+11:4b+8 to BANK b, with the same split by clock in each group.

Points input
============

==========  ========================================================
Bits        Content
==========  ========================================================
19:0        x, signed, 6 fraction bits, in voxels
39:20       y, same format
59:40       z, same format
63:60       ignored
==========  ========================================================

A beat with pts_tuser = 1 is an origin beat. It carries the sensor position
in the same format and starts a new frame. pts_tlast = 1 marks the last point
of a frame and is ignored on an origin beat. A frame is normally one origin
beat followed by its points. tlast is not required, because the next origin
beat also ends a frame.

After a clk reset, point beats are accepted and discarded, and counted in
POINTS_DISCARDED, until the first origin beat. Every point beat accepted after
an origin beat is counted in POINTS_IN and processed. Origin beats are counted
in neither.

pts_tready is low during a clk reset and until the clk domain holds a fresh
configuration copy. It is also low from a flush request until the request has
been placed behind the accepted points. The latest time at which it rises is
given in Grasse-VHM specification, section Start-up after a clk reset. A beat
may stay valid through a clk reset, and it is taken once pts_tready rises.

Blocks output
=============

Every packet is five beats, a header and four data beats, with blk_tlast on
the fourth data beat. Packets never interleave.

Header (beat 0):

=======  ============================================================
Bits     Content
=======  ============================================================
35:0     key, {bz[11:0], by[11:0], bx[11:0]}
37:36    bank (0 to 3), equal to the bank of the key
46:38    frame stamp (section Map updates)
48:47    reason: 0 allocation victim, 1 idle, 2 flush
51:49    age class of the entry when it was evicted
127:52   zero
=======  ============================================================

In data beats 1 to 4, byte i of beat 1 + j (bits 8i+7:8i) is voxel 16j + i of
the block, as a signed 8-bit log-odds value. The voxel index within a block is
16 oz + 4 oy + ox, where (ox, oy, oz) is the voxel's offset. For example the
voxel at offset (1, 2, 3) is index 57, which is byte 9 of beat 4.

Ring
====

The ring is a daisy chain of six nodes with one register each:

=====  ================  =============================
Node   Owner             Registers
=====  ================  =============================
0      top               Top registers
1      RAY               RAY registers
2      BANK0             BANK registers
3      BANK1             BANK registers
4      BANK2             BANK registers
5      BANK3             BANK registers
=====  ================  =============================

A byte on ring_in appears on ring_out 6 ring_clk cycles later. A packet is
four bytes with valid high on consecutive cycles, and packets are separated
by at least one cycle with valid low.

=====  =========  ================================================
Byte   Field      Content
=====  =========  ================================================
0      node       node number (0 to 5), any other passes unchanged
1      operation  0x00 read, 0x01 write, any other passes unchanged
2      address    register address
3      data       write data, or the read value on the way out
=====  =========  ================================================

For a read, the addressed node replaces the data byte with the register's
value in the cycle the data byte passes it. For a write, it writes the data
byte in that cycle and passes the packet unchanged. Every packet therefore
returns on ring_out, and the SoC's ring master uses it as the response.

* A node counts bytes from the first valid byte after a cycle with valid low.
  Bytes after the fourth in one burst pass unchanged with no action. A burst
  shorter than four bytes passes unchanged with no action.
* Unknown addresses read 0 and ignore writes. Writes to read-only registers
  are ignored, and write-only registers read 0.
* A multi-byte value has its low byte at the lower address. Reading the low
  byte captures the whole value, and reading the high byte then returns the
  captured part. Every 16-bit register has its own capture of its high byte,
  which resets to 0 with the ring domain, so reads of other registers in
  between do not disturb it. For example, reading POINTS_DROPPED low, then
  POINTS_IN low, then POINTS_DROPPED high returns POINTS_DROPPED's high byte
  as it was at the first read.
* After a ring reset a node is disarmed until it has seen valid low, and a
  disarmed node passes bytes unchanged with no action. The rest of a packet
  cut by the reset is at most three bytes, which no node acts on.

Top registers (node 0)
----------------------

=========  ==========  ======  =====  ===============================================
Address    Name        Access  Reset  Meaning
=========  ==========  ======  =====  ===============================================
0x00       ID          RO      0x56   block identifier
0x01       VERSION     RO      0x41,  {LANES[3:0], revision[3:0]}, 0x41 in
                               0x42   revision 1 and 0x42 in revision 2
0x02       STATUS      RO             bit 0 flush busy, bit 1 clk domain ready,
                                      bits 7:2 zero
0x03       FLUSH       WO             any write starts a flush, ignored while
                                      flush busy
0x04/0x05  BLOCKS_OUT  RO      0      packets completed on blk\_ (tlast taken),
                                      16-bit
=========  ==========  ======  =====  ===============================================

STATUS bit 0 reads 1 from the FLUSH write that starts a flush until the flush
is complete, that is until every BANK has sent its last flush packet and all
of them have left on blk\_. STATUS bit 1 reads 1 when the clk domain is out of
reset, holds its configuration copy and has granted every BANK credit, as
seen by the latest shadow copy. When no shadow copy has landed for 15 ring_clk
cycles, which happens from at most 20 ring_clk cycles after rst_n falls and
while clk is stopped, the copy's busy and ready bits count as 0. Bit 1 then
reads 0, and bit 0 reads 1 only after a FLUSH write until that write has
crossed and two copies have landed. After the clk domain leaves reset bit 1
reads 0 until the domain is ready.

RAY registers (node 1)
----------------------

=========  ================  ========  =====  ===========================================
Address    Name              Access    Reset  Meaning
=========  ================  ========  =====  ===========================================
0x00       STEP              RW        8      sample spacing, unsigned, in 1/16 voxel
0x02       RANGE_MAX         reserved         reads 0 and ignores writes in revision 1
0x02       RANGE_MAX         RW        0      range limit in steps of 2^24 of r2, 0 turns
                                              it off (revision 2)
0x04/0x05  POINTS_IN         RO        0      point beats written to the point buffer,
                                              16-bit
0x06/0x07  POINTS_DISCARDED  RO        0      point beats discarded while waiting for an
                                              origin, 16-bit
0x08/0x09  POINTS_DROPPED    RO        0      point beats dropped by RANGE_MAX, 16-bit
                                              (revision 2)
=========  ================  ========  =====  ===========================================

While all four windows are in use, up to two accepted beats wait in the
ingress buffer before they are counted.

BANK registers (node 2 + bank)
------------------------------

=========  ===========  ======  ===========  ==============================================
Address    Name         Access  Reset        Meaning
=========  ===========  ======  ===========  ==============================================
0x00       HIT_DELTA    RW      0x06 (+6)    signed step for a hit
0x01       MISS_DELTA   RW      0xFD (-3)    signed step for a free sample
0x02       CLAMP_MAX    RW      0x64 (+100)  upper clamp, signed
0x03       CLAMP_MIN    RW      0x9C (-100)  lower clamp, signed
0x04       IDLE_FRAMES  RW      0            evict blocks untouched for more than N frames,
                                             0 turns it off
0x05       AGE_FRAMES   RW      4            frame advances per age-class step, 0 turns
                                             aging off
0x08/0x09  DROPS        RO      0            updates dropped on a full probe window, 16-bit
                                             (window evictions in revision 2)
0x0A/0x0B  EVICTIONS    RO      0            packets whose last beat the BANK has sent,
                                             16-bit
0x0C       RESIDENT     RO      0            blocks resident, 0 to 64
0x0D       FRAME        RO      0            frame number, low 8 bits
=========  ===========  ======  ===========  ==============================================

The configuration registers (STEP, RANGE_MAX in revision 2 and the BANK's RW
registers) are ring_clk flops reset by ring_rst_n. The counters and RESIDENT
and FRAME live in the clk domain, are reset by rst_n and are read through a
shadow, whose age is given in Grasse-VHM specification, section Age of values
read over the ring. Every 16-bit counter wraps from 0xFFFF to 0. When no
reset has intervened, no point has been sent since and STATUS reads 0x02
after a flush, the sum of the four EVICTIONS counters equals BLOCKS_OUT modulo
2^16.

RAY arithmetic
==============

The reference model and the RTL both follow these rules bit for bit. All
values are integers, >> is an arithmetic (floor) shift and floor division
rounds toward minus infinity. For a point p with its frame's origin o, per
axis (p and o in units of 2^-6 voxel, as on pts_tdata):

::

   d    = p - o                                   # 21-bit signed
   r2   = dx*dx + dy*dy + dz*dz                   # 42-bit unsigned, LSB 2^-12 voxel^2
   STEP = RAY register STEP, 8-bit unsigned, LSB 1/16 voxel

   if r2 == 0:
       S = 0 on each axis
   else:
       e  = position of the leading one of r2     # 0..41
       q  = 2 * floor((e - 14) / 2)                # q in -14..26
       m  = r2 >> q if q >= 0 else r2 << -q       # m in [2^14, 2^16)
       i  = (m >> 10) - 16                        # 0..47
       y0 = SEED[i]                               # 17-bit unsigned
       a  = y0 * y0
       b  = (m * a) >> 16
       c  = 3 * 2^32 - b
       y1 = (y0 * c) >> 33                        # about 2^24 / sqrt(m)
       S  = -((d * STEP * y1) >> (12 + q/2))      # per axis, LSB 2^-16 voxel

   Q_k  = (p << 10) + k * S                       # per axis, k = 0..15
   v_k  = (Q_k >> 16) mod 2^14                    # voxel, 14-bit two's complement
   key  = v_k >> 2 on each axis                   # bits 13:2
   off  = v_k & 3 on each axis                    # bits 1:0
   emit(k) = (k == 0) or (16 * (k * STEP)^2 < r2)
   sign(k) = (k == 0)                             # 1 hit, 0 free space

SEED[i] is floor(2^24 / sqrt((i + 16) * 1024 + 512)), which is computed
exactly as isqrt(2^48 // ((i + 16) * 1024 + 512)). A floating-point
evaluation is not exact enough. The 48 values, from i = 0:

::

   129070 125328 121894 118727 115795 113070 110529 108152
   105922 103824 101846  99977  98208  96529  94933  93414
    91966  90583  89260  87994  86780  85615  84496  83420
    82383  81385  80422  79492  78594  77725  76885  76071
    75283  74519  73777  73057  72358  71679  71018  70375
    69750  69141  68547  67969  67405  66854  66317  65793

A sample that is not emitted leaves no update. The bank of a key is (bx + by
+ bz) mod 4, taken from the low two bits of each.

Example
-------

With STEP = 8, origin (0.25, -0.5, 1.0) and point (100.5, 20.25, -3.0) voxels,
p = (6432, 1296, -192) and o = (16, -32, 64). Then d = (6416, 1328, -256), r2 =
42,994,176, e = 25, q = 10, m = 41,986, i = 25, y0 = 81,385, y1 = 81,873 and
S = (-32061, -6636, 1280), about half a voxel back toward the sensor. All 16
samples are emitted, since the point is about 102 voxels away.

===  ======================  ==================  ==========  ====  =====
k    v (x, y, z)             key (bx, by, bz)    offset      bank  sign
===  ======================  ==================  ==========  ====  =====
0    100, 20, 16381          25, 5, 4095         0, 0, 1     1     1
1    100, 20, 16381          25, 5, 4095         0, 0, 1     1     0
2    99, 20, 16381           24, 5, 4095         3, 0, 1     0     0
3    99, 19, 16381           24, 4, 4095         3, 3, 1     3     0
4    98, 19, 16381           24, 4, 4095         2, 3, 1     3     0
10   95, 19, 16381           23, 4, 4095         3, 3, 1     2     0
15   93, 18, 16381           23, 4, 4095         1, 2, 1     2     0
===  ======================  ==================  ==========  ====  =====

The z voxel 16381 is -3 in 14-bit two's complement. Note that samples 0 and 1
fall in the same voxel, so that voxel gets a hit and a free update.

Point order and markers
=======================

RAY groups accepted points of one frame into windows of up to 64. A window
closes when it holds 64 points, on an origin beat, on a point with tlast, on a
flush request, or when 64 clk cycles pass without an accepted point while no
accepted point waits in RAY's two-beat ingress buffer. A point accepted more
than 64 cycles after the previous one therefore opens a new window, unless the
previous point was still in the ingress buffer when it was accepted, which
happens only while all four windows are in use. It then joins the previous
point's window. The n points of a closed window are processed in
bit-reversed order. For i = 0 to 63, with j = bitreverse6(i), point j is
processed if j < n. With 64 points the order starts 0, 32, 16, 48, 8, 40.
Windows are processed in the order they closed.

Lane L (0 to LANES - 1) emits samples k = L, L + LANES, ... of each point, in
increasing k, and finishes a point before it starts the next. Every update
goes to the bank of its key.

Every origin beat makes every lane send one frame marker to each of the four
BANKs, ahead of the first update of that frame, even when the frame has no
points. A flush request is placed behind every point accepted before it, and
when it is reached every lane sends one flush marker to each BANK after its
last update.

Map updates
===========

For an update of voxel index v in the block of its key, with old the stored
value:

::

   delta = HIT_DELTA if sign else MISS_DELTA
   new   = min(max(old + delta, CLAMP_MIN), CLAMP_MAX)   # computed in 10 bits, never wraps

CLAMP_MAX wins when CLAMP_MIN is set above it. A new block starts at 0 in
every voxel. The BANK looks the key up in bucket 0
and bucket 1 (hash0 and hash1 of the key), four ways each. With k the 36-bit
key padded with zeros to 40 bits and k' the key turned by 18 bits
({k[17:0], k[35:18]}), the buckets are:

::

   hash0 = k[4:0] ^ k[9:5] ^ k[14:10] ^ ... ^ k[39:35]          # eight 5-bit groups
   fold  = k'[3:0] ^ k'[7:4] ^ ... ^ k'[35:32]                  # nine 4-bit groups
   hash1 = hash0 ^ {fold, 1}

The low bit of the difference is always 1, so bucket 1 never equals
bucket 0. On a miss in both it allocates a block in the lowest free way of
bucket 0, or else of bucket 1. When all eight slots are valid and none holds
the key, the update is dropped and DROPS counts it. A dropped update has no
other effect. Revision 2 evicts one of the eight slots
instead (section Revision 2).

When the BANK's 64 blocks are all in use, an allocation evicts the tail of
the LRU list (reason 0). A block moves to the head when it is allocated and,
in the background, after its first update in each frame. Since these moves
lag the updates by a few cycles, the victim cannot be predicted exactly from
the ports, and a model checks the merged map rather than each victim.

Each BANK counts frames in a 9-bit number that starts at 0 after a clk reset
and advances when the BANK has taken a frame marker from every lane. The first
frame after a reset is therefore frame 1. The stamp of a block is the frame
number at its allocation, and it is set to the current frame after the block's
first update in each frame. That second write runs in the background after the
update, so the header of a victim that was updated in the current frame
carries either the current frame or the frame of its previous update (or of
its allocation). Every other header carries the frame of the block's last
update, or of its allocation if it has had none. Revision 2 removes the lag
(section Revision 2).

The age class of an entry is 0 when the block is allocated and is cleared to 0
by its first update in a frame. A first update after an advance always leaves
0. A sweep increments the class of every valid entry, saturating at 7. The
BANK counts the frame advances since its last sweep or clk reset, modulo 256,
and a ring reset does not clear the count. Let n be that count including the
advance at hand and A the value of AGE_FRAMES in the BANK's copy at that
advance. The advance sweeps when A > 0 and n >= A, and the count then
restarts from 0. The count runs on while A = 0, so a new value applies from
the next advance against the advances already counted. For example, with A =
10 from the reset the advances sweep at 10, and writing 3 after advance 15
makes advances 16, 19 and 22 sweep. Setting A to 0 stops the sweeps and
clears no class, so a class reached earlier stays until the entry's next
first update, its eviction or a clk reset. At an advance that sweeps, the
sweep runs before any idle eviction that has not yet started, so that
eviction's header shows the swept class.

With IDLE_FRAMES = N > 0, the tail of the LRU list is evicted (reason 1)
while (frame - stamp) mod 512 > N, unless it has been updated in the current
frame. The stamp has 9 bits, so a block left untouched for 512 frames or more
(possible while IDLE_FRAMES is 0) looks younger by a multiple of 512 frames
when idle eviction is turned on.

After the flush markers of every lane, a BANK evicts every resident block
(reason 2). The order of the flush packets is free.

Ordering rules
==============

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - One voxel, updates of one lane
     - Commit in lane order, also when their block is allocated or evicted
       between them or the BANK holds its pipeline. A resident block found
       in bucket 0 takes one a cycle. With CLAMP_MAX = 4, a hit and then a
       free sample of a block that is not resident leave 1, never 3.
   * - One voxel, updates of two lanes
     - Order is free. The result lies between the all-negative-first and
       all-positive-first orders, and equals the plain sum when no clamp is
       reached.
   * - An update against the eviction of its block
     - An update that found its entry before the victim's entry was
       invalidated is in the evicted packet. A later one allocates a new
       block starting at 0, so the key appears in two packets, the earlier
       eviction first. The host adds them voxel by voxel.
   * - A touch against idle eviction
     - A block updated in the current frame is not evicted as idle.
   * - Both buckets full
     - The update is dropped and DROPS counts it. In revision 2 one of the
       eight slots is evicted instead (section Revision 2).
   * - A flush during traffic
     - Every update of every point accepted before the flush request reaches
       RAY is in a packet that has left on blk\_ when STATUS reads 0x02
       again, and so is every block that was resident when the last flush
       marker reached its BANK. Points accepted before the ring_clk edge at which
       node 0 takes the FLUSH data byte are inside the flush. Points accepted more than 24
       clk cycles after that edge are outside it (at most 2 ring_clk cycles
       for the command to start and 6 clk cycles to cross and reach RAY), and
       those in between may fall either way. Updates of a later point may
       also be in flush packets, when their lane is ahead of another.
   * - Two FLUSH writes
     - A write while STATUS bit 0 reads 1 is ignored. A write after STATUS
       reads 0x02 starts a new flush, which completes without packets if
       nothing was allocated since.
   * - A ring write against the configuration in use
     - Each update uses one whole configuration copy of its BANK. An update
       added before the write's data byte passes the node uses the old value.
       One added more than 10 ring_clk cycles after it uses the new value
       (one transfer period of 9 cycles to capture it and less than one to
       cross). Those in between may use either. Two writes in separate
       packets may land in different copies, and each BANK switches at its
       own time. RAY loads a new STEP only in a cycle in which no point or
       marker is between the point buffer's read port and the lanes, so a
       STEP never changes under a point, and points that wait in the buffer
       take the STEP in use when they are read. A new STEP is in use once RAY
       has been idle in this sense for 75 clk cycles in a row, counted from
       10 ring_clk cycles after the data byte passes node 1 at the earliest.
       After a shorter idle interval either value can be in use, and in
       continuous traffic the old value stays. A ring
       reset alone brings back the default STEP in the same way
       (Grasse-VHM specification, section Configuration copy).
   * - A read of a 16-bit counter
     - The low-byte read captures the whole value, so low then high gives one
       consistent value even when the counter moves between them.
   * - A frame marker against updates of a lane that is ahead
     - A BANK advances only after the markers of every lane. Updates of a
       lane that is ahead are taken in the older frame and stamped with it.
   * - A clk reset during a flush
     - The flush is abandoned and the map is lost. A packet in progress on
       blk\_ is cut without tlast. STATUS bit 0 reads 0 from at most 20
       ring_clk cycles after rst_n falls.
   * - A FLUSH write that meets a clk reset
     - The command is dropped and no flush starts.
   * - A ring reset during a flush
     - The flush continues in the clk domain. STATUS bit 0 follows it again
       once the first shadow transfer after the reset has landed. A FLUSH
       write that passed node 0 in the last 2 ring_clk cycles before the
       reset reached the ring logic may or may not start a flush, and STATUS
       bit 0 then shows which.
   * - A ring reset during a packet
     - The packet is lost. Bytes that had left ring_out before the reset form
       a partial response, which the master discards. A write whose data byte
       had passed its node has taken effect (a configuration register is then
       reset again).

Resets at the ports
===================

=======================  ====================================================================
Port                     Around a reset
=======================  ====================================================================
pts_tready               Low from the clk reset until the configuration copy has landed.
blk_tvalid               Low during a clk reset. A packet in progress is cut.
ring_out_valid           Low during a ring reset. A packet that starts on ring_in in the
                         first 3 ring_clk cycles after ring_rst_n rises is cut. Its first
                         bytes are lost while the ring logic is in reset, the rest leave on
                         ring_out unchanged, and no register is read or written. One that
                         starts in cycles 4 to 8 may be cut, or passed unchanged by node 0
                         and handled by the other nodes. From the ninth cycle on packets
                         are handled. Cycle 1 begins at the first rising edge of ring_clk
                         after ring_rst_n rises.
ring_out_data            Until 16 ring_clk cycles after ring_rst_n rises, a read of a
                         clk-domain value may return 0. During a clk reset such a read
                         returns the last value before the reset, except STATUS (section
                         Top registers).
=======================  ====================================================================

The minimum lengths of the resets are given in Grasse-VHM specification,
section Minimum lengths.

Partition ports
===============

RAY and the BANK are hardened blocks. These are their ports, all on clk
unless noted, with the same scan, ring, clock and reset ports as the top
(scan_in and scan_out 4 bits wide). Every BANK input goes to a flop first and
every output of both comes from a flop. rst_n and ring_rst_n at a partition
are already synchronized to their clocks.

vhm_ray:

==============  ===  ======================  =================================================
Port            Dir  Width                   Function
==============  ===  ======================  =================================================
pts\_*           in   as at the top           points input, straight from the top's pins
pts_tready      out  1                       as at the top
flush_req       in   1                       one-cycle pulse, flush behind all accepted points
lane_valid      out  LANES                   lane L sends an update word
lane_bank       out  2 x LANES               bank of lane L at bits 2L+1:2L
lane_data       out  UPD_W x LANES           update word of lane L at bits 45L+44:45L
lane_credit     in   4 x LANES               one pulse per credit, lane L bank B at bit 4L+B
==============  ===  ======================  =================================================

vhm_bank:

==============  ===  =====  ======================================================
Port            Dir  Width  Function
==============  ===  =====  ======================================================
bank_id         in   2      strap, the BANK's number (its ring node is 2 + bank_id)
upd_valid       in   1      update word valid
upd_data        in   48     {lane[2:0], update word}
upd_credit      out  1      one pulse per input FIFO entry freed
evict_tdata     out  128    packet beat
evict_tlast     out  1      last beat of a packet
evict_tvalid    out  1      beat valid
evict_credit    in   1      one pulse per merge-buffer beat freed
flush_done      out  1      one-cycle pulse when the flush's last packet is sent
==============  ===  =====  ======================================================

The credit counts are 4 per lane and bank, 8 per BANK input and 5 per BANK
eviction stream, and the loops that size them are in Grasse-VHM
specification, section Crossbar and credit loops. A receiver returns its
initial credits as pulses once it has finished its start-up, and every sender
resets its count to 0.

Internal words
==============

Update word (UPD_W = 45 bits):

=======  ==========================================================
Bits     Content
=======  ==========================================================
44:43    kind: 0 update, 1 frame marker, 2 flush marker
42       sign: 1 hit, 0 free space
41:6     key, {bz, by, bx}
5:0      offset, {oz[1:0], oy[1:0], ox[1:0]}
=======  ==========================================================

Markers carry zero in the other fields. The crossbar prefixes the source lane
(3 bits) to form the 48-bit BANK input word.

Bucket entry (46 bits, way w in bucket macro w, word = bucket):

=======  =================
Bits     Content
=======  =================
35:0     key
41:36    pool index
42       valid
45:43    age class
=======  =================

In the pool, block b is in words 2b and 2b+1 of all four pool macros. Voxel index v
is in word 2b + v[5], macro v[4:3], byte v[2:0].

LRU entry (28 bits, word = pool block):

=======  =================
Bits     Content
=======  =================
5:0      prev
11:6     next
16:12    bucket
18:17    way
27:19    frame stamp
=======  =================

Revision 2
==========

Revision 2 is revision 1 with the two changes below, and both revisions ship.
Ports, word and packet formats, and the registers that this section does not
name behave as in revision 1. VERSION tells the two apart (0x41 and 0x42 with
four lanes).

Full probe window
-----------------

An update whose two buckets hold eight valid entries, none of them with its
key, evicts one of the eight and takes its slot. The victim is the slot with
the highest age class. Among slots of equal class, bucket 0 comes before
bucket 1, and a lower way before a higher one. For example, with classes 2, 5,
5 and 1 in ways 0 to 3 of bucket 0 and 5, 0, 3 and 5 in bucket 1, the victim
is way 1 of bucket 0. With AGE_FRAMES = 0 since the last clk reset every
class stays 0, so the victim is always way 0 of bucket 0. Classes raised
before AGE_FRAMES was set to 0 stay (section Map updates), and the general
rule then applies.

The choice uses the classes as the update read them. A first update of one
of the eight blocks that the BANK takes just before or just after the update
(at most three updates, named in Grasse-VHM specification, section Revision
with ECOs) can clear a class after it was read. That slot can then still be
chosen, and its header gives class 0. Which updates those are depends on the
crossbar's arbitration, which the ports do not show. A model therefore checks
the merged map, as in revision 1. It can check the victim itself where no
read can be stale, that is where every class of the eight slots is 0, or
where none of the eight blocks has an update that reaches the BANK close to
the one that fills the window.

The victim leaves as an ordinary packet with reason 0, and its header gives
its key and its class at eviction. Its block then holds the update's key, with
every voxel at 0 before the update that caused the eviction is applied. With
the reset configuration a hit leaves +6 in its voxel and 0 in the other 63.
The new block has class 0, carries the current frame as its stamp and counts
as updated in that frame, as after any allocation. RESIDENT does not change,
and no other block is evicted for it.

In revision 2 the stamp in every header is exact. It is the BANK's frame
number at the block's last update, or at its allocation for a block that has
had no update, for window, LRU, idle and flush victims alike. A victim updated
in the current frame therefore carries the current frame.

No update is dropped in revision 2. DROPS counts window evictions instead, one
for each, and EVICTIONS counts their packets like any other. A header does not
tell a window victim from an LRU victim. When no reset has intervened, no
point has been sent since and STATUS reads 0x02 after a flush, every update
of the kept points sent before the flush is in a packet.

Range limit
-----------

RAY drops every point whose squared range exceeds RANGE_MAX. With r2 as in
section RAY arithmetic (LSB 2^-12 voxel^2), one step of RANGE_MAX is 2^24 of
r2, or 4096 voxel^2:

::

   far     = (RANGE_MAX != 0) and ((r2 >> 24) > RANGE_MAX)
   emit(k) = (not far) and ((k == 0) or (16 * (k * STEP)^2 < r2))

A point is kept while r2 < (RANGE_MAX + 1) x 2^24, that is while it lies
closer than 64 x sqrt(RANGE_MAX + 1) voxels to its frame's origin. The limit
runs from 90.5 voxels at RANGE_MAX = 1 to 1024 voxels at 255. RANGE_MAX = 0,
the reset value, keeps every point, as revision 1 does.

For example, RANGE_MAX = 24 (0x18) puts the boundary at r2 = 25 x 2^24 =
419,430,400, which is 320 voxels:

===========  =========  ========  =======
r2           Relation   r2 >> 24  Point
===========  =========  ========  =======
419,430,399  one below  24        kept
419,430,400  boundary   25        dropped
419,430,401  one above  25        dropped
===========  =========  ========  =======

With the origin at (0, 0, 0), the point (320, 0, 0) voxels has d = (20480, 0,
0) and r2 = 419,430,400, so it is dropped. The point (319.984375, 0, 0), one
LSB closer, has r2 = 419,389,441 and is kept, and (320, 0, 0.015625) has r2 =
419,430,401 and is dropped.

A dropped point sends no update, not even its hit. It is counted in POINTS_IN
as before and in POINTS_DROPPED, and it keeps its place in its window, so the
other points keep their order (section Point order and markers). Origin
beats, frame markers and flush markers are not affected, and a frame whose
points are all dropped still sends its frame markers. When no clk reset has
intervened and RAY has finished every accepted point, POINTS_IN equals the
number of kept points plus POINTS_DROPPED modulo 2^16, and every kept point
has sent exactly one hit.

RANGE_MAX travels in the configuration copy that carries STEP, but RAY
takes it at frame boundaries, so every point of one frame is checked against
one value (section Ordering rules in revision 2). STEP keeps its own rule, so
a STEP and a RANGE_MAX written one after the other can take effect at
different points.

Ordering rules in revision 2
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A window victim's packet against the update that caused it
     - The packet holds every update that found the victim's entry before it
       was invalidated, and nothing of the update that caused the eviction,
       which goes to the new block. A later update of the victim's key
       allocates a new block, so that key appears in two packets, the window
       eviction first.
   * - A window eviction against the other packets of its BANK
     - A BANK sends its packets in the order in which their evictions start,
       because one sequencer and one eviction buffer serve them all. A window
       eviction starts before an idle or flush eviction that is due in the
       same cycle, and after one that has already started. Between BANKs the
       order is free.
   * - A window victim against a recent update
     - The choice uses the classes as the update read them. A slot whose class
       one of the updates just before or after it cleared can still be
       chosen, and its header then gives class 0 even when another slot had
       a higher class (section Full probe window).
   * - A second full window in the same two buckets
     - The second update chooses again. The block just allocated has class 0,
       so it is chosen only when every slot has class 0 and it comes first in
       the tie order.
   * - A full window at the start of a flush
     - No window eviction runs between the start of a flush and flush_done.
       An update that enters the BANK ahead of its last flush marker is
       applied before the flush reads any block, so a flush packet holds it,
       and one that enters after that marker is held and applied no earlier
       than flush_done (Grasse-VHM verification, section Proofs on the RTL).
       A flush therefore never carries an all-zero packet for a block
       allocated during it.
   * - A RANGE_MAX write against the points in flight
     - RAY loads RANGE_MAX as each frame's first item, its frame token,
       passes the range check, so all points of one frame use one value. A
       written value has landed in the clk domain 10 ring_clk cycles (80 clk
       cycles) after node 1 takes the write's data byte. Every frame whose
       origin beat is accepted on pts\_ after that uses the new value. An
       earlier frame uses the old or the new value, the same for all its
       points. After a clk reset every frame uses the ring's current value,
       because pts_tready stays low until a copy has landed.
   * - A ring reset against the points in flight
     - RANGE_MAX returns to 0 and the default lands in the clk domain at
       most 7 ring_clk cycles (56 clk cycles) after ring_rst_n rises. No
       point of a frame whose origin beat is accepted after that is dropped
       for its range. An earlier frame uses the old value or 0, the same for
       all its points. STEP returns to its default under its own rule
       (section Ordering rules).
