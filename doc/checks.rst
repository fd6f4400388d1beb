==============================
Grasse-VHM own sign-off checks
==============================

The signoff command judges function, timing, layout and power at every level.
A few targets of the specification fall outside what it measures, and we
check those with short scripts of our own in checks/. They run on the same
databases that sign-off reads, and ``make signoff-own`` runs all of them and
lists each one as PASS or FAIL. A check that cannot run (a missing tool, file
or report section, a line it cannot parse, a crash or a time-out) fails. A
failed check with a row in signoff/pending is listed as OPEN, as sign-off lists
its own pending items, and only an unlisted failure fails the target.

=====================  ===================================================  ===============================
Target                 What it checks                                       Limit
=====================  ===================================================  ===============================
checks-xcheck          no control output of vhm_top unknown after reset     no X or Z
checks-xcheck-netlist  the same on the three levels' netlists               no X or Z
checks-scan-LEVEL      a pattern shifted through every chain comes out      the chain's length and
                       after exactly the chain's length                     inversion
checks-levels-LEVEL    utilization and SLVT share, and at the top the       46% (BANK) and 54% (RAY) within
                       channels                                             4 points, SLVT 25%, 12 um
checks-clocks-LEVEL    clock insertion delay and skew after the tree, and   figures only, and at the top
                       at the top the clock figures below                   as listed below
checks-flat-timing     setup and hold of the top with the blocks' netlists  no negative slack
                       and every level's parasitics, func and shift, slow
                       and fast
checks-ir              static IR drop of the top and a partition added      3% per rail
checks-clock-slew      no SDC limits clock-path slew                        no such limit
checks-inputs          every input of the revision's checks is there, and   none missing
                       no Liberty list names the other revision's files
signoff-own-eco        every check of signoff-own on revision 2             the same limits
=====================  ===================================================  ===============================

LEVEL is bank, ray or top.

The databases are picked by ``CHECKS_STAGE``, which is ``final`` for sign-off
(build/flow/NAME/final.odb) and can be set to ``placed`` while the flow has
not reached the end. Every input is a make variable that can be pointed
elsewhere: ``CHECKS_FLOW_NAME`` and ``CHECKS_SIGNOFF_NAME`` (the level's flow
and sign-off folders), ``CHECKS_DB_NAME``, ``CHECKS_CHAINS_NAME`` (the flow's
chain report), ``CHECKS_LIBS_NAME``, ``CHECKS_SDC_NAME``,
``CHECKS_REPORT_NAME`` (the level's sign-off report.json) and ``CHECKS_RTL``
(rtl/), with NAME one of vhm_bank, vhm_ray and vhm_top. ``CHECKS_TIMEOUT``
(900 s) bounds every tool run. Output goes to build/checks.

``make signoff-own-eco`` runs the same checks with the same limits on
revision 2, and any single check does so with ``CHECKS_REVISION=2`` (for
example ``make checks-ir CHECKS_REVISION=2``). The databases, chain reports
and Liberty lists then come from build/flow/NAME_eco, the sign-off reports and
parasitics from build/signoff/NAME_eco, and the RTL from the patched copy in
build/rev2/rtl that ``make rev2-rtl`` writes. The netlists are written from
the revision 2 databases, and the top's clock figures and flat timing read
vhm_top_eco with every level's revision 2 parasitics. The top's Liberty list
names the blocks' revision 2 views. Output goes to build/checks_eco, and the
summary says that it covers revision 2. Rows in signoff/pending apply under
the same check names.

Before the checks, signoff-own-eco runs checks-inputs, which prints every
input that is missing. A missing input fails the target even when the check
that reads it has a pending row, since a check that never ran must not stand
as open. checks-inputs also fails when a Liberty list names a file in the
other revision's flow folders, because the top would then be timed against
the wrong blocks without any error.

``make checks-bad`` runs each check on a bad input kept in tests/cases and
passes only when every check fails, and fails for the fault that was planted.

Four-state check after reset
============================

A short Icarus simulation (``iverilog -g2012``) of vhm_top holds rst_n low for
64 clk cycles and ring_rst_n low for 16 ring_clk cycles, both from time zero,
which are the minimum lengths of the specification. Every input is driven to a
known value, with the valid inputs low. From the release of the later reset
the testbench samples between clock edges, for 600 clk cycles:

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Signal
     - Clock
     - Sampled
   * - pts_tready, blk_tvalid, blk_tlast
     - clk
     - always
   * - blk_tdata
     - clk
     - while blk_tvalid is high
   * - scan_out[23:0]
     - clk
     - always
   * - RAY's lane_valid, lane_credit and flush_req
     - clk
     - always, at the partition's ports
   * - RAY's lane_data of each lane
     - clk
     - while the lane's lane_valid is high
   * - each BANK's upd_valid, upd_credit, evict_tvalid, evict_tlast, evict_credit and flush_done
     - clk
     - always, at the partition's ports
   * - each BANK's upd_data and evict_tdata
     - clk
     - while upd_valid or evict_tvalid is high
   * - ring_out_valid
     - ring_clk
     - always, at the top and at every partition
   * - ring_out_data
     - ring_clk
     - while ring_out_valid is high

It also sends an origin beat and four points, and 16 ring_clk cycles after
ring_rst_n rises it reads the top's ID and BANK3's RESIDENT, a clk-domain
value read through its shadow. The run fails on any unknown sample, and also
when a beat is not taken or a ring read does not return, since the traffic
would then go unchecked.

The RTL run uses the SRAM models in rtl/models and a model of the kit's clock
gate (the enable is latched while CLK is low, and GCLK is CLK and the latch).
Memory contents start unknown. The netlist run reads each level's netlist,
written from its database, with cell models generated from the kit's Liberty
files by Yosys (``read_liberty``), which leaves out the clock gates, so the
same clock-gate model is added for each of them.

Note that Icarus 13 reads a package constant that is passed straight to a
port as Z, and cannot elaborate a generate loop in which a genvar comparison
drives an input port (``.hit_lane (lane == 0)``). The RTL passes such values
through a local parameter.

Scan shift
==========

The netlist of a level, written from its database, runs in Verilator with the
same cell models. ASAP7's scan flop has only QN, so a chain of N flops inverts
when N is odd. With scan_en high, the chains on clk shift first while ring_clk
stays low, and then those on ring_clk while clk stays low, each at 10 ns, so a
chain that strays into the other clock's domain stops. Every chain gets its
own pseudo-random sequence for its domain's longest chain plus 128 shifts.
For each chain the testbench finds the delay at which scan_out repeats scan_in
and its polarity, and the check passes when both equal the length in the
flow's chain report (scan_chains.txt beside the database) and its parity. Before the simulation the script counts the scan flops
under the level's top module, through the partitions at the top, and fails if
the count differs from the sum of the chain lengths or if any flop has no
scan input.

At the top, chains 0 to 3 are the top's own, 4 to 7 run through RAY and
4b + 8 to 4b + 11 through BANK b, so their lengths come from the top's, RAY's
and the BANK's chain reports.

Floorplan targets
=================

``checks/levels.tcl`` reads a level's database in OpenROAD:

* Utilization is the area of cells, taps and macros over the core, leaving
  out fill and decap, as sign-off counts it. BANK must be within 4 points of
  46% and RAY within 4 points of 54%, the tolerance that the flow's placement
  check uses. The top follows its blocks and has no target.
* SLVT share is the number of standard cells whose master is SLVT over all
  standard cells, leaving out fill, taps and decap. It must be at most 25% at
  every level, which keeps the whole design within the limit too.
* At the top, the four BANKs must form one column. The channel between two
  neighbouring BANKs and the spine between RAY's east edge and the bank
  column are measured between the blocks' outlines and must be at most 12 um.

Clock insertion delay and skew
==============================

``checks/clocks.tcl`` reads the database with the slow corner's Liberty and
the level's functional SDC, with sign-off's slow extraction of the final
layout or else parasitics estimated from placement. It propagates the clocks
and reports, for each clock,
the earliest and latest arrival at the clock pins of its registers and macros
and their difference. The specification sets no limit on either figure, so
they are reported and not judged. The check fails when the figures are not
available, that is before clock tree synthesis or when the report cannot be
parsed. The tree counts as built when at least 90% of the clock pins sit on
the nets that the tree builder names clknet_*, and no net drives more than
100 of them.

Clock figures of the top
------------------------

The top's tree must reach its own registers within a narrow window and
deliver each block's clock so that the block's registers, behind the block's
own tree, land near the top's registers. ``make checks-clocks-top`` therefore
also runs ``checks/clock_figures.tcl`` (target checks-clock-figures) on the
routed top. Each corner and mode is read in an OpenROAD session of its own,
with that corner's kit Liberty, the blocks' views of that corner
(vhm_ray_slow.lib and vhm_bank_slow.lib at SS, \*_typical.lib at TT,
\*_fast.lib at FF) and sign-off's extraction of that corner
(build/signoff/vhm_top/parasitics). With several corners loaded in one
session the arrivals at the blocks' pins mix the corners' delays. The mode's
SDC is read as sign-off reads it after the tree, so the clocks propagate.

=========================  =============================================  ====================  ==============
Figure                     Measured                                       Where                 Limit
=========================  =============================================  ====================  ==============
register spread            latest minus earliest clock arrival at the     func, SS (late) and   60 ps
                           top's own registers, clk and ring_clk          FF (early)
block offset               each block's clock pin arrival plus its        func, SS and FF       30 ps either
                           view's insertion delay, against the mean of                          way
                           the top's registers, clk and ring_clk
block clock pin slew       clk and ring_clk of u_ray and u_bank0 to       SS, TT and FF, func   40 ps
                           u_bank3, the worse of rise and fall            and shift
hold buffers               instances named hold<N>                        the database          2,000
=========================  =============================================  ====================  ==============

The limits are the make variables CLOCK_SPREAD_PS, CLOCK_BLOCK_OFFSET_PS,
CLOCK_PIN_SLEW_PS and HOLD_BUFFERS_MAX, with the defaults above. The top's
registers leave out clock gates and the blocks. A block's insertion delay is
the rising value of the max_clock_tree_path arc of its clock pin at SS and of
the min_clock_tree_path arc at FF. The hold repair names every buffer it adds
hold<N>. The clock tree's buffers, delay buffers and dummy loads (clkbuf\_,
delaybuf\_, clkload) and the register clock buffers added after the tree are
counted apart and printed without a limit.

Every figure prints one ok or FAIL line with its value, and each session
prints its wall time. The check fails on any figure over its limit, and also
when a figure cannot be measured: a missing database, SDC, Liberty file or
SPEF, a block without a view, a view without the arc, a pin without an
arrival or a slew, or a limit that is not a number. CLOCK_DB, CLOCK_LIBS (the
slow corner's list, from which the others are derived by name),
CLOCK_SPEF_PATTERN and CLOCK_SDC_PATTERN (% for the corner or the mode),
CLOCK_CORNERS and CLOCK_MODES point it elsewhere.

On the final top the check fails. ASAP7 has one set of extraction rules, so
the three SPEF files are the same and the slews differ only by the cells'
corners.

==========================  ======================================================
Figure                      Final top
==========================  ======================================================
clk spread                  131.1 ps at SS (572.6 to 703.7 ps, mean 642.6 ps),
                            93.7 ps at FF (313.5 to 407.3 ps, mean 355.5 ps)
ring_clk spread             7.1 ps at SS (mean 235.5 ps), 5.2 ps at FF
                            (mean 121.2 ps)
clk block offset, SS        u_ray -67.9, u_bank0 -46.4, u_bank1 -41.6,
                            u_bank2 +8.2, u_bank3 -62.9 ps
clk block offset, FF        u_ray -13.4, u_bank0 -27.6, u_bank1 -35.9,
                            u_bank2 +0.3, u_bank3 -37.2 ps
ring_clk block offset, SS   u_ray +16.1, u_bank0 +39.5, u_bank1 +14.4,
                            u_bank2 +17.4, u_bank3 +45.7 ps
ring_clk block offset, FF   u_ray +34.8, u_bank0 +39.0, u_bank1 +16.2,
                            u_bank2 +19.2, u_bank3 +44.5 ps
clk pin slew, SS/TT/FF      u_ray 148.0/147.8/151.5, u_bank0 29.5/24.5/22.9,
                            u_bank1 19.2/14.5/12.7, u_bank2 26.3/22.4/21.1,
                            u_bank3 28.1/24.4/23.1 ps
ring_clk pin slew,          u_ray 95.6/88.0/85.2, u_bank0 117.2/112.5/111.2,
SS/TT/FF                    u_bank1 52.3/44.5/41.7, u_bank2 68.7/58.9/54.9,
                            u_bank3 136.8/131.0/129.3 ps
hold buffers                11,717 (1,494 clock-tree cells apart)
==========================  ======================================================

The slews are the same in func and shift. Each session took 17 to 21 s
with 4 threads.

Flat timing across the levels
=============================

OpenSTA (``sta``) links the top's netlist with RAY's and the BANK's netlists,
each written from its final database, in place of their timing views. The
top's parasitics are read onto the top and the blocks' onto each instance
(``read_spef -path``, all four copies of the BANK from the BANK's file), from
sign-off's extraction at the same corner (SS.spef, FF.spef). The top's SDC of
the mode is read as sign-off reads it after the tree, so the clocks propagate
through the blocks' own trees, and the memories, which have one typical view,
take the blocks' 10% derate. Each of func and shift runs at the slow and the
fast corner, with only that corner's libraries loaded; the check fails on any
negative setup or hold slack, and prints the worst path of each.

The top's port delays count from the clock arrival at one register, the one
nearest the mean arrival of the registers (``at_mean_arrival`` in the SDC).
Sign-off reads the blocks as timing views, so its mean takes in the top's own
registers only. In the flat netlist the blocks' registers would join the mean
and move the reference by tens of picoseconds. While the SDC is read, the
script therefore lists register clock pins for the cells of the top's own
netlist alone, and the crossing constraints, which look registers up by clock,
still see every register. The constraints as read are written next to the log
(func.slow.sdc and so on). Every reference pin in them must be a clock pin of
one of the top's own registers, or the check fails, and the script prints the
pins. On the final top they are sign-off's registers for ring_clk. For clk
they are registers of the same merge buffer (FF) or crossbar queue (SS) as
sign-off's, and their clock arrives within 1.6 ps of it. With the blocks'
registers counted, the clk reference had come 29 ps early at SS, and the
ring_clk reference was a register in RAY, 30 to 47 ps late.

Hold into a block reads worse flat than through the block's view. The view's
check arcs hold the block's clock latency to the register and its data delay
at nominal values, because the timing model is written without the 5%
derates, while the flat netlist derates both. On BANK2's ``upd_data`` inputs
this costs 10.4 ps at FF and 18.0 ps at SS.

On the BANK alone (vhm_bank as the top, its own SDC) the script reads setup
+178.9 ps at SS and hold +9.5 ps at FF, where sign-off reads +180.4 and +9.4.

IR drop across levels
=====================

The drops of the levels add, so the 3% limit per rail is split into 1.5%
at each partition and 1.5% at the top. Sign-off holds every level to its
share. ``checks/ir_split.py`` reads ir_drop_pct from the sign-off report of
each level and adds the top's figure to the worst partition's, which must stay
within 3%. Each figure is the level's worst rail, so the sum bounds the drop
on either rail. A report without the ir check or the figure fails as not
available.

Clock-path slew
===============

No SDC of the project sets ``set_max_transition -clock_path``. Slew on the
clock tree is held by the Liberty limits and by sign-off's clock and
electrical checks, so no measurement of our own is needed. checks-clock-slew
fails if such a limit appears in constraints/, so that a measurement at every
clock-tree pin, corner and mode is written before the limit is relied on.

Results before the final layout
===============================

The flow has placed all three levels and has taken the BANK on through clock
tree synthesis and global routing (``CHECKS_STAGE=grt``). The other rows are
on the placed databases (``CHECKS_STAGE=placed``). The flow was rerun between
some of these runs, so the BANK's figures come from more than one placement.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Check
     - Input
     - Result
   * - four-state
     - RTL
     - pass, 19,181 samples, none unknown
   * - four-state
     - placed netlists of the three levels
     - fail, 599 samples of scan_out unknown (see below), every other
       signal known
   * - scan shift
     - BANK
     - pass, chains of 672, 672, 672 and 200 flops
   * - scan shift
     - RAY
     - pass, chains of 1,687, 1,687, 1,687 and 103 flops
   * - scan shift
     - top, with RAY and four BANKs
     - pass, 24 chains and 20,588 flops, the longest 2,162
   * - levels
     - BANK
     - pass, utilization 44.7%, SLVT 14.2% of 10,340 cells
   * - levels
     - RAY
     - pass, utilization 50.4%, SLVT 11.7% of 44,941 cells
   * - levels
     - top
     - pass, SLVT 4.3% of 14,475 cells, BANK channels 9.96, 10.30 and
       9.96 um, spine 11.99 um
   * - clock figures
     - every placed level
     - not available, no tree is built yet
   * - clock figures
     - BANK after global routing
     - insertion delay 158 to 226 ps and skew 68 ps on clk, 61 to 74 ps and
       14 ps on ring_clk (parasitics estimated from placement)
   * - levels, scan shift
     - BANK after global routing
     - pass, utilization 47.6%, SLVT 11.7% of 12,097 cells, chains as placed
   * - IR across levels
     - sign-off reports
     - not available, no level has been signed off yet
   * - clock-path slew
     - constraints/
     - pass, no clock-path limit

In the RTL every partition ties scan_out low, so only the netlists show what
scan_out does in function. Each chain ends on whichever flop the stitching
places last, and several of them end on flops without reset: the top's
chains 1 and 2 on eviction merge buffer words, every BANK's chains 0 and 1 on
LRU engine words, and RAY's chains 0 to 2 on pipeline registers. Their
scan_out bits stay unknown until those flops are first loaded. RAY's became
known once the points had passed, while the top's and the BANKs' were still
unknown at the end of the 600-cycle run.

Bad inputs
==========

===================  ===================================  ===========================================
Check                Bad input (tests/cases)              Seen to fail with
===================  ===================================  ===========================================
four-state           checks_xcheck_sync.sv, a             every control output unknown after reset
                     synchronizer whose output reads one
                     stage past its chain
scan shift           checks_scan_bad.v and its chain      chain 0 stopped by a flop on ring_clk,
                     report, a 12-flop netlist            chain 1 of the right length with the wrong
                                                          polarity, chain 2 one flop short
levels (top)         checks_levels_bad.tcl, a made-up     BANK channels of 20 um, a 30 um spine, SLVT
                     top database                         100%
levels (BANK)        checks_levels_bad.tcl, a made-up     utilization 0.1%, SLVT 100%
                     BANK database
clock figures        the same BANK database with          no tree is built (150 registers on one net)
                     checks_clocks_bad.sdc
top clock figures    checks_clock_top.tcl, a made-up top  at SS a spread of 113.3 ps, BANK0's registers
                     with one flop behind six buffers     +387.3 ps off the mean, 437.1 ps of slew at
                     and a BANK clock pin of 200 fF,      its clk pin and 3 hold buffers over a limit
                     checks_clock_top.sdc and .spef,      of 2. At FF no min_clock_tree_path arc in the
                     checks_clock_bank_slow.lib and       fast view. With a SPEF name that does not
                     checks_clock_bank_fast.lib           exist, no parasitics file
IR across levels     checks_ir_top.json,                  1.31% and 1.82% add up to 3.13%
                     checks_ir_bank.json,
                     checks_ir_ray.json
flat timing          checks_flat_bad.v with                setup -53.1 ps and hold -17.3 ps at the
                     checks_flat_bad.func.sdc, a block     slow corner
                     path under a 20 ps clock
flat reference       checks_flat_bad_reference.v with     hold -79.1 ps from the port into the
                     its .func.sdc, a block clocked       block, whose registers would otherwise
                     85 ps after the top's register       move the reference (+5.8 ps)
flat reference pin   the same netlist with                port delays that refer to u_block/r1/CLK,
                     checks_flat_bad_pin.func.sdc         no register of the top's own
clock-path slew      checks_clock_slew.sdc                the constraints limit clock-path slew
===================  ===================================  ===========================================
