BANK routed to GDS and signed off
=================================

``make gds-bank`` routes vhm_bank in detail, fills the rows, writes
``final.odb`` (before any extraction) and streams ``final.gds``.
``make signoff-bank`` then runs the whole sign-off. Every run below used
6 threads, and ``make views-bank`` writes the hand-off views from
``final.odb``.

.. image:: vhm_bank_routed.png
   :width: 600

First routed run
----------------

Detailed routing started from 3,295 violations and was clean after the
fourth pass, in 13 minutes. The GDS merge took the register files as empty
cells (``GDS_ALLOW_EMPTY``). Sign-off took 8 minutes and failed six checks:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2], scan_out[3]
   FAIL  crossings    fail unlisted/func: 101 crossings with no [[crossing]] entry
   FAIL  gatesim      0 of 22 items passed: ERROR cycle 224: ring packet 00 00 02 00 came back as '{'hb}
   FAIL  ir           fail drop/VDD: 2.1514 % (at most 1.5), 15.1 mV at g_bucket[2].u_bucket.u_macro (4.12, 44.208)
                      fail drop/VSS: 2.2377 % (at most 1.5), 15.7 mV at g_bucket[1].u_bucket.u_macro (4.12, 26.16)
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for vhm_bank

Slack, clocks, electrical limits, routing, DRC (no marker outside the rules
that stock blocks break), LVS, equivalence and the RTL comparison passed.

Causes and fixes
----------------

Port buffers. Global placement removes the synthesis buffers and buffers
the ports, but it skips an output that is tied. The RTL ties the scan
outputs low, and the chains are stitched after port buffering, so three
chain ends drove their ports straight from a flop (the fourth had picked up
a repair buffer). The stitching (``flow/lib/scan.tcl``) now gives a tied
scan output a BUFx2 of its own beside the chain's last flop.

IR drop. The drop sat at the four bucket ways, whose current the analysis
draws near each macro's middle. The core's M5 straps are 5.4 um apart, so
only one VDD strap crossed each 6 um wide way, and the current ran about
2 um along a thin M4 pin stripe into a single cut of V4. The macro grid
(``flow/lib/grid.tcl``) now lays M5 straps of its own over every macro at
1.08 um, joined to the macro's M4 pins and to the core's M6 straps. In a
scratch analysis with the macros' power alone, the bucket ways' drop fell by
a factor of about 4.

Crossings. The unlisted crossings are the two bundle transfers of
``vhm_bank_ring`` and the ``bank_id`` strap into ``bank_id_ring_q``. A trial
copy of the configuration with a synchronizer entry for the request and
acknowledge flops, a qualified entry for each bundle's data and a static
entry for the strap passed the check (6 of 6 items). No reset crossing was
found, since each reset is registered in its own domain.

Gate-level simulation and mutants belong to the RTL and its bench. Both
passed on the next RTL, which fixed a slice that Verilator simulated wrongly
in the netlist.

Second and third runs
---------------------

The second run (RTL fixes, the scan output buffers and the macro straps)
routed clean, but sign-off could not read its netlist:

.. code-block:: text

   ERROR rtl   yosys exited with 1: final.v:56727: ERROR: Failed to detect width for identifier \scan_output_0!
   FAIL  parasitics  fail SS: 4 of 12523 loaded nets have no or partial parasitics: scan_output_0, ...

The new buffer and its output net had the same name, which Verilog and SPEF
both take as one object. The buffer is now ``scan_output_buffer_N``. The
electrical check already passed on that run.

The third run rebuilt from synthesis on the same RTL (21 minutes to GDS on 6
threads, 15 of them in detailed routing, which was clean after six passes)
and sign-off took 14 minutes:

.. code-block:: text

   FAIL  crossings    fail unlisted/func: 101 crossings with no [[crossing]] entry
   ERROR record       runs/signoff.csv has no row for vhm_bank
   SIGNOFF FAIL vhm_bank (not signed off): 26 passed; failed: crossings, record

The trial configuration with the four crossing entries passed the crossings
check on this layout too. Both remaining failures need entries in the
sign-off configuration and a recorded row, not a new layout.

Results
-------

=============================  ===================  ===================
Figure                         first run            third run
=============================  ===================  ===================
setup WNS (func, slow)         +184 ps              +180 ps
setup WNS (func, fast)         +303 ps              +303 ps
hold, worst (func, fast)       +8.1 ps              +9.4 ps
clk insertion (slow), skew     236 ps, 35 ps        232 ps, 30 ps
port register skew             21 ps                17 ps
clock pin slew, worst          24 ps                31 ps
router violations, DRC         0, 0                 0, 0
DRC markers in stock rules     10,226 (10 rules)    11,823 (13 rules)
placed cells, cell area        12,097, 1,787 um2    12,120, 1,809 um2
utilization                    47.6%                47.9%
SLVT                           11.7%                14.1%
IR drop VDD or VSS, worst      2.24%                0.78%
power (workload)               49.3 mW              49.4 mW
failed checks                  6                    2
=============================  ===================  ===================

Not checked: DRC ran on 36 of the 81 windows that the tool draws, and slack
through the register files rests on their typical-only views (10% derate).
The IR figures use the specification's macro powers and are estimates.

Recorded sign-off run
---------------------

With the two bundle crossings and the bank_id strap listed, the same
database gave a whole run that passes. It was run with ``--record``, which
wrote the main figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 92 s
   PASS  slack        36 of 36 items passed, 106 s
   PASS  ir           2 of 2 items passed, 741 s
   PASS  mutants      2 of 2 items passed, 806 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vhm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Coverage read 99.1% of lines and 99.1% of branches, and mutants 27 of 30
(control 16 of 20). The run took 13.5 minutes on a loaded machine.
