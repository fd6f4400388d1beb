Bank-load model run
===================

The bank-load model (``model/bank_load.py``) sets LANES and checks the crossbar's credit counts and
the BANK's allocation budget before the BANK RTL is fixed. It runs RAY's lanes, the per-(lane, bank)
queues with their arbiters and the four BANKs cycle by cycle, and it drives the reference map
(``model/vhm_ref``) with every update that a BANK takes, so hits, allocations, LRU victims and drops
are those of the real bucket and pool sizes.

How it was run
--------------

.. code-block:: sh

   python3 model/bank_load.py --frames 6 --start 140                 # main table, 2 processes
   python3 model/bank_load.py --frames 6 --start 140 --lanes 4 --alloc 12 \
       --queue 8 --credits 16 --jobs 1                              # one of the credit checks

The main table took 2 min 17 s on two processes, about 30 s per configuration.

The workload is the synthetic handheld scan of ``model/vhm_ref/workload.py``, frames 140 to 145
(4.7 s into the scan, with surfaces from 1.4 m to 3.6 m away).
Those six frames hold 226,487 points and 3,623,792 updates. Every sample is emitted, because no
surface comes within the 15 cm that 16 samples of 0.5 voxel span. Each BANK's pool of 64 blocks
fills within the first few hundred points and then evicts about 3,700 blocks a frame, so the
steady window (5% to 95% of the committed updates) is all eviction traffic.

=======================  ==========================================================
Camera                   time of flight, 224 x 172 pixels, 60 degrees horizontal
Rate, range              30 frames/s, 0.1 m to 4.5 m valid
Range noise              2 mm + 0.5% of range (Gaussian), 2% of pixels invalid
Voxel, block             2 cm, 8 cm (4 x 4 x 4 voxels)
Room                     5.0 x 4.0 x 2.6 m with a table, shelf, bed and cabinet
Hand motion              0.5 m/s loop of 0.4 m radius at 1.4 m height, 45 deg/s pan
                         with a 15 degree sway, pitch -12 +/- 6 degrees, roll +/- 3
                         degrees, 5 mm tremor (1.6 degrees/frame mean, 3.2 peak)
Point order              raster, windows of 64 read bit-reversed
STEP, deltas             8 (0.5 voxel), +6 hit, -3 free, clamp +/-100, no idle eviction
=======================  ==========================================================

What the model assumes
----------------------

The geometry issues one point every ceil(16/LANES) cycles into a two-point buffer in front of
every lane, and only while every lane has room. Each lane steps one sample a cycle and stalls when
it holds no credit for the sample's BANK. An update reaches the arbiter 2 cycles after the lane
register and the BANK port 2 cycles after the arbiter picks it, 4 cycles in all, and credits come
back 2 cycles after the pop at both the queue and the BANK FIFO. This makes the lane credit loop
exactly 4 cycles long, so 4 credits are the fewest that let one lane feed one BANK every cycle.

A BANK takes one update a cycle on a bucket-0 hit, two on a bucket-1 hit or a drop, and 2 + A on an
allocation (both probes, then A cycles in which it takes nothing). A victim needs one of the BANK's
two packet slots, and the allocation waits while both are full. The merge puts one packet on
``blk_`` every 5 cycles, round robin over the BANKs, and a slot frees when its packet has left.

Results
-------

Busiest BANK's share of the updates over windows of consecutive points (the ideal is 0.25):

==============  ======  ===============
Window          Mean    99th percentile
==============  ======  ===============
4 points        0.371   0.531
16 points       0.310   0.402
64 points       0.294   0.378
==============  ======  ===============

Steady-window figures with 4 credits per queue and 8 per BANK. "Peak" is RAY's own limit,
16 / (ceil(16/LANES) x LANES). Queue, FIFO and slot columns give the deepest occupancy seen.

=====  ==  ========  =====  ===========  =====  =====  ======  =====  ====  =====  ============
LANES  A   Per lane  Peak   Alloc/upd.   Hit 0  Hit 1  Drop    Queue  FIFO  Slots  Lane stalls
=====  ==  ========  =====  ===========  =====  =====  ======  =====  ====  =====  ============
3      12  0.810     0.889  0.0062       0.936  0.057  0.0012  4      8     2      6.0%
3      16  0.792     0.889  0.0062       0.936  0.057  0.0012  4      8     2      7.6%
3      20  0.772     0.889  0.0062       0.936  0.057  0.0012  4      8     2      9.5%
4      12  0.706     1.000  0.0062       0.936  0.057  0.0011  4      8     2      21.8%
4      16  0.688     1.000  0.0062       0.936  0.057  0.0011  4      8     2      23.5%
4      20  0.669     1.000  0.0062       0.936  0.057  0.0011  4      8     2      25.2%
5      12  0.556     0.800  0.0062       0.936  0.056  0.0012  4      8     2      16.8%
5      16  0.542     0.800  0.0062       0.936  0.056  0.0012  4      8     2      18.2%
5      20  0.527     0.800  0.0062       0.936  0.056  0.0012  4      8     2      19.7%
=====  ==  ========  =====  ===========  =====  =====  ======  =====  ====  =====  ============

No allocation ever waited for a packet slot. The eviction stream runs at 0.0062 x 2.8 = 0.018
packets a cycle at four lanes, under a tenth of the 0.2 that ``blk_`` carries.

Credit counts at LANES = 4 and A = 12:

==========  ============  ============  ========
Queue       BANK credits  Lane buffer   Per lane
==========  ============  ============  ========
4           8             2 points      0.706
4           8             1 point       0.697
4           8             4 points      0.715
8           8             2 points      0.745
4           16            2 points      0.725
8           16            2 points      0.756
==========  ============  ============  ========

Five lanes with 8 credits per queue and 16 per BANK reach 0.595, still short of 0.6.

Choice of LANES
---------------

Three and four lanes reach 0.6 updates per cycle per lane at every allocation cost tried, and five
lanes miss it even with doubled credits. The BANKs set that limit: over four points the busiest
BANK takes 37% of the updates on average, so the four BANKs together commit at most about 2.7
updates a cycle over such a stretch, and the queues only partly smooth this over longer windows. Of the passing values, four
lanes come nearest the planned 112,000 cells (RAY 22,000, four BANKs 80,000, top 10,000), against
about 107,500 at three lanes (RAY 20,000, and the top about 7,500 if all of it scales with the
12 queues). **LANES = 4** stays.

At four lanes, 4 credits per queue and 8 per BANK give 0.706, a margin of 18% over the target, and
doubling both gains only 7%, so the credit counts are enough. The 12-cycle allocation budget is
enough with room to spare, because one update in 160 allocates. Each 4 cycles added to an
allocation cost about 0.018 per lane, and even 20 cycles leave 0.669.

About one update in 900 is dropped on a full probe window. Once a block's eight slots are full,
every later update to that block drops until an eviction frees one of them. With 64 blocks
resident in 128 slots, a full window of two buckets is not rare. The victim-choice ECO addresses
it.

What the model leaves out
-------------------------

* The LRU engine's move-to-head cycles on the single-port macro. A is taken to cover the whole
  allocation, including the re-probe of the held updates and the stall for the back-pointer.
* Forwarding and the stage-2 hazard checks, which cost no cycles by design.
* Backpressure on ``blk_`` (``blk_tready`` is always high), idle eviction and flush.
* The points port and RAY's geometry latency. The point buffer is never empty, so windows never
  close on the 64-cycle time-out.
* Frame markers cost one lane cycle and one BANK cycle each, like an update.

The figures rest on one workload and one seed. They are model estimates until the bench measures
``FIGURE lane_updates_per_kcycle`` on the RTL.
