=============================
Grasse-VHM protocol models
=============================

Two Murphi models check the protocol of Grasse-VHM at the smallest size at
which requests collide. The messages model follows updates, markers, credits
and packets from the lanes to blk\_. The pipeline model follows one BANK
cycle by cycle, with its bucket, pool and LRU tables. Both are explored
completely by rumur, and every reachable state is checked. They are written
from Grasse-VHM specification, and the pipeline model takes the stalls and
bypasses that the BANK RTL has where the specification leaves the mechanism
open.

``make model`` generates each verifier with rumur (2 threads), compiles it
with ``cc -O2 -mcx16`` into build/model and runs it under a 300 s limit. It
fails when a model reports an error, when it does not finish in time or when
a tool is missing. ``make model-bad`` runs four broken copies, made with sed
in build/model, and fails unless every one of them is rejected (see Checking
the checks). Neither target is part of CI.

Messages model
==============

The model has two lanes, two BANKs and the crossbar, merge and blk\_ between
them. Every transfer is a rule of its own, so the order in which messages
arrive is free.

=====================  =================================================
Item                   Modelled as
=====================  =================================================
lane program           one update (key equal to the lane, to either
                       BANK), a frame marker to each BANK, and a flush
                       marker to each BANK once a FLUSH write has reached
                       the lanes
crossbar               one queue per lane and BANK, 1 lane credit
BANK input             FIFO of 1 entry, 1 BANK credit
BANK map               one resident block, which an update of another key
                       evicts (reason 0), a frame advance evicts when it was
                       not updated in the frame (reason 1), and a flush
                       evicts (reason 2)
eviction path          packets of 2 beats over 2 credits into the merge
                       buffer, round robin, a 1-beat register slice, and a
                       blk_tready that may stay low for any time
credits, flush_done    messages in flight, each with a rule of its own
clk reset              once per run, in any state, with all partitions
                       leaving reset together
=====================  =================================================

A message that its receiver does not expect in its state is an error: an
update into a BANK that is still starting up or whose FIFO is full, a credit
into a full counter or into a top in reset, a beat into a full merge buffer,
a second frame or flush marker from one lane before the BANK has used the
first, a flush_done with no flush in progress or a second one from one
BANK, and a beat that arrives on blk\_ out of order or inside another
packet.

The model also checks the following.

* Every credit loop conserves its credits: counter, queue or buffer, and
  credits in flight add up to the loop's count whenever its receiver is out of
  reset.
* Each BANK takes the updates and markers of one lane in the order the lane
  sent them, and an update belongs to the frame that the BANK is in, counting
  the markers of its lane that the BANK holds.
* STATUS flush busy clears only when every update sent before the flush has
  left on blk\_, and a BANK pulses flush_done only after its last packet has
  left its eviction buffer.
* Deadlock: every run ends with every lane program done, or waiting for a
  flush that is never requested, and every queue, buffer and wire empty. A state with no rule to fire that is not such an end is a
  deadlock.

The credits are 1 per loop instead of 4, 8 and 5. Their counts are sized by
the credit loops in the specification and by the bank-load model, not here.
Each lane sends one update, so idle eviction, which needs a block left
untouched for a whole frame, is not reached in this model and is covered by
the pipeline model. The ring, its clock crossings and ring_rst_n are left
out. A FLUSH write is one event that reaches every lane, and no point is
accepted after it, so the window in which a point may fall on either side of
a flush is not checked.

Pipeline model
==============

The model is one BANK, stepped once per clk edge. Its input is the head of
the input FIFO, which the environment fills with an update, a frame marker
or a flush marker whenever the head is empty or leaves in that cycle. The
eviction buffer empties in any cycle after its last word is in, which stands
for the merge credits and blk\_.

=====================  =================================================
Item                   Size
=====================  =================================================
buckets                2 buckets of 2 ways, one the other's bucket 1
pool                   3 blocks of one voxel each
keys                   4 (symmetric, 2 with each bucket 0)
voxel value            0 to 2, every update adds 1 and saturates
frame stamp            2 bits, IDLE_FRAMES = 1
input                  5 updates, 2 frame markers, 1 flush marker
=====================  =================================================

The stages are those of the specification (section Pipeline) with the
registers of the RTL: stage 2 holds the bucket row read for it, stage 3 the
hit, free and index of each way, stage 4 the pool word read and the two
forward selects, and stages 5 and 6 the two voxel writes that a read may not
see. A bucket-0 miss goes back from stage 3 to stage 2 with a read of bucket
1 (a rotation), and the entry in stage 2 moves ahead of it. The sequencer
has the states of the RTL (idle, idle wait, V0 to V3), the free list with
its one-cycle lookahead, the idle check of the tail, allocation with hold
and drain, and idle and flush evictions. The LRU engine has the port
schedule of the specification (section LRU engine) on a single-port macro,
the tail word in flops, the touched and pending vectors, and the rule that
an allocation stops a move that has not written yet and waits for one that
has.

Every field that the hardware holds but must not use is undefined in the
model, so reading it is an error. This covers the LRU word of a free block,
the prev field of the head, a freed pool block, the key and index of an
invalid bucket entry, a stage-2 row read before a hold, and the output of a
macro in a cycle after no read. This is how the model checks that stale
macro contents are never read.

The checks are the following.

* Ownership: a pool block is named by at most one valid entry, a key has at
  most one valid entry, and a block on the free list is named by none.
* Data: the old value that stage 4 uses equals the sum of the committed
  updates of its key (saturating), the packet copied out of an evicted block
  carries that sum, and a key without an entry has nothing outstanding.
* Order: updates of one key commit in the order they left the FIFO, and no
  update passes a marker or is passed by one. This is stronger than the
  specification's rule for one lane and one voxel, since one BANK keeps the
  order of one key whatever the lane.
* LRU list: whenever the engine and sequencer are idle, the list runs from
  head to tail over exactly the blocks not free, the prev links match, every
  back-pointer names the valid entry of its block, and the tail word in flops
  equals the macro word of the tail.
* Deadlock: 24 cycles with work to do, no update or marker taken, no
  operation started or move finished, and blk\_ not holding the eviction
  buffer are an error.

Left out at this size are drops on a full probe window (3 blocks cannot fill
4 slots), the age class and its sweep, the offset compare of the forward
select and the byte select (one voxel per block), the second pool word of a
block, negative deltas and the lower clamp, the per-lane marker counts (the
markers stand for the last lane's marker, which the messages model covers),
frame stamp wrap, the start-up clear and resets.

Results
=======

Last run: ``make model`` on 2 threads, 4 minutes in all with generating and
compiling the verifiers. The states are after symmetry reduction over the
keys of the pipeline model.

========  ==========  ===========  ==============  ==========
Model     States      Rules fired  State size      Time
========  ==========  ===========  ==============  ==========
messages  7,461,174   42,180,734   360 bits        106 s
pipeline  4,046,028   8,338,049    334 bits        97 s
========  ==========  ===========  ==============  ==========

Both models report no error in their present form. To make sure the
pipeline model is not passing for lack of reach, copies of it that stop on a
given event were run once each. They reached an allocation that stops a move
before its first write, an allocation that waits for a move past its first
write, a move of a block with both neighbours, a victim allocation with a
full pool, a victim allocation waiting for a busy eviction buffer, idle and
flush evictions, flush completion, both forward selects, a frame marker
waiting for pending moves and a hold that begins while stages 2 and 3 are
swapped. An allocation during a flush was not reached in all 4,046,028
states, because a marker in stage 3 never has a re-probing update behind
it.

Findings
========

**Same-key updates reorder around an idle eviction.** With the rotation as
first written, a younger entry that passes a re-probing update is checked
again only if it is a marker. Take two updates A and B of one voxel from one
lane, back to back, for a key that is in neither bucket. A misses bucket 0
in stage 3 and rotates, so B is in stage 3 and A in stage 2. If the
sequencer enters its idle wait in that cycle, the hold marks B for a
re-probe and A as stale. On release B re-probes first, A rotates behind it,
then A passes B again, B misses bucket 0, rotates and reaches its bucket-1
miss first, so B allocates the block and commits before A. Only the idle
wait can begin a hold while the two are swapped, since every other hold
starts from stage 3 or from a marker. The model found this after 862,959
states (20 s), and ``make model-bad`` keeps it as bad_order.

The testbench case: IDLE_FRAMES = 1, AGE_FRAMES = 0 and CLAMP_MAX = 4, with
the other registers at reset. One block is allocated in frame 1 and left
untouched, so that it is the LRU tail and idle from the advance to frame 3.
Right after the last frame marker of frame 3, one lane sends two updates of
one voxel of a key that is not resident, on consecutive cycles at the BANK
port. The gap between the marker and the pair is swept over 0 to 12 cycles,
so that the idle wait begins in each cycle of the pair's first rotation.
After a flush, a hit then a free sample must leave 1 (6 clamped to 4, then
4 - 3), and a reordered pair leaves 3. A free sample then a hit must leave 3,
and a reordered pair leaves 1.

**A symmetric fix livelocks.** Re-probing every same-key entry that passes a
re-probing update, whatever their ages, makes two such updates pass each
other forever after a hold. The model reported no progress after 24 cycles.
The fix the model now uses keeps one flop that says whether stage 3 holds
the younger entry. Only a younger entry that passes a re-probing update, and
is a marker or an update of the same key, re-probes behind it.

The BANK's probe stage now keeps the model's rule (an age flop for stage 3 and
a registered same-key match). The testbench case is in +test=idle (check
"same-lane order at an idle eviction"). It sweeps both orders of the pair
behind 0 to 12 filler points, 26 cases, and reordered 2 of them on the earlier
probe stage and none on the fixed one.

No counterexample was found for the messages, credits, flush completion
or the clk reset.

Decisions
=========

The specification should state the following, which the models rely on.

* The re-probe of a bucket-0 miss is a rotation between stages 2 and 3. A
  younger marker or update of the same key that passes it re-probes behind
  it, and the BANK keeps one flop that tells which of the two entries is
  older. Updates of different keys may pass each other.
* The check against allocations and evictions in flight is the hold itself.
  Every entry held in stage 2 or 3 while the sequencer runs reads its bucket
  0 again after the release, so no pool-index compare is needed.
* The pipeline is not held in the cycle in which the sequencer decides on an
  idle eviction. An update that commits to the tail in that cycle marks it
  touched, and the sequencer then drops the eviction.
* Allocation comes before a flush eviction, and a flush eviction before an
  idle one. A victim allocation, a flush eviction and an idle eviction start
  only when the eviction buffer is free and the LRU engine is ready.
* A frame marker waits in stage 3 until no move is pending, so no stamp is
  written with the next frame's number.
* Deadlock in the pipeline model means 24 cycles with work and no progress
  while blk\_ is not holding the eviction buffer. Back-pressure on blk\_ may
  stall the BANK for any time.

Checking the checks
===================

``make model-bad`` makes four broken copies in build/model and each must
end in an error trace. The two threads search in a different order from run
to run, so a copy may stop on another error of the same fault. The last run
took 3 minutes.

===========  =============================================  ===========================================
Copy         Change                                         Error reported
===========  =============================================  ===========================================
bad_forward  both forward selects of stage 4 removed        read-modify-write used a stale voxel value
bad_move     an allocation may stop a move after its first  a read of a stale LRU word, or every
             write                                          resident block is on the list from head
                                                            to tail
bad_order    passing entries of the same key do not         updates of one voxel committed out of order
             re-probe
bad_flush    flush_done while the last packet is still in   flush done before every accepted update
             the eviction buffer                            was evicted
===========  =============================================  ===========================================
