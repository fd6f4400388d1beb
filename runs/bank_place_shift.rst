BANK placement: shift mode untimed behind the clock gates
=========================================================

The first placed vhm_bank met timing in func, but the shift report failed its
own setup check:

.. code-block:: text

   Warning: There are 1204 unconstrained endpoints.
     u_input.g_entry[0].entry_q[0]$_DFF_P_/SI
     u_evict.high_q[0]$_DFF_P_/SI
     evict_tdata[0]

Every one of them is a register behind one of the 12 clock gates (input FIFO
entries, eviction buffer and output word), or the scan input and output that
follow such a register. The shift SDC held the scan_en port at 1, and with SE
held at 1 OpenSTA takes the ICG's output for a constant
(``report_disabled_edges``: ``CLK GCLK constant SE=1``), so the registers
behind it have no clock.

Two changes followed, and a third finding came out of the first:

* In shift, case analysis now holds the SE pin of every scan flop at 1 and
  leaves the gates' test enables free. The gated registers are clocked again
  and the shift report has no unconstrained endpoint.
* That report then showed scan_en itself unbuffered, 2,180 loads on one net
  with a slew of 8.7 ns, which missed the gates' enable check by 1.5 ns. The
  flow used the func SDC, where scan_en is a constant, so neither port
  buffering nor design repair touched the net. The flow now reads
  ``constraints/vhm_bank.flow.sdc``, which leaves scan_en free and times
  function and shift paths together at 1.25 ns. Placement then builds a
  buffer tree on scan_en like on any other net.

=====================================  ==============  =============
Figure (slow corner, ideal clocks)     Before          After
=====================================  ==============  =============
shift: unconstrained endpoints         1,204           0
shift: scan_en to ICG SE, worst slack  -1,540 ps       +4,611 ps
scan_en loads on one net               2,180           buffer tree
=====================================  ==============  =============
