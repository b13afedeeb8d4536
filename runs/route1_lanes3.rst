route1: scan chains, clock trees and routing of the frozen RTL
==============================================================

The first pass from the placed database to GDS. Placement is run place4
again (``make -C flow place`` at 8 threads repeated its figures exactly:
121,752 placed cells, +7.0 ps with ideal clocks), and the stages after it
are ``make -C flow all``: scan stitching, the clock trees with timing
repair, global route with incremental repair, detailed route at 14
threads, fill and the GDS. The flow scripts are those of the commit that
records this run; the RTL is that of commit 04aa52d.

RTL freeze
----------

The RTL is frozen at commit 04aa52d, the RTL that this run and place4
built. Later RTL changes need a reason from a report, a review finding or
a failing test, and are recorded with it.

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

Detailed route, fill and GDS
----------------------------

The router (14 threads, 6,230 s, 47.9 GB peak resident on a 47 GB
machine; a 16 GB swap file was added during the run as a guard) reached zero violations after 12 iterations: 43,611 after the first
pass, 6,194, 4,584, 123, then 15 down to 0. Most of the early ones were
end-of-line keep-out and spacing on M2 and M3. The routed wire is
1,167,057 um with 1,476,918 vias. Fill took 169,306 filler and decap
cells in both threshold flavours (the first try offered the LVT ones
only, and the placer found no filler for the SLVT implant rows).

.. list-table::
   :header-rows: 1

   * - figure (6_final.odb)
     - value
   * - placed cells, without taps, fill and decap
     - 132,656 (121,752 at placement)
   * - cell area, utilization
     - 18,700 um^2, 58.4 %
   * - SLVT cells
     - 3,285 (2.48 %)
   * - flops behind clock gates
     - 15,921 of 16,003 (99.49 %)
   * - bus bits through exactly one flop
     - 513 of 513
   * - GDS
     - 205 MB, the SRAMs as empty cells

.. image:: img/route1.png
   :width: 600

Routed layout, with the same unit colours as place4.

.. image:: img/route1_congestion.png
   :width: 600

Estimated congestion (RUDY) of the global-route database. The band at
mid-height is the 512-bit bus between fft_in on the west edge and the bus
stage by fft_out on the east edge; the SRAMs read as full because their
obstructions count.

Sign-off by group
-----------------

``signoff run signoff/dojran_qrd.toml --only GROUP`` ran once per group
on this database, each with its own ``--out``, side by side (timing at 4
threads, the others at 2 or 3). The sources' checks (lock, design,
bench, coverage, mutants, size) ran in one more such run during detailed
routing. Every figure here is from those runs.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, size
     - pass (bench 16 of 16 items; coverage 3 of 3)
   * - mutants
     - open, listed: 25 of 30 over all modules, control 17 of 20
   * - gatesim
     - pass, 24 of 24 (every run on the synthesized and the final netlist)
   * - goals
     - pass, 52.52 M pairs/s against 51.0
   * - equiv
     - pass, with scan_en and scan_mode at 0
   * - rtl
     - fail: 251 of 16,325 registers' next states differ from the RTL, 10
       undecided (carry-save words of the coefficient unit, the
       sequencer's pair operands and sum rows)
   * - structure
     - fail on apb_penable, unread by design; passes with it listed
       (7 of 7, in a rerun of this check alone)
   * - crossings
     - pass, 9 of 9
   * - placement, grid, macros, power
     - pass; 76.8 mW on the bench workload (45.3 mW of it in the SRAMs, from their
       Liberty figures and the 2.5 mW each that the specification states)
   * - routing
     - pass: no marker, open or short, 1,167,058 um of wire, 1,476,918 vias
   * - ir
     - pass: 1.47 % (10.3 mV), fed over the 13 M9 pin shapes of each net
   * - drc
     - fail, 3 of 5 items pass: V8.S.1-2 at 16,064 places and M7.W.2 at
       99; the V8 faults are in the power grid's M6-to-M9 via stacks, and
       the first M7 fault lies at one (2,942 s at 2 threads)
   * - lvs
     - pass; the SRAMs are black boxes and the kit has no LVS deck, so
       metal was traced to the cells' pins
   * - corners, parasitics
     - pass
   * - slack
     - fail: setup -46.8 ps at SS (198 endpoints, -3.36 ns); hold
       function -6.9 ps at FF (16), -0.4 ps at TT (1); hold shift
       -369 ps at SS, -276 ps at TT, -228 ps at FF (37 to 53)
   * - electrical
     - fail: slew on 166 pins at SS, up to 1.1 ns, behind tie cells that
       drive over 100 buffers each; 13 ports without a buffer
   * - clocks
     - fail: clock-pin slew 275.6 ps at TT (36 of 16,003 pins over 60
       ps); port registers 58.1 ps from the mean at SS (25 of 804 over
       44.5 ps) and 45.4 ps at TT (1); in shift 655 ps (83 of 886 over
       500 ps, the APB bridge)
   * - sdc, constrained, exceptions
     - pass (21, 19 and 3 items; 16 exceptions covering 3,032 endpoints)
   * - record
     - error in the group runs (runs/signoff.csv had no row)

A whole run, ``signoff run signoff/dojran_qrd.toml -j 12 --record``,
followed on the same database (2,097 s for its slowest checks) and
ended ``SIGNOFF FAIL dojran_qrd (not signed off): 22 passed; failed: drc,
record; open: mutants, rtl, slack, clocks, electrical``. drc failed
because its pending row was added after that run had started; record
failed on the pending row for the missing csv, which the run's own
``--record`` made unnecessary, and the row was removed. The run wrote
runs/signoff.csv (19 figures), which is committed as written.

Own checks on the final database and netlist:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make -C flow floorplan-final``
     - pass (outline, macros, pin sides and layers, 16 chains of 999 to 1,000)
   * - ``make -C flow shares-final``
     - pass: SLVT 2.48 %, 99.49 % of flops gated
   * - ``make -C flow size``
     - fail: 132,656 placed cells against 102,000
   * - ``make -C flow bus``
     - pass, 513 of 513 bits; its self test caught the two swapped bits
   * - ``make -C flow clocks``
     - fail: core_clk pin slew 149.1 ps (17 pins over 60 ps) and the core
       reset synchronizer 81.7 ps from the mean arrival; apb_clk pin slew
       98.4 ps (1 pin)
   * - ``tests/scan_shift/run.sh`` on 6_final.v
     - pass: 1,200 bits through each of the 16 chains
   * - ``tests/reset_x/run.sh``
     - pass on the RTL; fails, as it must, on a copy whose out_valid keeps
       its value in reset (m_axis_tvalid x)
