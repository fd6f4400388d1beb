=========================
Grasse-VHM specification
=========================

Grasse-VHM integrates depth points into a voxel map that is held as a hash of
4x4x4-voxel blocks. RAY turns every point into 16 voxel updates on four lanes.
A credited crossbar in the top level sends each update to one of four BANKs,
and each BANK keeps 64 resident blocks of 8-bit log-odds. A block leaves the
map when its BANK needs room (LRU order), when it has been idle for a set
number of frames, or on a flush. It then streams out on the blocks port as a
128-bit packet to the DMA. The process is ASAP7, and the design is signed off
at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers is given in Grasse-VHM interface.
Figures marked as estimates rest on the first plan and will be replaced by
measured ones after synthesis and placement.

Data flow
=========

::

   pts_ (64b) --> RAY --4 lanes--> crossbar queues --> BANK0..3 --> eviction merge --> blk_ (128b)
                  ^                 (4 per lane       (bucket,     (5 beats per bank,
                  |                  and bank)         pool, LRU)   round robin)
   ring_in --> node 0 (top) --> node 1 (RAY) --> nodes 2..5 (BANK0..3) --> ring_out

A frame is an origin beat (the sensor position) followed by its points. RAY
stores points in a 256x64 SRAM and reads them back in windows of up to 64
points, in bit-reversed order within a window. For each point it computes the
distance to the origin, a step vector of STEP/16 voxel pointing back at the
sensor, and how many samples stay on the sensor's side of the point. Sample 0
is the hit and samples 1 to 15 are free space. With four lanes, lane L emits
samples L, L+4, L+8 and L+12 of each point, so a point leaves in 4 cycles.

Each update carries a 36-bit block key, a 6-bit voxel offset and a sign. Two
bits of the key pick the BANK. The crossbar holds one 4-entry queue for every
lane and BANK, and a round-robin arbiter per BANK sends one update a cycle
while it holds a BANK credit.

A BANK looks the key up in two buckets of a 4-way hash table, allocates a
block on a miss and adds the hit or miss step to the voxel with saturation.
When the pool of 64 blocks is full, the least recently used block is copied
out and its slot reused. Every evicted block goes to the top's eviction merge,
which interleaves whole packets from the four BANKs onto blk\_.

Frame markers and the flush marker travel in band, behind the updates of
their lane, so a BANK never acts on a frame change or a flush before it has
every update that precedes it.

Levels and sizes
================

=====  ========  ======  ================  ===============================  ===========  ======
Level  Module    Copies  Own cells (est.)  Macros per copy                  Utilization  Layers
=====  ========  ======  ================  ===============================  ===========  ======
Top    vhm_top   1       10,000            none                             (blocks)     M1-M7
RAY    vhm_ray   1       22,000            1 fakeram_256x64 (point buffer)  54%          M1-M5
BANK   vhm_bank  4       20,000            4 fakeregfile_32x46 (buckets),   46%          M1-M6
                                           4 fakeregfile_128x64 (pool),
                                           1 fakeram7_64x28 (LRU)
=====  ========  ======  ================  ===============================  ===========  ======

This adds up to 37 SRAMs and about 112,000 placed cells, of which 52,000 are
unique. RAY and the BANK are hardened blocks with their own sign-off, and the
top instantiates them without parameter overrides. LANES is a package
constant (planned 4, 3 to 5 allowed). It is chosen among the values that reach
0.6 updates per cycle per lane in the bank-load model, nearest the planned
cell count.

The first synthesis at LANES = 4 (runs bank_place, vhm_ray_place and
vhm_top_place) replaces the estimates:

=====  ====================  =================  ======  =================================
Level  Cells at synthesis    Flops              Copies  Placed outline
=====  ====================  =================  ======  =================================
Top    14,134                6,560              1       die 190.1 x 402.8 um
RAY    45,501                5,164              1       core 70.2 x 196.6 um, 50.4%
BANK   10,495                2,212              4       core 85.3 x 85.3 um, 44.7%
=====  ====================  =================  ======  =================================

That is about 101,600 cells in all, of which 70,100 are unique. RAY is about
twice the estimate, because its reciprocal square root, step multipliers and
four lanes of 30-bit position adders are all pipelined for 1.25 ns, and the
BANK about half, because its tables sit in the SRAMs and its pipeline is
narrow. LANES stays at 4. Five lanes miss the throughput in the bank-load
model, and three lanes would shrink RAY and the crossbar and move the total
further from the planned 112,000.

The outlines are fixed from the first full pass. Each block's die is the one
that its utilization gives with that pass's cell area (cells, taps and
macros over the core), within one point, and the top is four BANKs in a
column with channels of at most 12 um and RAY west of them:

=====  ==================  ========================  ==========================
Level  Die at most (um2)   Basis                     Routed die (um2)
=====  ==================  ========================  ==========================
Top    80,000              about 200 x 400 um        76,572 (190.1 x 402.8 um)
RAY    14,480              54%, 7,368 um2 of cells   14,379
BANK   8,130               46%, 3,487 um2 of cells   7,653
=====  ==================  ========================  ==========================

The routed figures are sign-off's die_area_um2 of the recorded runs.

Clocks and modes
================

========  ========  ==============  ===========  ==========================
Clock     Port      func            shift        Relation
========  ========  ==============  ===========  ==========================
clk       clk       1.25 ns         10 ns        asynchronous to ring_clk
ring_clk  ring_clk  10 ns           10 ns        asynchronous to clk
========  ========  ==============  ===========  ==========================

Uncertainty is 40 ps for setup and 8 ps for hold on both clocks, with 5% OCV.
The modes are func and shift (scan_en = 1). Every flop is on a scan chain, and
a chain stays in one clock domain. RAY, each BANK and the top's own logic
have four chains each (0 to 2 on clk, 3 on ring_clk), 24 in all. Wide register banks loaded under an
enable (eviction buffer, merge buffers, queue entries, skid buffers,
configuration copies) are clocked through the kit's ICG behind a wrapper, with
its test enable on scan_en.

Two kinds of crossing are used between the clocks, both built on a 2-flop
synchronizer per level signal.

* A bundle transfer moves a whole word continuously with a four-phase
  request and acknowledge. The source captures the word and raises req. The
  destination loads it when it sees req high with its own ack low, and raises
  ack. The source drops req on seeing ack, the destination drops ack on seeing
  req low, and the source starts the next transfer at once.
* A command transfer moves a one-cycle pulse with a request and acknowledge.
  The destination fires once on a rising synchronized request only. Its edge
  detector resets to "seen high", so a request already high when the
  destination leaves reset does not fire.

A level change is seen by the other domain's logic within 3 of that domain's
cycles, or 4 when the first flop goes metastable. A bundle transfer therefore
repeats within 4 + 4 cycles of each clock, that is 8 x 10 ns + 8 x
1.25 ns = 90 ns, or 9 ring_clk cycles (72 clk cycles). The typical period is 6
+ 6 cycles, about 68 ns.

The crossings are:

=========================  ==========  =============  ====================================
Transfer                   Kind        Direction      Content
=========================  ==========  =============  ====================================
configuration (RAY)        bundle      ring to clk    STEP
configuration (each BANK)  bundle      ring to clk    deltas, clamps, IDLE_FRAMES, AGE_FRAMES
shadow (top)               bundle      clk to ring    flush busy, clk ready, BLOCKS_OUT
shadow (RAY)               bundle      clk to ring    POINTS_IN, POINTS_DISCARDED
shadow (each BANK)         bundle      clk to ring    DROPS, EVICTIONS, RESIDENT, FRAME
flush                      command     ring to clk    FLUSH write
=========================  ==========  =============  ====================================

Resets
======

rst_n resets the clk domain and ring_rst_n the ring_clk domain. Both are
asynchronous active-low pins. The top passes each through a 2-flop
synchronizer and one register, and every partition registers it once more at
its input, so all partitions and the top's own logic leave reset in the same
cycle. All other flops use synchronous reset, because no ASAP7 scan flop has
an asynchronous one. Every control flop is reset. SRAM contents and pipeline
payload are not, and are never used without a valid bit that is.

Both clocks must run during either reset.

What each reset does
--------------------

==================  ==========================================================
Reset               Effect
==================  ==========================================================
rst_n alone         The map, every queue and buffer, the counters, the frame
                    number and any flush in progress are lost. A packet in
                    progress on blk\_ is cut without tlast. The ring registers
                    keep their values, and the clk domain receives a fresh
                    configuration copy before it accepts anything. RAY then
                    discards points until the first origin beat.
ring_rst_n alone    Every ring register returns to its reset value. Each BANK
                    takes those defaults from the first transfer after the
                    ring domain leaves reset, and updates in flight use the
                    old configuration until then. RAY takes the default STEP
                    only as it takes any new STEP, at a landing while its
                    datapath is idle (section Configuration copy), so in
                    continuous traffic it keeps the old STEP. A ring packet
                    cut by the reset is lost, and the SoC's ring master times
                    out. A flush already passed to the clk domain continues.
                    The map and the counters, which live in the clk domain,
                    are kept.
both                Power-on state. The clk domain waits for the configuration
                    copy, which the ring domain sends when it leaves reset, so
                    the order in which the two are released is free.
==================  ==========================================================

Minimum lengths
---------------

A reset reaches a partition's logic 4 cycles after the pin (two synchronizer
flops, the top's register, the partition's input register), plus at most one
cycle for the asynchronous edge. Every pipeline stage then clears in its first
cycle of reset, since every valid bit is reset.

A reset of one domain alone must also return the crossings on its side to
idle. Its reset levels of req and ack must have crossed to the other domain,
which reacts within 4 of its cycles, and that reaction must have come back
through this domain's synchronizers, within 4 of its own cycles.

In cycles of the reset's own clock:

==========  =====  =========  =================  ==============  ===  ==========================
Reset       Depth  Pipelines  Other side reacts  Back to itself  Sum  Minimum
==========  =====  =========  =================  ==============  ===  ==========================
rst_n       5      1          32 (4 ring_clk)    4               42   64 clk cycles (80 ns)
ring_rst_n  5      1          1 (4 clk)          4               11   16 ring_clk cycles (160 ns)
==========  =====  =========  =================  ==============  ===  ==========================

Both minimums round up the sum by about half, to cover the synchronizer spread
and a slow reaction. The testbench tests each reset at exactly these
lengths.

Both resets together behave as power-on only if they overlap for long enough.
ring_rst_n takes 4 ring_clk cycles to reach the ring logic, and until then the
ring side can still send a configuration copy with the old values. rst_n must
therefore stay low for at least 5 ring_clk cycles (50 ns) after ring_rst_n
falls. If it rises earlier, the clk side can load the old configuration. Each
BANK then replaces it with the defaults at the first transfer after the ring
reset, and RAY at its first landing while idle.

Start-up after a clk reset
--------------------------

The clk side of each configuration transfer keeps a "configuration landed"
flag, cleared by reset and set by the first load. RAY holds pts_tready low and
each BANK grants no credits until its flag is set. At most one transfer
period is needed, so the copy lands within 72 clk cycles of the partitions
leaving reset, provided the ring domain is running. While the ring domain is
itself in reset the clk side waits.

Each BANK clears the valid bit of all 32 words of its four bucket macros (32
cycles, masked writes) and resets its free list (all 64 blocks free), LRU head
and tail, touched vector and counters. It then returns its 8 input credits as
pulses, one a cycle. The top's crossbar queues return their 4 lane credits per
lane and bank right after reset, and the top returns its 5 eviction credits
per BANK likewise. Every sender resets its credit count to 0, so no port
accepts a transfer while the logic behind it is in reset.

=======================================  ====================================
Event                                    Latest, clk cycles after rst_n rises
=======================================  ====================================
partitions out of reset                  5
bucket clear done                        5 + 32 = 37
configuration landed                     5 + 72 = 77
pts_tready may rise                      78
BANK credits all granted                 77 + 8 = 85
STATUS clk ready set in the clk domain   85 + 3 = 88
=======================================  ====================================

The testbench can rely on pts_tready rising within 80 clk cycles and on the
clk domain being ready within 96, with the ring domain running and blk\_ free.

RAY discards point beats, counting them in POINTS_DISCARDED, until the first
origin beat after a clk reset. The points of a frame cut by the reset would
otherwise be traced from an origin that was lost.

Age of values read over the ring
--------------------------------

A readable clk-domain value is captured when a shadow transfer starts and
lands in the ring domain at most 4 ring_clk cycles later. It is replaced by
the next landing at most one period (9 ring_clk cycles) after that. A read
therefore returns a value that the clk domain held at most 4 + 9 = 13
ring_clk cycles (130 ns, 104 clk cycles) before the data byte passes the
node. A 16-bit value is captured whole when its low byte is read.

During a clk reset the shadows are not refreshed, and a read returns the
last value before the reset, except STATUS bits 0 and 1 (Grasse-VHM
interface, section Top registers).

After a ring reset, a read of a clk-domain value returns 0 until the first
shadow transfer has landed, which takes at most 5 ring_clk cycles after the
partitions leave reset.

RAY
===

Point buffer and windows
------------------------

Point beats enter through a skid buffer into the 256x64 point buffer, which
is a FIFO. RAY takes the points of one frame in windows of up to 64 points.
A window closes when it holds 64 points, on an origin beat, on tlast, on a
flush request, or when no point has been accepted for 64 cycles and none
waits in the skid buffer. The points of a closed window are processed in
bit-reversed order of their position in the window. Neighbouring pixels
cross the same blocks, and in raster order they would load one BANK for tens
of points in a row.

Geometry
--------

For each point RAY computes d = p - o, the squared range r2, a reciprocal
square root from a 48-entry seed table and one Newton step, and the step
vector ``S = -d * STEP / |d|`` in units of 2^-16 voxel. Free samples stop at the
sensor, so sample k is emitted only while (k x STEP / 16)^2 < r2, in voxels. The
bit-exact rules are in Grasse-VHM interface, section RAY arithmetic. The
multipliers are pipelined so that no stage holds more than one partial-product
tree. r2 stays available to the range check of revision 2 (section
Revision with ECOs).

Configuration copy
------------------

RAY works with its own STEP register, loaded from the landed copy. It loads
on the first landing after a clk reset, and later only on a landing in a
cycle in which its datapath is idle, that is with no point buffer read
pending, the buffer's output register empty, all 16 geometry stages empty
and every lane free. The range stage recomputes its 15 truncation thresholds
in the two cycles after STEP changes, so STEP must never change under a
point. Points that wait in the buffer do not count, and they take the STEP
in use when they are read.

A landing comes at most 72 clk cycles after the previous one (section Clocks
and modes), and every landing that ends more than 10 ring_clk cycles after a
write carries the written value. A STEP written during traffic is therefore
in use once the datapath has been idle for 75 clk cycles in a row (one
transfer period and the registered load), counted from 10 ring_clk cycles
after the write at the earliest. After a shorter idle interval
either value can be in use, and with no idle interval at all the old STEP
stays. The same holds for the default STEP after a ring reset alone.

Lanes
-----

Lane L keeps the position of its current sample, floors it to a voxel, forms
the update (key = voxel >> 2 and offset = voxel & 3 on each axis), computes
the bank from the key and sends the update when it holds a credit for that
bank. A lane finishes a point before it starts the next. An origin beat
opens a window marked as a frame start, and when that window reaches the
lanes every lane sends one frame marker to each BANK before its first update
of the frame. A flush request sits behind
every accepted point, and when it is reached every lane sends one flush
marker to each BANK after its last update.

Top
===

Crossbar and credit loops
-------------------------

The crossbar has one 4-entry queue per lane and bank. Each bank has a
round-robin arbiter that sends one entry a cycle through one spine register to
the BANK's port register while it holds a BANK credit. Markers take a queue
slot and a credit like updates, so they never overtake an update of their
lane.

The lane loop, counted in clk edges for one lane and one bank:

=====  ==============================================
Edge   Event
=====  ==============================================
0      update in the lane's output register (credit spent)
1      written into the queue
2      earliest pop, into the arbiter's output register
3      spine register
4      BANK port register, and the credit is back at the lane
=====  ==============================================

The lane to BANK path is 4 cycles, within the specification's limit of 4. A
credit returns 2 cycles after the pop and can be spent again at edge 4, so
the round trip is 4 cycles and 4 credits carry one update a cycle from one
lane to one bank. A lane sends at most one update a cycle, so this is the
most that any pair can need.

The BANK loop starts when the arbiter spends a credit (edge 0). The update
reaches the port register at edge 2, the earliest pop from the input FIFO is
at edge 3, the BANK's credit flop pulses at edge 4, and the arbiter counts the
credit at edge 6 at the latest. The round trip is 6 cycles, so 8 credits carry
one update a cycle with 2 entries to spare. The FIFO also absorbs the arrivals
of a short allocation hold.

Eviction merge
--------------

Each BANK streams its packets to the merge over credits. The merge holds a
5-beat buffer per BANK (one whole packet), picks round robin among the BANKs
with a whole packet buffered, and drives blk\_ through a register slice.
Packets never interleave on blk\_. A credit returns to the BANK as each beat
leaves the merge buffer. The loop (beat sent at edge 0, buffered at edge 1,
earliest departure at edge 2, credit back at the BANK at edge 5) is 5 cycles,
so 5 credits let one BANK alone keep blk\_ busy.

blk\_ carries at most one packet every 5 cycles, so the four BANKs together can
evict at most 0.2 blocks a cycle. The BANK's eviction buffer and its merge
buffer hold two packets per BANK (Grasse-VHM design review, DR-11). A BANK whose last packet waits for blk\_ can
therefore still copy out its next victim, and only a third eviction in a row
waits for blk\_.

The top's ring node holds ID, VERSION, STATUS, FLUSH and BLOCKS_OUT. A FLUSH
write crosses to clk as a command and reaches RAY as flush_req. STATUS flush
busy is set by the write and cleared when every BANK has pulsed flush_done
(held per BANK) and the merge and register slice are empty.

BANK
====

Storage
-------

The bank of a key is the low two bits of bx + by + bz, so face-adjacent
blocks, which a ray crosses one after another, go to different BANKs. Two
hash functions that fold all 36 key bits give buckets 0 and 1, and bucket 1
never equals bucket 0. Way w of every bucket is in bucket macro w (key 36,
pool index 6, valid 1, age class 3). Pool block b occupies words 2b and 2b+1
of all four pool macros, 8 voxels a word, so a block reads out in two cycles.
LRU entry b holds prev 6, next 6, bucket 5, way 2 and a 9-bit frame stamp. The
bit layouts are in Grasse-VHM interface, section Internal words.

The free list, the LRU head and tail pointers, the tail's LRU word without its
next field (prev, bucket, way and stamp, so the victim's entry is at hand), the
list length, the touched vector (64 bits, blocks touched this frame) and the
pending-move vector are flops. An LRU word is written whole when its block is linked, so a
stale macro word is never read.

Pipeline
--------

=====  ===============================================================
Cycle  Stage
=====  ===============================================================
0      input register (port), FIFO
1      hash, bucket-0 read address to the four bucket macros
2      four ways out, four 36-bit compares
3      hit select, pool read address, or re-probe
4      pool word out, byte select, forward select, saturating add, clamp
5      pool write (byte mask)
=====  ===============================================================

A first-bucket hit commits one update a cycle. Its voxel is written 5 cycles
after the port register, within the specification's limit of 7. The forward
select covers every older update to the same voxel whose write has not landed
when the read is issued (stages 4 and 5), so back-to-back updates of one
voxel commit one a cycle. If all eight slots of the two buckets are valid and
none matches, the update is dropped and DROPS counts it.

A first-bucket miss re-probes with bucket 1 (one bubble). The entry goes from
stage 3 back to stage 2 and takes the stage-1 read slot, so the entry that
was in stage 2 moves ahead of it. If that entry is younger and is a marker or
an update of the same key, it re-probes behind the older one, so it cannot
commit first. One flop records which of the two entries is older, and a
same-key match of the two is registered as they enter. An older entry moves
ahead without a re-probe, because if both re-probed, two updates of one key
could swap places forever. Updates of different keys may pass each other.

For example, a lane sends a hit A and then a free sample B of one voxel
whose block is not resident. A misses bucket 0 and rotates, so B is in stage
3 and A in stage 2. If an idle eviction holds the pipeline in that cycle,
both re-probe after the release, B first. Without the rule, B would pass A
again at A's next rotation, reach its bucket-1 miss first, allocate and
commit before A.

No pool index is compared with allocations and evictions in flight. The
tables change only while the pipeline is held, and every entry held in stage
2 or 3 reads its bucket 0 again after the release. An update of a block that
was evicted meanwhile therefore misses and allocates a new block.

Allocation
----------

A miss in both buckets allocates. The stages behind the update hold, the
stages ahead drain, the lowest free way is taken (bucket 0 first) and a pool
block is taken from the free list, or from the LRU tail when the pool is
full. The victim's entry is invalidated through the tail's bucket and way,
held in flops. Its 512 bits are copied to the eviction buffer while the block is
zeroed, because a read and a write of one word on the same edge return the
old word. The new entry is written and the held updates re-probe.

The LRU macro is single-port without a write mask, so every link change is a
read of the whole word and a write of the whole word. The schedule below
counts from the double miss found at stage 3 (cycle 0), with a full pool and a
free eviction buffer. b is the victim block (the tail), P its predecessor, H
the head and X the new block's LRU word (b is reused, so X is word b). The
tail's word is kept in flops, so the victim is known without a port cycle.

=====  ===============================================  ============================
Cycle  Pipeline and macros                              LRU port
=====  ===============================================  ============================
0      double miss found, stages behind hold, stages
       ahead drain
1      way and block chosen, victim entry read (key     read P (address from the
       and age class) and invalidated                   tail word in flops)
2      new entry written, pool word 2b copied and       write X (head, stamp =
       zeroed                                           frame), tail word from P
3      pool word 2b+1 copied and zeroed                 read H
4      pipeline released, the held update re-reads      write H (prev = X)
       its bucket
6      the allocating update hits (8 if its new entry
       is in bucket 1)
=====  ===============================================  ============================

An allocation holds the pipeline for 4 cycles, and the allocating update hits
6 cycles after its miss (8 if its new entry is in bucket 1). The engine is
free again at cycle 5, before the re-issued updates can find the next double
miss, so the next allocation never meets an unfinished relink.

A move to the head takes 8 port cycles (below). Allocation has priority over
moves. A move that has not yet written stops, keeps its pending bit and
restarts later. A move that has made its first write finishes before any
other list change, which takes at most 3 more port cycles, so the worst
allocation hits after 9 cycles (11 in bucket 1). The budget is 12 cycles while
blk\_ is free. With a free block from the free list there is nothing to copy or
unlink, and the allocation is shorter.

If the eviction buffer still holds the previous packet, the copy at cycle 2
waits for it. Four BANKs share blk\_, which carries one packet every 5 cycles,
so while all of them evict the wait reaches 11 cycles. On the sparse scan of
the testbench (one allocation per 12.7 updates) the BANKs waited 20,392
cycles in all over 21,632 allocations, and only 7 allocations waited for the
LRU port (at most 3 cycles each).

LRU engine
----------

The engine owns the LRU macro. A first touch in a frame sets the block's
touched and pending bits and clears the entry's age class. The engine moves
pending blocks to the head in the background and writes the current frame
into their stamp:

==========  =============================================================
Port cycle  Operation
==========  =============================================================
1           read B (the block to move)
2           read P = B.prev
3           read N = B.next
4           read H
5           write P.next = N (first write)
6           write N.prev = P, or load the tail word from P if B was the tail
7           write H.prev = B
8           write B (prev none, next H, bucket, way, stamp)
==========  =============================================================

A block already at the head only has its own word read and rewritten with
the new stamp (2 port cycles). The engine also links new blocks
at the head, unlinks victims, and when idle reads the tail's word for the
idle check.

The engine keeps the four words it reads in registers and builds every write
from them, so two neighbours that are the same word need care. When P is the
head (B is second in the list), the write of H at cycle 7 takes its next field
from the cycle 5 write (N) rather than from the word read at cycle 4, so the
forward links stay H, N. The tail's word in flops follows every write to the
tail's block, so when N is the tail its new prev reaches the flops at cycle 6,
and when B is the tail, P becomes the tail with P's word at cycle 6. With two
blocks in the list and B the tail, both apply. For example, the list A, B, C
with B moved gives B, A, C, and C's prev in flops is A.

Age class
---------

Each bucket entry holds a 3-bit age class. It is 0 when the block is
allocated and is cleared again by the first touch in a frame. A sweep reads
the 32 bucket words and increments the class of every valid entry, saturating
at 7. The sweep belongs to the frame advance, and the BANK takes nothing from
its FIFO until it is done (about 34 cycles), so a touch after the advance
always leaves 0. The class at eviction is given in the packet header.

An 8-bit counter holds the frame advances since the last sweep. It is reset
to 0 by rst_n and kept through a ring reset. At each advance the BANK takes
AGE_FRAMES from its configuration copy. The advance sweeps when AGE_FRAMES is
not 0 and the count plus one, modulo 256, is at least AGE_FRAMES, and the
count then restarts from 0. Otherwise the count goes up by one, modulo 256,
also while AGE_FRAMES is 0. A new AGE_FRAMES therefore applies from the next
advance, against the advances already counted. For example, with AGE_FRAMES
= 10 the advances sweep at 10, and after advance 15 the count is 5. Writing
3 then makes advances 16, 19 and 22 sweep. A ring reset alone returns the copy
to 4 and leaves the count alone. AGE_FRAMES = 0 stops the sweeps but clears
no class, so a class reached earlier stays until the entry's next first touch
or the next clk reset.

The class serves the victim choice of revision 2. On a full probe window that
change evicts the oldest of the eight probed slots, and it can only read what
the probe already has, the bucket words. A frame number stored on touch would
wrap, and a class written only on touch cannot tell a block untouched for one
sweep from one untouched for seven. Counting sweeps with saturation gives an
order that the eight slots can be compared by directly.

Frames and idle eviction
------------------------

Each BANK counts frames in a 9-bit stamp that starts at 0 after a clk reset
and advances when the BANK has taken a frame marker from every lane. Per-lane
marker counters let a lane run ahead. On each advance the touched vector
clears. Since the markers come before the first update of a frame, the first
frame after reset is frame 1.

The last frame marker of a frame waits in stage 3 while any move is pending,
and holds stages 1 to 3 and the FIFO behind it meanwhile. Stages 4 and 5
drain. The frame therefore advances only after every block first touched in
it has had its stamp written, and a move never writes the next frame's
number into a block updated in this one.

A block's stamp is written when it is linked at allocation and by its move to
the head. A victim that was updated in the current frame and whose move has
not yet run (a claim drops a move that has not written) still holds the stamp
of its previous move, and its header carries that older frame.

With IDLE_FRAMES = N > 0, the tail is evicted (reason 1) while (frame - tail
stamp) mod 512 > N and the tail has not been touched in the current frame. Every eviction, whether an
allocation victim, an idle block or a flushed block, runs through the
allocation sequencer with the same hold and drain, so an update in the
pipeline is never lost from a packet.

Flush
-----

After it has taken a flush marker from every lane, the BANK evicts every
resident block (reason 2), touched or not, and pulses flush_done when the last
packet has left its eviction buffer. From the last marker until flush_done the
sequencer holds stages 1 to 3 and the BANK takes nothing from its FIFO, while
stages 4 and 5 drain. Before the last marker it keeps taking entries, so a
lane that is ahead cannot block the lanes behind it. The last marker never
leaves stage 3 ahead of an older update, and no update behind it asks for an
allocation until flush_done, so a flush never meets an allocation (Grasse-VHM
verification, section Proofs on the RTL). Since the
flush travels in band behind all accepted points, every update of a point
accepted before the flush request is in a packet when the flush completes.

Throughput
==========

The target is 0.6 committed updates per cycle per lane, 2.4 at four lanes or
0.15 points a cycle. RAY's peak is 16 samples every ceil(16 / LANES) cycles,
and each BANK's peak is one update a cycle. The mean BANK load at four lanes
is 60%, but the budget is set by the busiest BANK over a few points, which
the bank hash and the bit-reversed windows keep low. A cycle-level bank-load
model of the workload below runs before the BANK RTL is fixed, and gives the
busiest-BANK share, the allocation rate and the queue depths that the credit
counts and the allocation budget must meet. Five lanes need 3.0 updates a
cycle from four BANKs and RAY peaks at 4 samples a cycle there, so five lanes
are not expected to pass.

The bench prints FIGURE lane_updates_per_kcycle (committed updates per 1000
cycles per lane over the steady window) and FIGURE lanes.

Workload
========

The workload is a handheld scan of a furnished room, with values typical of a
time-of-flight camera on a handheld scanner.

==========================  ==========================================================
Parameter                   Value
==========================  ==========================================================
camera                      time of flight, 224 x 172 pixels, 30 frames/s
field of view               60 degrees horizontal, about 47 degrees vertical
voxel                       2 cm (a block is 8 cm on a side)
room                        5 x 4 x 2.6 m, from (0, 0, 0) to (5.0, 4.0, 2.6) m,
                            with x east, y north and z up
table                       box from (0.6, 0.4, 0.0) to (1.8, 1.2, 0.75) m
shelf                       box from (0.0, 2.9, 0.0) to (0.5, 3.9, 1.9) m
bed                         box from (3.6, 0.0, 0.0) to (5.0, 0.9, 0.45) m
cabinet                     box from (4.4, 3.2, 0.0) to (5.0, 4.0, 1.0) m
path centre                 (2.5, 2.0) m, circled anticlockwise from its east side
path height                 1.40 m
path radius                 0.40 m
path speed                  0.50 m/s
pan rate                    45 degrees/s, anticlockwise from facing east
sway                        +/- 15 degrees on the pan, sine of period 2.0 s
pitch                       -12 +/- 6 degrees, sine of period 3.1 s
roll                        +/- 3 degrees, sine of period 2.3 s
tremor                      0.005 m on x, y and z, sines of 3.7, 4.3 and 5.1 Hz
STEP                        8 (samples 1 cm apart, free space 15 cm deep)
==========================  ==========================================================

A pixel subtends 60 / 224 = 0.27 degree, so its footprint is 4.7 mm at 1 m
and 19 mm at 4 m, below one voxel everywhere. A frame has 38,528 points and
616,448 updates. At 2 m the view covers about 2.3 m x 1.7 m, or 29 x 22 blocks
of surface, and with the 15 cm free-space band about 1,300 to 1,900 blocks per
frame. The 256 resident blocks hold the few pixel rows that share a row of
blocks (a block row spans about 9 pixel rows at 2 m), so each block is
allocated about once per frame, roughly once per 400 updates. Between frames
the camera moves 1.7 cm and turns up to 5 degrees, which shifts the view by
up to 17 cm at 2 m.

One camera at full rate gives 1.16 million points a second, about 1% of the
design's 120 million. The throughput target is a cycle budget, and the
workload sets the access pattern, not the rate. The bench's workload run
traces two frames of the full image (77,056 points, about 1.2 million
updates), which is enough for every pool to fill and evict, and measures the
rate from the first eviction in every BANK to the last point. A second run
takes one pixel in four along each row and each column over eight frames.
Its blocks are reused far less, about one allocation in 13 updates instead
of one in 130, so it loads the allocation path much harder. It prints its
rate as sparse_lane_updates_per_kcycle. The run records give the exact
figures. Both runs draw a scene of their own, a 4 x 5 x 2.6 m room with four
other boxes and a camera that walks 0.3 m/s along y while it sways and pans
by up to 35 degrees, so their rates are those of that scene. The table above
is the scene of the reference model's workload generator.

Floorplan
=========

All sizes here are estimates until synthesis.

BANK outline
------------

===================  ===============  =========  ==========
Macro                Size (um)        Count      Area (um2)
===================  ===============  =========  ==========
fakeregfile_32x46    6.08 x 16.8      4          4 x 102
fakeregfile_128x64   8.36 x 33.6      4          4 x 281
fakeram7_64x28       14.63 x 6.0      1          88
total                                            1,620
===================  ===============  =========  ==========

With about 0.1 um2 a cell, 20,000 cells take 2,000 um2. (1,620 + 2,000) /
0.46 = 7,870 um2, so the BANK is about 90 um square. From west to east it
holds the input pins and FIFO, the four bucket macros stacked at the west
edge (67 um of height) with pins facing east, the probe and allocate logic
with the LRU macro at the north edge beside it, and then the pool as two
stacked pairs facing a shared channel. The west pair is mirrored and the east
pair in R0. The channel holds the byte select, forwarding, read-modify-write
and eviction buffer, and the output pins are on the east edge. This keeps the
184-bit compare away from the pool, the LRU macro and the forwarding muxes.
Pool read data never crosses a macro, and only the 128-bit output crosses the
east pool pair, on M6.

The update interface (upd_valid, upd_data, upd_credit), clocks, resets,
ring_in and scan_in are on the west edge. The eviction interface (evict\_*,
evict_credit), flush_done, ring_out and scan_out are on the east edge. That
is 70 pins west and 145 east.

RAY outline
-----------

RAY is mostly arithmetic, and a full adder is about three NAND2 gates, so we
allow about 0.13 um2 a cell. 22,000 x 0.13 = 2,860 um2 of cells and the 702
um2 point buffer (16.72 x 42.0 um) give 3,560 um2, which at 54% is 6,600 um2.
With the buffer's halo this is about 50 x 140 um, and 50 um is the width that
the top's west column allows. The point buffer sits in the south-west corner
with pins facing east. RAY routes only to M5, which is vertical, so no
horizontal net has to cross the macro. Ingress logic sits beside the points
pins, the geometry in the middle and the lanes along the east edge next to
the spine. The points, clocks, resets, ring_in and scan_in are on the west
edge (86 pins), and the lanes, credits, flush_req, ring_out and scan_out on
the east edge (222 pins).

Top outline
-----------

The top's height is four BANKs, three channels of at most 12 um and two
margins. 4 x 90 + 3 x 12 = 396 um, and about 27 um at north and south for the
power ring and the routing around the column, about 450 um in all. Its width
is RAY's column (50 um), the spine channel (12 um), the BANK (90 um), the east
channel (12 um) and two margins of about 18 um, about 200 um. The top is thus
about 2.25 times as tall as it is wide.

RAY sits in the west column at mid-height, next to the points pins on the
west edge. The spine channel runs north-south between the west column and the
bank column, with the crossbar queues and arbiters beside RAY and in the
spine. The bank column holds BANK0 to BANK3 from north to south, each in R0 or
MX so that its inputs stay on the west. The eviction merge sits in the east
channel at mid-height beside the blk\_ pins. M7 is vertical, so no top-level
net crosses a BANK from west to east, and such nets use the channels between
BANKs. Over RAY the top also has M6.

The top has 106 signal pins on the west edge and 164 on the east edge, well
below what a 450 um edge carries.

Macro pins are on the west edge of each macro, on M4, so macros are placed in
R0, MX, MY or R180 with pins facing the logic that uses them and a halo for
pin access. Each fakeram input needs about 50 ps of hold, so room is left near
the pins for delay cells.

Power and clock plan
====================

=====  ======  ===========================================  ===========
Level  Rails   Straps                                       Supply pins
=====  ======  ===========================================  ===========
BANK   M1, M2  M5, M6                                       M6
RAY    M1, M2  M5, with an M4 ring on the north and south   M5
Top    M1, M2  M5, M6, M7 outside the blocks, M7 over       M7
               the BANKs, M6 and M7 over RAY
=====  ======  ===========================================  ===========

RAY has no M4 straps. At RAY's rail pitch, M4 straps blocked the via stacks
from the rails to M5 beside them (PDN-0179), so RAY's M5 straps connect down
to the rails directly, and M4 carries only the north and south sides of its
core ring.

The static IR limit of 3% per rail is split into 1.5% at each block and 1.5%
at the top (9.5 mV each at 0.63 V), since their drops add. IR analysis uses
1.6 mW per 128x64, 1.2 mW per 256x64 and 0.4 mW per other macro, which is 8.4
mW of macros in each BANK and 1.2 mW in RAY.

clk enters at mid-west. Each partition hangs its SRAM clock pins on its
register tree. SLVT is held to 25% of the cells, and LVT is the base flavour.

Top clock tree
--------------

The top's own registers, about 6,400 on clk and 76 on ring_clk, are almost
all in the crossbar queues beside RAY and in the spine, and in the merge in
the east channel. Nine in ten of the clk registers sit behind the queues' and
merge buffers' 86 clock gates. The tree builder balances these registers and
gates on their own, from a root buffer at the clock port. The blocks' clock
pins are kept off that tree and are hung on it afterwards.

A block's registers see the clock at its pin's arrival plus the block's own
insertion delay, which its timing view gives as the middle of its
min_clock_tree_path and max_clock_tree_path arcs. RAY's is the deepest
(about 260 ps at SS), the BANK's about 210 ps and the top's own tree about
400 ps. So each block pin should see the top's mean less its own insertion:
RAY's about 140 ps after the edge and each BANK's about 190 ps. Each pin gets
a buffer of its own beside it, fed from the tree net whose arrival gives that
figure, with repeaters on a branch longer than 60 um. RAY's branch leaves
near the root and the BANKs' leave the spine, so that the paths from RAY to
the queues and from the queues to each BANK share the upper tree. Each
branch is timed once built and built again from another net if it misses by
more than one delay buffer.

The free registers have a tree of their own in the tree builder, whose
leaves came out up to 45 ps before the gated ones. A leaf more than 20 ps
before the mean takes up to five delay buffers, in two passes since the mean
moves with each. The tree builder's repair of long clock nets also puts two
buffers in front of a few far leaves of the free tree (nine leaves in the
crossbar's north end came out about 50 ps after the mean). A free leaf more
than 25 ps late therefore gets a branch buffer of its own at the centroid of
its group (leaves at most 40 um apart), fed from the tree net whose arrival
meets the mean, and the repair buffers left with no load are removed. ring_clk is built the same
way. Its far BANKs sit 220 um from the port, so their branches arrive about
50 ps after the others, and the top's ring registers are delayed to the
blocks' mean. The flow settings are in the top's layout settings, and the
scripts find pins, registers and nets by query.

The figures below are measured on the routed top at every corner (one
loaded at a time) with sign-off's parasitics, by the clock figures check,
and make signoff fails on any that is over:

=======================================================  ==========  ==========
Figure                                                   clk         ring_clk
=======================================================  ==========  ==========
Spread of the top's register arrivals at SS              100 ps      20 ps
Spread of the top's register arrivals at FF              70 ps       20 ps
A block's registers against the top's mean, SS and FF    30 ps       60 ps
Slew at a block's clock pin, every corner and mode       20 ps       20 ps
Hold buffers in the top (both clocks together)           3,000       3,000
=======================================================  ==========  ==========

The blocks' timing views are written at an input slew of 20 ps on clk and
ring_clk, so the pin slew limit keeps the views' clock arcs valid at the top.
ring_clk runs at 100 MHz, and its looser balance costs only a few hold
buffers on the ring ports.

Revision with ECOs
==================

Revision 2 adds two changes to the frozen design, and both revisions ship. A
BANK that finds a full probe window evicts the oldest of the eight probed
slots and allocates there instead of dropping the update, and RAY drops points
beyond a range set in a new ring field. Ports, pins, word formats and macros
stay as they are, and whatever this section does not name behaves as in
revision 1. The rules at the ports and registers, with the new register rows
and both values of VERSION, are given in Grasse-VHM interface, section
Revision 2. Here we describe how each change is built as a small edit of the
frozen RTL and layout. The top's own change is VERSION's revision number,
which is a constant in its ring node, so it costs a few gates in that node's
read multiplexer.

Full probe window
-----------------

In revision 1 an update whose two buckets hold eight valid entries without its
key reaches stage 3 on its bucket-1 pass with no free way, and is dropped.
Revision 2 turns this case into an allocation with a victim. Stage 2 already
reads the four ways of a bucket, so it also ranks them by age class, in the
order given in Grasse-VHM interface, section Revision 2, and stage 3 registers
the class and way of the oldest. An entry that re-probes after its bucket-0 pass carries that slot's
class, way and pool index into its bucket-1 pass, just as it carries the free
ways of bucket 0 in revision 1. On the bucket-1 pass stage 3 compares the two
oldest slots and hands the winner's bucket, way and pool block v to the
sequencer together with the key.

The sequencer runs the request like an allocation with a victim, in cycles 1
to 4 of the schedule below. The named slot takes the place of the tail's
bucket and way, and block v is both the victim and the new block. The
victim's block stays in the pool and takes the new key, and the new entry goes
into the victim's slot with age class 0, so the free list, the list length and
RESIDENT do not change. The packet has reason 0. Its header takes the
victim's key and class from the entry read at cycle 1, and its stamp as
given in section Header stamp.

The schedule counts from the full window found at stage 3 (cycle 0), with a
free eviction buffer and an LRU engine that is idle or in a move that has not
yet written. V is the victim's LRU word, P and N are its neighbours and H is
the head.

=====  ===============================================  ==============================
Cycle  Pipeline and macros                              LRU port
=====  ===============================================  ==============================
0      full window found, victim slot named, stages
       behind hold, stages ahead drain
1      victim entry read (key and age class) and        read V
       invalidated
2      new entry written in the victim's slot, pool     read P, or rewrite V with the
       word 2v copied and zeroed, header loaded         stamp if v is the head, which
       (section Header stamp)                           ends the move
3      pool word 2v+1 copied and zeroed                 read N
4      pipeline released (unless a flush holds it),     read H
       the held updates re-read bucket 0
5                                                       write P.next = N
6      the update hits its new block (8 if the slot     write N.prev = P, or load the
       is in bucket 1)                                  tail word from P
7                                                       write H.prev = V
8                                                       write V (head, stamp = frame)
=====  ===============================================  ==============================

The pipeline holds for 4 cycles, and the update hits in the same cycle as
after an allocation in revision 1, so the allocation budget is unchanged. The
engine stays busy up to cycle 8. Every held entry re-reads bucket 0 from cycle
4 on and needs two passes to find a double miss, so the next allocation cannot
ask before cycle 9 and never waits for this move. An idle or flush eviction
that becomes due meanwhile waits for the move to end. A flush in progress
keeps stages 1 to 3 held past cycle 4 until flush_done (section Flush), so
after a window eviction at the start of a flush the held updates re-read only
when the flush is over.

The victim need not be the tail of the LRU list. Its block, bucket and way
stay the same, so taking it out of the list where it sits and linking it at
the head is exactly a move to the head (section LRU engine). The sequencer's
claim therefore starts that move at once for block v, and marks v touched, as
every new block is. The claimed move counts as pending until its last write.
Unlike a background move, it cannot be dropped, and the engine reports not
ready until that write. This keeps the frame from advancing under the move, because the
last frame marker of a frame waits at stage 3 until no move is pending
(section Frames and idle eviction). The new block's stamp is therefore the
frame of its first update. When v is the tail, the move makes its predecessor
the tail. When v is the head, the move is the two-cycle stamp rewrite. The
words the move shares with its neighbours are handled as in every move
(section LRU engine), which matters more here because v can sit anywhere in
a list of as few as 8 blocks.

The pulse that counts DROPS moves from the probe to the sequencer and fires
when a window eviction starts, once for each. An update that is sent back to
bucket 0 before its eviction starts is counted only when an eviction starts
for it.

These cases can meet a window eviction:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Outcome
   * - An update of the victim is in stage 4 or 5 when the full window is
       found
     - It drains and writes before the copy at cycle 2, so it is in the
       victim's packet.
   * - An update of the victim is in stage 1 or 2 or in the FIFO
     - It is held, re-reads bucket 0 after the release, misses and allocates
       a new block, which may need an eviction of its own.
   * - A first touch clears the age class of a window slot after the update
       has read it
     - The choice uses the classes that the update read. Only the two entries
       ahead of it and the one that passes it on its re-probe can do this, so
       a block that one of them has just touched can still be the victim. Its
       header then gives class 0.
   * - The LRU engine is moving a block, the victim or another, and has not
       yet written
     - The claim drops that move, as every claim does. Another block keeps
       its pending bit and is moved later. The victim's own move is replaced
       by the claimed one.
   * - The LRU engine is in a move that has written
     - The window eviction waits for it, at most 3 cycles, and keeps its
       victim. Nothing else can change the tables meanwhile, because the
       pipeline is held and the waiting request comes first at the sequencer.
   * - The eviction buffer still holds the previous packet
     - The window eviction waits as an allocation with a victim does, and
       keeps its victim.
   * - An idle eviction is due in the cycle the full window is found
     - Allocation requests come first at the sequencer, so the window
       eviction runs first. The new block is touched and cannot be an idle
       victim in this frame. The idle eviction follows if the tail is still
       idle.
   * - An age sweep is due in the same cycle, or an idle eviction or a sweep
       has already started
     - The update re-reads bucket 0 after it. If the idle victim was in its
       window, it allocates in the freed way from the free list. Otherwise it
       chooses again from the classes as they are then.
   * - The last flush marker passes the update just before its full window is
       found
     - Cannot occur (Grasse-VHM verification, section Proofs on the RTL). An
       update older than the last flush marker commits before the marker
       leaves stage 3 and writes its voxel before the flush reads any block,
       so its block's flush packet holds it. An update behind the marker asks
       for no allocation until flush_done, and then allocates as any update
       does.
   * - The victim was updated in this frame and its move has not yet run
     - The claimed move replaces it. The victim's touched bit is set, so the
       header carries the current frame, which is the frame of that update.

Header stamp
------------

In revision 1 a victim's header takes the stamp from its LRU word, which can
lag by a frame (section Frames and idle eviction). Revision 2 makes the stamp
exact for every victim. When an eviction starts, the sequencer samples the
victim block's touched bit, and if it is set the header takes the current
frame instead of the LRU word's stamp. A touched block was updated or
allocated in the current frame. An untouched block had its move in the frame
of its last update, because the frame cannot advance while a move is pending.
The stamp is therefore the BANK's frame at the block's last update, or at its
allocation for a block that has had no update. For a window victim the LRU
word is the one read at cycle 1, and for a tail victim it is the tail word in
flops. This costs a 64-to-1 select of the touched vector, two flops (the
sampled touched bit and whether the victim came from a window) and a 3-way
select of the 9-bit stamp.

Range limit
-----------

RANGE_MAX is a ring_clk register at RAY address 0x02, beside STEP, and resets
to 0 with ring_rst_n, which turns the check off. The RAY configuration
transfer grows from 8 to 16 bits and carries RANGE_MAX with STEP, so no
crossing is added and the two always land in one copy. Each landing
refreshes the clk side's copy of RANGE_MAX. The range stage works from its
own RANGE_MAX register, which loads from that copy as a frame token leaves the
stage. The points of a frame follow its token through the pipeline, so every
point of one frame is checked against one value, and a frame whose origin
beat is accepted after a value has landed uses that value. After a clk reset
the first frame token comes after the first landing, because pts_tready stays
low until then and RAY discards points until an origin beat, so the
register's reset value is never used. We chose this rule over STEP's idle
landing because a testbench can place it from the ports, and it costs only
the enable, a frame-token decode at the stage. A written value lands within
one transfer period and one crossing, less than 10 ring_clk cycles after the
write. After a ring reset alone the ring side sends the defaults as it leaves
reset, at most 5 ring_clk cycles after the pin rises, and they land less than
2 cycles later, so within 7. The rules at the ports are given in Grasse-VHM
interface, section Ordering rules in revision 2.

The check sits in the range stage beside the truncation compare and reads the
same registered r2 (42 bits, LSB 2^-12 voxel^2). It compares r2[41:24] with
RANGE_MAX, which takes an OR of the top ten bits and an 8-bit magnitude
compare. A point beyond the limit leaves the stage with its whole emit mask
clear, sample 0 included. It keeps its slot in the geometry pipeline, but
every lane finishes it in the cycle it is taken, so it costs one cycle at the
lanes and sends nothing. At that take it is counted in POINTS_DROPPED, a
16-bit clk counter that the RAY shadow transfer carries beside POINTS_IN and
POINTS_DISCARDED (48 bits instead of 32).

We compare against r2 itself rather than a square of the field, so the check
needs no multiplier. With one step of RANGE_MAX worth 2^24 of r2, the 255
steps reach from about 1.8 m to 20 m at the workload's 2 cm voxels, which
covers a longer-range depth head.

Building both revisions
-----------------------

rtl/ holds revision 1 and stays bit-identical to the RTL of the frozen
netlists, so make still rebuilds the base databases from it. The RTL and test
changes of revision 2 are one unified patch in eco/, which make applies to a
copy of rtl/ (and of the testbench) in the build folder. Each level's change
is then a script on its routed base database, and the result is proved
equivalent to the patched RTL. Revision 2 has its own sign-off configuration
at each level, with the same limits, a [frozen] table and its own targets.

Placing the change
------------------

The base revision holds no spare cells. The new cells of revision 2 are
placed in free sites next to the logic they join: the BANK's beside its probe
and allocate logic, RAY's beside its range stage and ring node, and the top's
in its ring node. New flops join existing clock leaves, so no clock buffer is
added. They also join existing scan chains of their own clock domain, the
clk-side flops a chain among 0 to 2 and the ring_clk flops (RANGE_MAX, the
ring side of the two wider transfers and the high-byte capture) chain 3. The clock tree, the outlines
and the pins stay frozen. Each new flop takes the leaf nearest to it, whatever that leaf's load.
In RAY this puts all 32 new ring_clk flops on one leaf, whose sinks go from 16 to 48, and the
later leaf costs about 8 ps of hold at scan_in[3] (Grasse-VHM integration notes, section Known
limits).

=====  ===========  ===========================  ============================
Level  Cells added  Instances moved              Estimate of the change
=====  ===========  ===========================  ============================
BANK   at most 500  at most 1%, about 100        30 flops, 330 gates
RAY    at most 500  at most 1%, about 450        100 flops, 280 gates
Top    at most 500  at most 1%, about 140        a few gates
=====  ===========  ===========================  ============================

The instance counts are 1% of the cells at synthesis. A routed database also
holds buffers and taps, so its own 1% is somewhat larger. In the BANK, the
flops are the slot that stages 2 and 3 carry (11 bits each), the oldest slot
that stage 3 registers (5 bits) and the header stamp's two flops, and about 85
of the gates are the stamp's touched select. In RAY, they are RANGE_MAX, the
range stage's register, the wider transfers, POINTS_DROPPED and its high-byte
capture, and the 12 flops that carry the sample-0 bit of a dropped point's
mask through the geometry pipeline. The estimates of the change are those of
a flat synthesis of eco/rev2.patch in one cell flavour (BANK +330 cells, RAY
+276); the flow's own synthesis moves by several hundred cells between runs.

Making the patch
----------------

The ECO stage synthesizes revision 2 with the base's settings and matches it
against the routed base database. Registers are matched by name, then by the
function of their next state. Every net of the new netlist is matched to a base
net by cell function and matched inputs, or by its simulated value, and ABC
proves each match taken on values alone. When the proof fails for a register,
the SAT solver's counterexample joins the simulation patterns, so that later
rounds see the difference too. A round adds at most 128 counterexamples, and
a register whose proof is still open after them is taken as changed and
copied. On the BANK this inflates the patch (1,469 cells instead of 1,743
without the rule, in trial eco12_bank), but RAY's edits come
out the same either way. Before the nets are matched, base gate pins may
take a net of the new netlist instead. This is how a changed control reaches
many registers with one edit (the BANK's freeze, which now also holds the
pipeline for a window allocation, enables most of the probe registers). The
pins are chosen greedily, each move correcting the most register inputs that
differ while spoiling none.

A changed register input whose new value is its base value ANDed or ORed with
one net of the new netlist gets a single gate on its base logic (option
--reuse of eco/patch.py). RAY needs this because synthesis folds the range
limit into each of the 16 truncation compares, and copying those cones took
110 cells, while the base already computes every compare. The candidates come
from simulation, and the rewritten netlist must pass ABC's equivalence check
against the new one before it is used. A candidate that fails adds the
counterexample to the simulation patterns, and the choice is made again.
What is left is copied from the new netlist with the flow's delay mapping.
At RAY the copied gates are then mapped again by ABC for the fewest cells
(option --area), which builds the range limit's own 8-bit compare and the
counters as ripple chains. Their inputs come straight from registers, and the
route stage's repair resizes the dropped-point counter's carry path. The BANK
and the top keep the delay mapping, since the BANK's setup margin is a few
picoseconds.
The patched netlist is proved equal to the new one with the registers cut, and
sign-off's equiv and rtl checks then prove the routed result against the
revision 2 netlist and RTL.

The patches as built by the ECO stage (``patch.txt``):

=====  ===========  =============  ================================
Level  Cells added  Cells removed  Base pins moved to other nets
=====  ===========  =============  ================================
BANK   1,743        1,120          1,586 on 961 cells
RAY    406          64             201 on 144 cells
Top    13           8              8 on 5 cells
=====  ===========  =============  ================================

The BANK's change reaches the bucket SRAMs' write ports (206 pins), the probe
stages, the free, pending and touched vectors of 64 bits each and the
sequencer's key, and far more base logic is replaced than in a flat synthesis,
which grows the BANK by about 330 cells. Mapped for cell count, its patch
adds 1,408 cells. The BANK's miss is listed in signoff/pending. A trial with a
revision 2 shaped for the ECO, whose window eviction leaves the touched and
pending vectors alone, waits for an idle LRU engine and keeps revision 1's
stamp rule, came to 421 cells routed (trial eco12_bank), but only by comparing
the LRU state on its one-hot codes, which sign-off's proofs do not accept, and
with a wait that can miss the allocation budget. Without that comparison its
patch needs 486 cells before repair. A later cut that starts the window
eviction like any claim keeps the budget and came to 394 cells with sign-off's
equiv and rtl passing, but its header stamps and its order against idle
evictions differ from this section, which it would have to replace.

Routing the change
------------------

Two stages take the patch onto the routed base database. The route stage
(eco/route.tcl) makes the edits, places the new cells and routes the level.
New registers are legalized beside the leaf buffer of the clock they join,
so that their clock pins keep the tree's slew. The patch gives each new gate
the centre of the pins it connects to, and the global placer then spreads the
new gates from there at the flow's placement density, with every base cell
and the new registers fixed, before the detailed placer legalizes them with a
free site on either side. Without the spreading the BANK's new cells piled up
to 70 in 16 square microns, and its detailed route stalled above 1,800
markers. New loads of an input port are moved behind the port's buffer, as
sign-off's electrical check requires. The crossing rules between clk and
ring_clk are applied again on the edited netlist, because the loaded SDC names
the base's crossing ends one by one. Without that, RAY's new bundle registers
were repaired for hold against the other clock, which sign-off never checks.
The stage then repairs slew, fanout, setup and hold on placement estimates. Every net that the edits left alone and every clock net
is marked dont_touch during the repair, so the resizer buffers only changed
nets and resizes only the cells on them. Pin swaps, gate cloning and buffer
removal are off, because they move pins off kept nets. Every wire is then
removed and the level is routed again along its global routes, with antenna
repair.

The repair stage (eco/repair.tcl) extracts the routed level and runs the same
repair on the extracted parasitics, with the routed round's 10% slew margin.
Placement estimates read low on long nets: on RAY they found 2 slew
violations where the routed level had 74, all on a scan-enable net whose new
flops had raised its load to 95 pins. If the repair changes a cell, the level
is routed again. The stage then checks the timing against the base's worst
slack at each corner (a negative slack worse than the base's fails it), and
the detailed route's markers, and fills the rows.

Tests of revision 2
-------------------

The revision 2 testbench adds these runs to those of revision 1, and runs
every revision 1 run on the revision 2 RTL as well (``+revision=2``, or the
define ``VHM_REVISION`` at build time). Grasse-VHM design review, section
Revision 2, gives the fault that each one covers. ``make bench-rev2`` runs
them all, and ``make bench-rev2-bad`` runs them on the revision 1 RTL, where
every run except +test=rev2_age_schedule must fail. +test=rev2_window_flush
is a listed miss: in 100 trials around the last flush marker, the window
eviction never ran ahead of the flush while the new block was still at zero.
``make formal`` proves that case unreachable (Grasse-VHM verification, section
Proofs on the RTL), so the run's check of the all-zero packet can never be
met.

=========================  ===================================================
Run                        Checks
=========================  ===================================================
+test=rev2_window          victim by class and tie order (the interface
                           example), way 0 of bucket 0 with AGE_FRAMES = 0
                           since the clk reset, a second full window in one
                           pair, the victim's packet and the new block's
                           voxels, DROPS, EVICTIONS and RESIDENT, and the
                           merged map where classes can be stale
+test=rev2_window_stamp    header stamp of a victim updated in the current
                           frame, for a window victim whose move has not run
                           and for an LRU tail victim, against the frame of
                           its last update
+test=rev2_window_flush    full window at the start of a flush: the all-zero
                           flush packet of the new block, the update held to
                           flush_done and allocated again, DROPS 1
+test=rev2_age_schedule    sweep schedule from the header classes after
                           AGE_FRAMES changes (10 then 3: advances 16, 19,
                           22), after a ring reset alone, and classes kept
                           when AGE_FRAMES is set to 0
+test=rev2_lru_alias       window victims second from the head, before the
                           tail, at the tail and at the head, and lists of
                           two and three blocks, then LRU victim order, a
                           flush that returns every block once and RESIDENT;
                           and ten trials in BANK3 where the block behind a
                           window victim is hit 0 to 9 times as the victim's
                           move starts, each ending in a flush in list order
+test=rev2_frame_wait      last frame marker behind a claimed move: the new
                           block's stamp is the frame of its update and not
                           the next one, seen in a later flush header and in
                           the frame of its idle eviction
+test=rev2_range           RANGE_MAX 0, 1, 24 and 255 at r2 one below, at
                           and one above the limit, no hit from a dropped
                           point, POINTS_DROPPED and POINTS_IN
+test=rev2_range_update    RANGE_MAX written during traffic and a ring reset
                           alone during traffic: one value per frame, the new
                           value from the bound on, and STEP's idle rule
+test=rev2_ring            VERSION 0x42, RANGE_MAX read and write, and
                           interleaved low and high reads of two 16-bit
                           registers in RAY and in a BANK
=========================  ===================================================
