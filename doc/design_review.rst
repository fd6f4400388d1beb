=========================
Grasse-VHM design review
=========================

Before design work the plan was reviewed against the requirements alone, by
working concrete cases through it: area and pins against the floorplan,
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Only faults with a failing case were kept. DR-1 to
DR-11 come from that review, and DR-12 to DR-15 from a second reading of the
fixed plan. Every fix is part of Grasse-VHM specification.

The last column names the testbench run (by its plusargs) or the protocol
model that covers the case. The messages model checks the marker, flush and
credit messages between lanes, crossbar and BANKs. The pipeline model checks
the BANK pipeline, allocation and LRU engine cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An update hits block v in the cycle that v is chosen for idle or flush
       eviction. The copy misses its write, or v returns to the free list
       with a nonzero voxel and its move to the head relinks a freed block.
     - high
     - Every eviction runs through the allocation sequencer (hold behind,
       drain ahead), and every held update re-reads its bucket after the
       release, so none acts on an evicted block. An idle victim updated
       in the current frame is skipped, and a flush victim is evicted even
       if it was touched.
     - +test=idle, +test=flush, pipeline model
   * - DR-2
     - SRAMs are not reset, so about half the bucket slots start valid with
       random keys and are never evicted, and blocks start with random
       values. After a clk reset alone a stale entry for key K points at a
       block that the reset free list gives to another key.
     - high
     - After every clk reset the BANK clears the valid bits of all 32
       bucket words (32 cycles) before it grants credits. A block is zeroed
       when it is allocated and an LRU word is written whole when linked.
     - +test=resets
   * - DR-3
     - A fixed-latency frame tick reaches a BANK while 24 updates of the old
       frame still wait behind an allocation. The BANK advances, evicts as
       idle a block that one of them touches, and the key is split over two
       packets.
     - medium
     - Frame markers travel in band through every lane's queues, and a BANK
       advances only after the marker of every lane.
     - +test=idle, messages model
   * - DR-4
     - The throughput budget used the mean BANK load. The 16 samples of a ray
       fall in about six blocks, two random hash bits give the busiest BANK
       about 8 of them, and neighbouring points repeat the imbalance. Raster
       points on a wall reached only 0.66 to 0.69 updates per cycle per lane
       with no misses at all.
     - high
     - The bank of a key spreads face-adjacent blocks over the BANKs, RAY
       reads windows of 64 points in bit-reversed order, and a bank-load
       model of the workload sets queue depths and the allocation budget.
     - +test=workload (the sub-sampled scan +test=sparse is a listed miss)
   * - DR-5
     - A ring node has one ring_clk cycle between the address and data bytes,
       but a clk-domain value needs a synchronized handshake of several. A
       16-bit counter read in two packets tears on a carry.
     - medium
     - Continuously refreshed ring-domain shadows, a whole-value capture on
       the low-byte read, and a stated maximum age of 13 ring_clk cycles.
     - +test=ring
   * - DR-6
     - A ring reset clears a toggle flop, so whether the clk side reloads the
       defaults depends on the parity of earlier transfers, and a flush
       toggle falling from 1 starts a second flush. After a clk reset alone
       RAY takes points before its configuration copy has landed.
     - high
     - A four-phase configuration transfer that always runs after the ring
       domain leaves reset, pts_tready low until the copy lands, and
       commands that act on a rising request only.
     - +test=resets, +test=crossings
   * - DR-7
     - A node that leaves reset after the node and operation bytes of a
       packet reads the next bytes as node and operation, which can form a
       FLUSH write, and back-to-back packets stay shifted.
     - medium
     - An idle cycle between packets, and a node that leaves reset disarmed
       until it sees valid low. The rest of a cut packet is then too short
       for any node to act on, and the master times out.
     - +test=crossings, +test=ring
   * - DR-8
     - The LRU macro has one port and no write mask, so a move to the head
       takes about 8 port cycles. An allocation one cycle into a move waits
       7, and the allocation reaches 15 to 17 cycles.
     - medium
     - Allocation has priority over moves not yet writing, pending moves are
       held in flops, and the pipeline waits only for the victim's
       back-pointer and its own writes. The schedule gives a hit 6 to 11
       cycles after the miss against a budget of 12.
     - +test=pool, pipeline model
   * - DR-9
     - Four 100 um BANKs and three 12 um channels are 436 um before margins,
       more than a 400 um outline, and the BANK was oversized.
     - medium
     - The BANK is sized from its macros and cells (about 90 um), and the
       top's height is four BANKs, three channels and two margins, about
       450 um.
     - the floorplan check in CI (no bench run)
   * - DR-10
     - Choosing LANES by cell count alone can give 5. Five lanes need 3.0
       updates per cycle from four BANKs, RAY peaks at 4 samples per cycle,
       and the cycle model gave 0.52 to 0.56 per lane.
     - high
     - LANES is chosen among the values that reach 0.6 per lane in the
       bank-load model, nearest the planned size.
     - +test=workload
   * - DR-11
     - blk\_ carries one 5-beat packet every 5 cycles. With all four BANKs
       evicting and one packet slot each, a slot frees once every 20 cycles
       and an allocation costs about 20.
     - medium
     - Two packets of buffering per BANK (eviction buffer and merge buffer),
       and a stated limit of 0.2 evictions per cycle at blk\_.
     - +test=flush, +test=stall
   * - DR-12
     - An LRU move aborted by an allocation corrupts the list when it
       restarts. With the list H O P B N T, B is being moved when an
       allocation evicts T and links X. The restarted move writes P and
       then B from a stale word, which leaves B P N and loses X, H and O.
     - high
     - A move that has made its first write finishes before any other list
       change, and the tail's back-pointer is kept in flops.
     - +test=pool (CHECK R2-1), pipeline model
   * - DR-13
     - A flush leaves accepted data in the map. Buffered points re-allocate
       a block after it was flushed, and a victim touched meanwhile is
       skipped.
     - high
     - The flush travels in band behind every accepted point. Each BANK
       flushes after the flush marker of every lane, evicts touched blocks
       too, and reports completion.
     - +test=flush (CHECK R2-2), messages model
   * - DR-14
     - After a clk reset in mid-frame, the rest of the frame's points would
       be traced from an origin that the reset lost.
     - medium
     - RAY discards points until the first origin beat after a clk reset and
       counts them.
     - +test=resets (CHECK R2-3)
   * - DR-15
     - An age class written only on touch cannot identify the oldest block,
       since a stored stamp of low frame bits wraps.
     - medium
     - The class is cleared on touch, and a background sweep increments it
       every AGE_FRAMES frames, saturating at 7. It is shown in the eviction
       header.
     - +test=age (CHECK R2-4)

One point was noted that is not a fault of the plan. The kit's register-file
models are single-port and OR their writes, and fakeram7_64x28 ships no
model, so the project writes its own behavioural SRAM models.

Revision 2
==========

The specification of revision 2 (Grasse-VHM specification, section Revision
with ECOs, and Grasse-VHM interface, section Revision 2) was reviewed in the
same way, on the requirements and the specification alone, by working
concrete cases through it cycle by cycle. It kept eleven faults. Eight of
them (DR-16 to DR-18, DR-20 to DR-23 and DR-25) lay wholly or partly in the
revision 1 text, and there the fix states what the frozen RTL does, since it
stays as it is. Severities follow the scale above, with low for an editorial
fault. The runs in the last column are runs of the revision 2 testbench,
listed in Grasse-VHM specification, section Tests of revision 2. Each of them
passes on the revision 2 RTL and fails on the revision 1 RTL, except
+test=rev2_window_flush, which never reached the case of DR-16 in 100 trials
and stands as a listed miss in signoff/pending. ``make formal`` later proved
that case unreachable in the RTL (Grasse-VHM verification, section Proofs on
the RTL): the fix's first sentence holds, and the sequence that its other
sentences give cannot occur.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - The last flush marker passes update U on its re-probe, and U's full
       window is found next. Under the window schedule U re-reads at cycle 4
       and writes its voxel before the flush evictions can start, so the new
       block's flush packet holds +6, not the all-zero packet that both
       documents give.
     - high
     - The BANK holds stages 1 to 3 from its last flush marker until
       flush_done, which the frozen sequencer already does and the Flush
       section now states. The window eviction runs first, the flush takes
       the new block as an all-zero packet (reason 2, current frame), and U
       allocates again after flush_done. DROPS counts 1.
     - +test=rev2_window_flush (listed miss); make formal proves the case
       unreachable
   * - DR-17
     - With AGE_FRAMES = 0, block X (way 0 of bucket 0, stamp F-2) is updated
       in frame F, and a new key fills the window 3 cycles later, before X's
       move has written. The header stamp is F-2, but F if the window came a
       few cycles later.
     - high
     - Revision 1 is stated as it is (a victim updated in the current frame
       carries the current frame or the frame of its previous move). In
       revision 2 the sequencer samples the victim's touched bit and then
       takes the current frame, so every header carries the frame of the
       block's last update, or of its allocation if it has had none.
     - +test=rev2_window_stamp
   * - DR-18
     - AGE_FRAMES = 10 and 15 advances since rst_n, then AGE_FRAMES is
       written 3. The documents give sweeps at 18 and 21, at 16, 19 and 22,
       or only after the counter wraps. A ring reset alone gives the same
       question.
     - high
     - The rule of the frozen RTL is stated: an 8-bit count of advances
       since the last sweep, kept through a ring reset. An advance sweeps
       when AGE_FRAMES is not 0 and the count plus one, modulo 256, is at
       least AGE_FRAMES, so the example sweeps at 16, 19 and 22.
     - +test=rev2_age_schedule
   * - DR-19
     - After 12 frames at AGE_FRAMES = 4 a slot has class 3. AGE_FRAMES is
       set to 0, and the window's victim is that slot, not way 0 of bucket 0
       as the interface said.
     - medium
     - Way 0 of bucket 0 is promised only with AGE_FRAMES = 0 since the
       last clk reset. Classes raised earlier stay until a first touch,
       eviction or clk reset.
     - +test=rev2_age_schedule, +test=rev2_window
   * - DR-20
     - RANGE_MAX = 24 in continuous traffic and a ring reset alone. The
       register reads 0, but RAY's working copy loads only at an idle
       landing, so far points are still dropped, against the reset table.
       STEP behaves the same way in revision 1.
     - high
     - The reset table states the frozen rule for STEP: RAY takes the default
       only at a landing while its datapath is idle. RANGE_MAX now loads as
       each frame token leaves the range stage, so the default 0 applies to
       every frame whose origin beat is accepted more than 7 ring_clk cycles
       after ring_rst_n rises.
     - +test=rev2_range_update
   * - DR-21
     - RANGE_MAX = 24 written in mid-frame, with bursts of 64 points and gaps
       of 30 clk cycles. A gap holds a landing only sometimes, so the new
       value applies after the first, second or a later gap, and "idle" and
       "pause" are not defined.
     - high
     - For RANGE_MAX, one value per frame, and the new value for every frame
       whose origin beat is accepted more than 10 ring_clk cycles (80 clk
       cycles) after node 1 takes the data byte. For STEP in revision 1,
       idle is defined (reader, output register, 16 stages and lanes empty)
       and the new value is in use after 75 idle clk cycles in a row.
     - +test=rev2_range_update
   * - DR-22
     - The list runs A, B, C and the window victim is B (P = H). Built from
       the word read at cycle 4, the cycle 7 write of H would put A.next back
       to B. With N the tail, the tail word in flops would keep its old prev.
     - high
     - The frozen LRU engine already handles both, and the specification now
       says how. The head write takes its next field from the cycle 5 write
       when P is the head, and the tail word in flops follows every write to
       the tail's block.
     - +test=rev2_lru_alias
   * - DR-23
     - A window eviction claims v, and the last frame marker reaches stage 3
       at about cycle 6, before the claimed move writes v at cycle 8. The
       revision 1 sections let the frame advance, so v would be stamped with
       the next frame.
     - medium
     - The frozen rule is stated in section Frames and idle eviction: the
       last frame marker waits in stage 3 while any move is pending and
       holds stages 1 to 3 and the FIFO behind it.
     - +test=rev2_frame_wait
   * - DR-24
     - Way 2 of bucket 0 has class 3 and is updated one cycle ahead of U,
       which evicts it with class 0 in its header. Four cycles ahead, U
       takes another slot. The gap comes from crossbar arbitration, which
       the ports do not show, and the interface did not say what a model can
       check.
     - medium
     - The interface says that the choice uses the classes as read, that a
       block updated by one of the few updates around U can be chosen with
       class 0, and that a model checks the merged map. The victim itself is
       checked where no read can be stale.
     - +test=rev2_window
   * - DR-25
     - Reading POINTS_DROPPED low, POINTS_IN low and then POINTS_DROPPED high
       returns either counter's high byte, depending on whether the capture
       is one per node or one per counter.
     - medium
     - Every 16-bit register has its own high-byte capture, as in the frozen
       RTL, and the interface gives this case as its example.
     - +test=rev2_ring
   * - DR-26
     - Steps V0 to V3 were used but not defined, and the victim entry was
       read at V0 against cycle 1 of the schedule. The case table left stage
       1 out of the updates held behind the window.
     - low
     - The text uses the schedule's cycle numbers, and the row reads "in
       stage 1 or 2 or in the FIFO".
     - none (text only)
