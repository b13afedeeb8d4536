route1: scan chains, clock trees and routing of the frozen RTL
==============================================================

The first pass from the placed database to GDS. Placement is run place4
again (``make -C flow place`` at 8 threads repeated its figures exactly:
121,752 placed cells, +7.0 ps with ideal clocks), and the stages after it
are ``make -C flow all``: scan stitching, the clock trees with timing
repair, global route with incremental repair, detailed route at 14
threads, fill and the GDS. The flow scripts are those of the commit that
records this run; the RTL is that of commit 04aa52d.

Scan chains
-----------

``flow/scripts/scan_stitch.tcl`` splits the 15,993 scan flops into 16
strips by x and walks each strip from its scan_in on the north edge to its
scan_out on the south edge. A first ordering by location alone (22.9 mm
of scan wire) left 7,082 hold endpoints after the tree, most of them SI
pins between flops under different clock gates, and hold repair took
11,499 buffers. The chains now keep the flops of one gated clock together
and walk the groups in serpentine order: 44.5 mm of scan wire, 604 changes
of clock along all chains, 1,566 hold endpoints and 3,529 buffers. Chains
start and end on core_clk flops, so no scan port is timed into the APB
bridge's clock.

.. list-table::
   :header-rows: 1

   * - figure
     - by location
     - by gated clock
   * - chain lengths
     - 999 to 1,000
     - 999 to 1,000
   * - scan wire (Manhattan estimate)
     - 22.9 mm
     - 44.5 mm
   * - hold endpoints after the tree, function mode
     - 7,082
     - 1,566
   * - hold buffers, function mode
     - 11,499
     - 3,529

Clock trees
-----------

The SRAM clock pins are taken off the clock net before the tree is built
and connected afterwards to the nearest net of the ungated trunk that
feeds clock gates or flops, 22 to 68 um away. Latency balancing is on
(145 delay buffers on core_clk); the earlier trial, cts1, had it off
because the SRAM branch's delay buffers found no room by the north SRAMs,
which no longer arises with the SRAMs off the tree. Both corners are
loaded from the tree on, and hold is repaired at SS and FF with 5 ps
beyond the SDC's 8 ps.

.. list-table::
   :header-rows: 1

   * - figure (placement estimate)
     - value
   * - core_clk latency, flops and SRAMs, SS
     - 200 ps (u_out_buffer SRAM) to 538 ps (u_core_reset_sync)
   * - setup WNS / TNS at SS before and after repair
     - -177.0 / -17.0 ns, then -57.3 ps / -0.37 ns
   * - hold WNS at FF before and after repair
     - -61.8 ps, then +4.5 ps
   * - hold buffers, function / shift
     - 3,529 / 3,858
   * - hold buffers ahead of SRAM inputs
     - 338 of 7,387

``flow/scripts/check_clocks.tcl`` on the tree stage's database (SS,
placement estimate, 43 s) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - core_clk
     - apb_clk
   * - flops, latency min / mean / max
     - 15,911: 377.6 / 423.4 / 504.8 ps
     - 92: 211.4 / 275.1 / 282.4 ps
   * - SRAMs, latency min / mean / max
     - 8: 336.0 / 389.1 / 432.1 ps
     - none
   * - worst clock-pin slew at flops
     - 147.8 ps (15 pins over 60 ps)
     - 98.4 ps (1 pin)
   * - port registers, furthest from the mean / allowed
     - 81.4 / 44.4 ps (2 of 804 over)
     - 34.3 / 500 ps
   * - tree buffers / clock gates
     - 2,493 / 168
     - 20 / 4, and the clock mux

The check fails on the slew and on two port registers. The worst pin for
both is the core reset synchronizer's second stage: the 76 ungated flops
hang behind 14 delay buffers of the balancer and a pre-tree repair buffer
(BUFx16f) that drives six of them over a long wire.

The shift-mode repair frees scan_en, because OpenSTA passes no clock edge
through a gate whose test enable is held at 1 and would leave every gated
flop untimed. It needed 3,858 buffers, from -693.1 ps at SS, almost all
on paths from core_clk flops into the APB bridge. In shift mode the APB
bridge is clocked through the clock mux. The latency balancer treats the
mux like a clock gate and delays its core_clk input (a chain of delay
buffers in u_apb_clock_mux) to the core flops' latency, and the APB tree
comes on top, so the bridge's flops are clocked 100 to 300 ps after the
core's. In function mode the same paths are clock crossings
bounded to 889 ps, and global-route repair took 329 of these buffers out
again to meet that bound.

Global route
------------

Before global routing, scan_en gets its buffer tree: function mode holds
it at 0 by case analysis, so no repair had buffered its 16,166 loads (634
buffers in 9 nets, 14 pins left on the port). Global routing converged
to zero overflow in 11 extra iterations, with 1,412,750 um of wire and
usage from 2.5 % (M7) to 42.4 % (M2).

.. list-table::
   :header-rows: 1

   * - figure
     - placement estimate
     - global route
     - after repair
   * - setup WNS at SS
     - -494.2 ps
     - -524.8 ps
     - -46.1 ps
   * - setup TNS at SS
     - -12.8 ns
     - -39.1 ns
     - -0.31 ns
   * - hold WNS at FF
     - -43.8 ps
     - -107.1 ps
     - +3.0 ps

Stage times at 8 threads: scan stitching 8 s, tree and function repair
527 s, shift repair 158 s, global route with repair 1,974 s (4.7 GB).
