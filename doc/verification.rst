=========================
Grasse-VHM verification
=========================

The self-checking testbench (tb/vhm_tb.sv) drives vhm_top from its ports and
checks every update, eviction packet, counter and register read against the
reference model (tb/vhm_tb_model.sv). Sign-off runs it on the RTL and the
netlists of every level, draws 30 mutants at each level (20 of them in control
logic) and measures coverage. The runs are listed in tb/bench.mk.

Surviving mutants
=================

The sign-off draw leaves these survivors after the tests of the pool, idle,
lanes and ring runs that target them (mutant runs at commit 14bd887: BANK 28
of 30 and 17 of 20 in control, RAY 29 of 30 and 20 of 20, top 27 of 30 and 19
of 20). Sign-off's keep list names whole modules, so none of them is kept
there. Each stays listed here with the reason that no test at the ports kills
it. Three of them lie in the bundle crossing, where a zero-delay simulation
shows a torn copy only as an earlier or a fresher one. The bundle proof of
``make formal`` kills them (section Bundle crossing).

=====  ======  ==============================================  ==========================================
Level  Number  Change                                          Why no test kills it
=====  ======  ==============================================  ==========================================
BANK   106     u_evict.busy_q forced to 1 after the last beat  Equivalent. A send needs full_q, which is
                                                               set only after the same operation set
                                                               busy_q, and both clear on the last beat.
RAY    6       !ack_q stuck at 1 in u_count_cdc.take           Killed by the bundle proof (load_rule).
                                                               The extra loads repeat the word just
                                                               taken, and load_stable still holds.
top    110     u_bank3.u_probe.s3_update stuck at 1            Out of reach. The commit differs only when
                                                               stage 3 holds no update, and the bucket
                                                               macro model then reads a key of BANK1.
BANK   3       u_config_cdc.req_sync stuck at 1 in take        Killed by the bundle proof (load_rule, and
                                                               load_stable alone). The clk side loads
                                                               while the ring side can write the hold
                                                               register, a torn configuration copy.
BANK   31      LRU_MOVE_READ_HEAD constant bit inverted        Timing only. An allocation that meets a
                                                               move starts one cycle later.
BANK   108     s2_valid_q && s2_stale_q stuck at 0 in issue    Timing only. The next entry issues one
                                                               cycle earlier, and same-key order holds.
BANK   109     u_sequencer.state_q[0] stuck at 1 in the retry  Timing only. An idle tail may leave with
                                                               reason 1 instead of 0, which the
                                                               specification allows.
top    5       LRU_MOVE_READ_NEXT dropped from move_state      Timing only, as BANK 31.
top    6       u_status_cdc.req_q stuck at 0 in capture        Killed by the bundle proof (hold_still,
                                                               and load_stable alone). The hold register
                                                               reloads while the ring side samples it,
                                                               a torn counter shadow.
top    18      u_buffer.count_q[2] stuck at 0 in empty_q       Timing only. Flush busy clears earlier
                                                               while a packet that is no flush packet
                                                               arrives.
=====  ======  ==============================================  ==========================================

The timing-only survivors would need tests pinned to the design's own cycle
schedule, which the specification leaves free, so they are listed as a known
weakness of the testbench. Note also that the bucket macro model returns X
after a cycle with no read, so the stage-3 commit guard is never exercised.

Revision 2
----------

The revision 2 configurations draw their own mutants from the patched RTL and
run the revision 1 runs and +test=rev2 against it. Two survivors of that draw
now have tests (mutant runs after this change: BANK 28 of 30 and 19 of 20 in
control, RAY 29 of 30 and 20 of 20, top 27 of 30 and 19 of 20). The others
are listed with the reason that no test at the ports kills them. Seven of
them are mutants that revision 1 also left, under other numbers, and their
reason still holds on the patched RTL. Top 110 is new, since it sits in the
frame-token decode that revision 2 adds.

=====  ======  ==============================================  ==========================================
Level  Number  Change                                          Status
=====  ======  ==============================================  ==========================================
BANK   91      lane 2's flush count not decremented when       Killed by +test=flush. The flush with lane
               another lane's marker completes a flush         2 behind at BANK0 completes before lane 2's
                                                               last updates, which stay resident.
top    101     u_bank3.u_lru.claim stuck at 0 at the LRU       Killed by +test=rev2, in the
               macro's write enable                            rev2_lru_alias part. A window claim of the
                                                               block just ahead of a moving block lands
                                                               on the move's first write, and the next
                                                               flush finds the list broken.
BANK   3       u_config_cdc.req_sync stuck at 1 in take        Killed by the bundle proof, as in
                                                               revision 1.
BANK   31      LRU_MOVE_READ_HEAD constant bit inverted        Timing only, as in revision 1. A window
                                                               eviction that meets a move in that state
                                                               starts one cycle later, still before the
                                                               move's first write.
BANK   106     s2_valid_q && s2_stale_q stuck at 0 in issue    Timing only, as BANK 108 of revision 1.
                                                               The slot that revision 2 carries in an
                                                               entry is loaded again on its bucket-0
                                                               pass.
RAY    7       !ack_q stuck at 1 in u_count_cdc.take           Killed by the bundle proof (load_rule),
                                                               as RAY 6 of revision 1. The 48-bit word
                                                               uses the same module.
top    5       LRU_MOVE_READ_NEXT dropped from move_state      Timing only, as BANK 31.
top    6       u_status_cdc.req_q stuck at 0 in capture        Killed by the bundle proof, as in
                                                               revision 1.
top    18      u_buffer.count_q[2] stuck at 0 in empty_q       Timing only, as in revision 1.
top    110     u_ray.stage_valid_q[4] stuck at 1 in            Timing only. See below.
               frame_token_4
=====  ======  ==============================================  ==========================================

BANK 91 needs a flush at which lane 2's marker arrives last, after a flush
that another lane completed. +test=flush now holds each lane behind the others
at every BANK in turn. With STEP 255, a point between 16L and 16(L + 1) voxels
from its origin has samples 0 to L, so a frame of such points whose sample L
alone falls in the BANK gives that BANK updates from lane L only. blk\_ is held
low while they go in, so the BANK waits for its first victim to leave and the
lane's updates queue up behind it. The flush must still return every block of
the BANK, which the mutant fails with 4 blocks left resident.

Top 101 lets the LRU macro write in the cycle of a claim. That matters only
when the claim meets a move's first write (P.next = N for a move of X), and
only when another move reads the stale pointer before the dropped move of X
is redone. In revision 1, +test=pool kills it, because in its moving-view
frames one such pointer is read by another move first. On revision 2
the same run meets the first write about 600 times in BANK3 and still passes.
Its full windows now evict in place rather than drop their updates, so the
lists come out differently, and every stale pointer is rewritten by the
redone move before it is read. The new trials in rev2_lru_alias build the
case from the ports. P is the victim of a full window (way 0 of bucket 0 with
every class 0), and X is the block just behind P in the list. The marker that
ends the previous frame is held while that frame's moves run, so X's first
touch, k more hits of X and the new key queue behind it and then reach stage
3 one a cycle. The ten trials (k = 0 to 9) move the window eviction across
X's move, and the one with k = 3 meets its first write. The claimed move of P
then reads the stale pointer, and the flush that ends the trial returns the
blocks out of order.

Top 110 makes the range stage also load RANGE_MAX in the empty pipeline slots
that follow a frame token, which keep the token's kind until the frame's first
point is read. A frame can then take a value that landed after its token
passed, but only before any of its points reaches the stage, so every point of
one frame still uses one value. The frame's origin beat was accepted before
that landing, and the interface lets such a frame use either value.

RAY 7 reloads the destination word while the request is still seen after the
acknowledge. The source captures again only after it has seen the acknowledge
drop, so the extra loads repeat the word just taken. They could differ only
after a clk reset shorter than the specified 64 cycles. The bundle proof's
load_rule rejects it, and its load_stable is still proved with it.

Proofs on the RTL
=================

``make formal`` proves order and flush properties of the BANK on the RTL of
both revisions (formal/bank_order.sv, SymbiYosys with ABC's PDR engine, so
that a proof that ends undecided fails). The wrapper connects the probe pipeline and the
sequencer as vhm_bank does and leaves every other input free in every cycle:
the bucket and pool words, the LRU engine, the eviction buffer, the marker
counters' last-marker flags, the frame and the enable. That admits every
behaviour of the units around them and more. The one assumption is that the
FIFO head never holds kind 3, which is not a defined word (Grasse-VHM
interface, section Internal words). A model of the popped entries that have
not left stage 3 (at most two) keeps their kinds in FIFO order. Proved:

=============  ================================================================
Assertion      Property
=============  ================================================================
order_marker   a marker never leaves stage 3 while an older update is still in
               stage 2 or 3
order_update   an update never commits while an older marker is still in
               stage 2 or 3
order_alloc    no allocation is requested for an update while an older marker
               is still in stage 2 or 3
flush_window   no full-window allocation starts between a flush's start and its
               flush_done (revision 2 only)
flush_alloc    no allocation is requested between a flush's start and its
               flush_done
flush_held     from the cycle after a flush's start until flush_done the
               pipeline takes nothing from the FIFO and nothing leaves stage 3
flush_drained  once a flush's first eviction has read the pool, the pipeline
               neither reads the pool nor writes a voxel until flush_done
pool_apart     the sequencer never reads or writes the pool in a cycle in which
               the pipeline reads it or writes a voxel
model_*        four checks of the entry model itself
=============  ================================================================

In the base revision an update also leaves stage 3 when a full window drops
it. A cover task for each revision reaches, within 30 cycles, a window
allocation (revision 2) or a drop (base), a flush_done, a flush eviction's pool
read, a marker leaving with an update behind it, a flush starting with an
update behind it, and an allocation request with a marker behind it, so none
of the properties holds for want of those cases. ``make formal-bad`` runs the
proof on three broken copies of the RTL, each of which must fail on an order
or flush assertion rather than on the entry model's own: a sequencer whose hold
leaves out the running flush, in each revision (flush_held fails, at step 4 in
both), and a revision 2 probe pipeline that lets a
younger marker pass a re-probing update (flush_alloc fails at step 5; before
the flush assertions were added, order_marker failed at step 4). The engine
reports only the first failure it finds. Both targets run in CI, and each task
of this proof takes 1 to 3 s.

Together the properties settle the case of design review finding DR-16 (an
update passed by the last flush marker on its re-probe whose full window is
found next, so that the window eviction runs ahead of the flush while the new
block is still at zero): it cannot occur. An update older than the last flush
marker commits before the marker leaves stage 3 and has written its voxel
before the flush reads any block, so its block's packet holds it. An update
behind the marker neither commits nor asks for an allocation until
flush_done. The two outcomes
that +test=rev2_window_flush saw in its 100 trials (U kept whole in the flush,
or allocated after flush_done) are the only ones. The run stays a listed miss,
since its check of the all-zero packet can never be met. These proofs cover the
probe pipeline and the sequencer only. The LRU engine is free in them, and it,
the eviction buffer and the marker counters have proofs of their own (below).

LRU engine
----------

A second proof covers the LRU engine on both revisions (formal/bank_lru.sv,
bound into vhm_bank_lru, with the same engines and pass rules). The engine is
the top of the proof, so every input is free in every cycle. Touches and frame
advances carry no assumption, which admits more than the probe pipeline does,
since it never touches a block in the cycle of a claim. The LRU macro keeps its
behavioural model, so the proof has about 2,300 flops, 1,792 of them in the
memory. The stored words reach none of the properties, and PDR decides every
task in under 1 s, so the memory needs no abstraction. The list-change ports
carry four assumptions, each a rule of the sequencer:

===============  ===========================================================
Assumption       Rule of the sequencer
===============  ===========================================================
claim_ready      a claim comes only while ready is high, because every
                 operation starts on lru_ready
claim_kind       every claim links, unlinks or both, because every operation
                 allocates, evicts a victim or both
unlink_nonempty  an unlink is claimed only while count is not 0, because a
                 victim is the tail of a full pool, a flush or idle victim
                 taken while lru_count is not 0, or a resident window slot
link_free        a link without an unlink is claimed only while count is below
                 64, because its block comes from the free list, which holds
                 the blocks that are not on the list
===============  ===========================================================

Proved, with the time at which PDR proved each assertion in the base and the
revision 2 task (a whole task takes 2 to 3 s with Yosys, and a cover task
1 s):

===================  ==========================================  ===============  ==========
Assertion            Property                                    Assumptions      Time (s)
===================  ==========================================  ===============  ==========
count_limit          count never exceeds 64                      all four         0.3, 0.7
unlink_count         the engine never runs an unlink while       claim_ready,     0.3, 0.7
                     count is 0                                  unlink_nonempty
pending_clear        a pending bit falls only after the last     none             0.2, 0.2
                     write of that block's move (move_done) or
                     after a claim of that block
pending_set          a pending bit rises only after a touch of   none             0.2, 0.2
                     that block
pending_empty_exact  pending_empty is high exactly when no       none             0.0, 0.5
                     pending bit is set and, in revision 2, no
                     claimed move is between its claim and its
                     last write
ready_written        ready is low from the cycle after a move's  none             0.2, 0.6
                     first write (after the claim, for a
                     claimed move) until its last write
claim_no_write       the macro is never written in the cycle of  none             0.0, 0.0
                     a claim
touched_clear        touched is all zeros in the cycle after a   none             0.2, 0.2
                     frame advance that meets no touch and no
                     claim
claimed_done         a claimed move makes its last write at      none             0.7
                     most 8 cycles after its claim (revision 2)
claimed_block        that last write is to the claimed block     none             0.6
                     (revision 2)
===================  ==========================================  ===============  ==========

The bound in claimed_done is the move schedule in Grasse-VHM specification,
section Full probe window, which reads V in cycle 1 and writes it in cycle 8. A
victim at the head ends in cycle 2. The bound holds as long as no other claim
arrives during the move, and that is what the sequencer's handshake gives:
claims wait for ready, and ready_written holds ready low until the last write.
In the base revision pending_empty_exact holds by construction. A single port
makes one macro access per cycle by construction, so the check that remains is
claim_no_write. A claim that meets a move's first write must cancel it, which
is the case of the revision 2 mutant top 101 above. Each assumption is
needed. Without any one of them count_limit fails, and without claim_ready or
unlink_nonempty unlink_count fails too. With all four removed, the other
assertions are still proved.

A cover task for each revision reaches, within 24 cycles, the last write of a
background move, an unlink while count is above 1, a claim in the cycle of a
move's first write, a frame advance that clears a touched vector that was not
all zeros and, in revision 2, the last write of a claimed move of a block that
was not at the head. ``make formal-bad`` runs the proof on four broken copies of
vhm_bank_lru.sv, each of which must fail on the assertion named:

======================================================  ========  ===================================
Broken copy                                             Revision  Fails
======================================================  ========  ===================================
a claim no longer cancels the macro write in its cycle  base      claim_no_write, step 4
a claimed move is not marked as committed               2         pending_empty_exact, step 3
a move's last write clears the lowest pending bit       base      pending_clear, step 7
rather than its own
a claimed move reads its own word again without end     2         claimed_done, step 10
======================================================  ========  ===================================

The proof does not cover the list's structure, that is, that the prev and next
fields form one list from head to tail and that the tail word in flops equals
the macro's word at the tail. Both need an invariant over all 64 words. We
tried the tail word with a model of the blocks on the list, and PDR was still
undecided after 300 s, so it is not part of ``make formal``. A second try kept a
membership bit and a list position per block in flops and checked the links
in every cycle by k-induction (yices, depth 1). It needed four more rules of
the sequencer and the probe pipeline (an unlink takes the tail, a block linked
without a victim is not on the list, a window claim's block is, and a touch is
of a block on the list), and the solver gave no answer within 500 s. The links are
checked only by the testbench, in which a broken list shows in the flush
packets.

Sequencer rules
---------------

A third proof (formal/bank_seq.sv) connects the sequencer and the LRU engine as
vhm_bank does and proves, on both revisions, the four rules that the LRU
engine's proof assumes (claim_ready, claim_kind, unlink_nonempty and
link_free). Every other input is free in every cycle, touches included, so the
list's links can hold anything. The rules therefore rest on a count of the
free blocks, which the proof carries in shadow registers and a tree of
per-subtree free counts. The count relation is proved by induction by hand: it
is assumed in each cycle and asserted on the values loaded at the next edge,
and every shadow is proved equal to its register. The free blocks and the list
length are proved to add up to between 1 and 64, not to exactly 64, because an
unlink of a tail that is already free can occur once the links are broken (a
cover reaches it at step 21). In revision 2 one assumption stays open, that a
full window asks for an allocation only while lru_count is not 0, since its
victim is a block of a valid entry and so on the list; that rests on the
bucket table and the links, which this proof does not hold. Each prove task
takes 74 to 102 s and each cover task 13 to 20 s. The allocation that reuses
the tail of a full pool needs about 320 cycles, so the cover task does not
reach it, and a broken copy that only link_free could catch was still
undecided after 600 s and is not in ``make formal-bad``. Three broken copies
are rejected: a sequencer that allocates from the free list without waiting
for lru_ready (claim_ready), a flush that evicts without checking that the list
is not empty (unlink_nonempty, revision 2) and a flush eviction that claims
neither an unlink nor a link (claim_kind).

Eviction buffer
---------------

A fourth proof covers the BANK's eviction buffer (formal/bank_evict.sv, bound
into vhm_bank_evict). The buffer is the same in both revisions, and the proof
runs on both. Every input is free in every cycle and resets are free after the
first, with five exceptions. scan_en is held low, since a scan shift defines no
packet. The sequencer loads a header only while evict_free is high and then
the low and high words, in that order, and the merge returns a credit only for
a beat that it holds, on top of the five that it grants after reset. From its
own copy of the three loads the checker proves that a packet leaves as its
five beats in order (the header in the interface's layout, then the low and
the high words, lower half first, with tlast and packet_sent on the fifth), that
a beat leaves in exactly the cycles in which a whole packet and a credit are
held, that the credit count never exceeds five and never pays for a beat
without a credit, and that evict_free is high exactly while no packet is held
and in the cycle of its last beat. The clock gates keep a behavioural model of
the kit's cell, which Yosys turns into clock enables (formalff -declockgate),
so one clock remains. PDR decides each task in about 20 s. Every assumption is
needed: without any of the load rules beat_data fails, and without the credit
rule credit_limit does. A cover task reaches a packet at the full rate, one
that waits for a credit, one after a packet cut by a reset, and a header taken
while the merge still holds the whole previous packet, which is the second
packet of buffering of design review finding DR-11.

Marker counts, frame and age sweep
----------------------------------

A fifth proof covers the marker counts, the frame counter and the age sweep
timer (formal/bank_markers.sv, bound into vhm_bank_markers), again the same in
both revisions and run on both. Every input is free in every cycle, AGE_FRAMES
included, so ring writes and the return to 4 after a ring reset alone are
covered. The one assumption is that no lane gets 15 frame or flush markers
ahead of the slowest lane. The lanes take every token together and the
arbiters serve them round robin, so this holds in the top, but the
specification does not derive the bound, and a lane 15 markers ahead would
hold its count at 15 and lose a marker. The checker proves that the 9-bit
frame starts at 0 after a clk reset and advances by one, modulo 512, once for
each set of markers from all four lanes and at no other time, and that
frame_last and flush_last are high exactly when the marker at stage 3
completes a set. It also proves the sweep rule of design review finding DR-18,
with the specification's example (AGE_FRAMES at 10 and then 3 from advance 16
sweeps at advances 10, 16, 19 and 22), as an assertion, since a cover that
deep took more than 600 s. PDR decides each task in about 20 s. A cover task
reaches, within 8 cycles, an advance with a lane still ahead, a flush that
completes while frame markers wait, a sweep after AGE_FRAMES is lowered below
the count, and an advance that counts on while AGE_FRAMES is 0.

``make formal-bad`` runs both proofs on broken copies of the RTL, each of which
must fail on the assertion named:

==========================================================  ========  =======================
Broken copy                                                 Revision  Fails
==========================================================  ========  =======================
a credit returned with a beat sent counts only the credit   2         credit_count, step 5
beat 1 sends the upper half of the low word                 base      beat_data, step 6
the low word register also loads on the high load           2         beat_data, step 6
evict_free rises once the high words are loaded             base      free_exact, step 5
the sweep compares the count without the advance at hand    base      sweep_exact, step 4
a completed flush set also advances the frame               2         sweep_exact, step 4
a completed flush leaves lane 2's count alone               2         flush_last_exact, step 9
==========================================================  ========  =======================

Bundle crossing
---------------

A sixth proof covers the four-phase bundle crossing (formal/cdc_bundle.sv,
bound into vhm_cdc_bundle), which carries every configuration copy and
counter shadow: one instance in the top, two in RAY and two in the BANK. The
module is the same in both revisions, and the proof runs on both. Both clocks
are free inputs (SymbiYosys multiclock mode), so either side may run any
number of edges between two edges of the other, and both may rise together.
Either reset may start at any time, and each may end only once the crossing
is idle again. Each synchronizer must then have seen, at both stages, the
level of the flop that it copies since that level last changed, and after a
destination reset the source must have raised req again. The minimum reset
lengths in Grasse-VHM specification, section Minimum lengths, are derived to
give exactly that, and these two release rules are the proof's only
assumptions. Proved:

============  ================================================================
Assertion     Property
============  ================================================================
hold_still    the hold register changes only at a source edge that saw req and
              the synchronized ack both low
load_rule     the destination loads only at an edge that saw its reset
              released, the synchronized req high and its own ack low
load_stable   a load takes the word that the hold register held at the
              destination edge before, and the word stays until the next
              destination edge, so no load samples a changing hold register
============  ================================================================

load_stable is the crossing's safety, and the other two are the halves of the
handshake that give it. The proof is of the logic only. The delay from the
hold register to the destination flops is held to one clk period by the
crossing constraints. PDR proves each task in 10 to 11 s. A cover task reaches,
within 23 steps, a load, a second load of another word, and a load after a
reset of either side alone. It takes a 2-bit word and runs in 31 to 34 s
(with the 8-bit word of the prove tasks, 80 to 102 s). The times are those
of the ``make formal`` runs made when the proof was added.

``make formal-bad`` runs the proof on three broken copies of vhm_cdc_bundle.sv,
each on both revisions. They are the crossing's survivors of the sign-off
mutant draws (section Surviving mutants):

======================================================  ==========  =======================
Broken copy                                             Mutant      Fails, both revisions
======================================================  ==========  =======================
req_q stuck at 0 in capture, so the source reloads the  top 6       hold_still, step 9
hold register while req is high
req_sync stuck at 1 in take, so the destination loads   BANK 3      load_rule, step 6
while the synchronized req is low
!ack_q stuck at 1 in take, so the destination loads     RAY 6, 7    load_rule, step 14
again while its ack is high
======================================================  ==========  =======================

With hold_still and load_rule left out of the checker, load_stable alone
rejects the first two (steps 13 and 7, base revision) and is still proved
with the third, whose extra loads repeat the word just taken. The command
crossing that carries FLUSH (vhm_cdc_command) has no proof, and no mutant of
either draw survived in it.
