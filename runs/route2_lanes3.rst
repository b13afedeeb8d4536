route2: the frozen RTL rebuilt from a clean checkout with the route1 fixes
========================================================================

Run route2 is ``make signoff`` on a fresh clone of commit b7cdc97 (8
threads, detailed routing at 14), from synthesis to the GDS, the project's
own checks and the whole sign-off run. The RTL is that of commit 04aa52d.
Each change below answers a miss of run route1 (runs/route1_lanes3.rst).

Changes from route1
-------------------

- Power grid. route1 joined the M6 straps to the M9 straps with one via
  stack at a 0.078 um cut pitch, which broke V8 spacing at 16,064 places,
  and the stack's M7 pads, as wide as the M9 strap, broke the M7 width
  limit at 99. The grid now has M7 straps of 0.288 um under the M9
  straps, and each via layer its own connection and cut pitch (V6 bars at
  0.34 by 0.08 um, V7 at 0.078 um, V8 at 0.114 um).
- Synthesis buffers, ties and ports. Placement removes the 8,301
  buffers that synthesis leaves, gives each constant load a tie cell of
  its own (route1 had a tie behind 108 buffers, 1.1 ns of slew), buffers
  every switching port (1,374 buffers, with insert_buffer for scan_mode
  and scan_en), and the scan stage buffers the 32 scan ports after
  stitching.
- Clock leaves. A net from a buffer to clock pins only whose pins
  spread over more than 60 um (half perimeter) is split, and the far half
  gets a copy of the buffer fed from the same net. In route1 one leaf
  drove seven flops 80 um apart and reached 276 ps of pin slew at TT.
- APB test clock. The tree builder had delayed the clock mux's core_clk
  input by 24 delay buffers to the flops' latency, and the APB tree came
  on top, 655 ps late in shift. The input now moves to the net on its
  path from the clk port whose arrival plus the APB tree's delay comes
  nearest the core flops' mean.
- Global route. Setup repair may not take out the tree stage's hold
  buffers (dont-touch for its duration), and FF hold is repaired with
  10 ps of margin (3 ps left 6.9 ps short after extraction in route1).
- Synthesis keeps unpacked arrays as flat registers
  (``--no-implicit-memories``). As memories, Yosys dropped their
  constant-zero lanes and widened their words, so the flops of the
  carry-save words and the sequencer's pair operands carried the names of
  other RTL bits, and the rtl check compared the wrong pairs (251 false
  differences in route1). Synthesis gave 122,489 cells against 122,984,
  with 16,002 flops against 16,003.

Power grid check
----------------

Before the rebuild, the grid alone (taps, SRAM abstracts and straps on
the route1 floorplan) was streamed to GDS and the kit's rules for M5 to
M9 and V4 to V8 were run on an 80 um window. The rules that stock blocks
also break (V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2) are left aside, as
sign-off does.

.. list-table::
   :header-rows: 1

   * - M7 straps, M6 to M7 vias
     - faults on judged rules
   * - 0.544 um, 32 nm cuts at 0.078 um
     - V6.M7.AUX.2 (the inner cuts of each array do not span the strap)
   * - 0.288 um, default vias
     - V6.S.1-2-3 at 168 places
   * - 0.288 um, cut pitch 0.34 by 0.08 um (kept)
     - none

Placement
---------

With the synthesis buffers gone, placement took 524 s against 1,899 s
and needed no SLVT cell. Repair put most of the cells back, so the count
barely moved.

.. list-table::
   :header-rows: 1

   * - figure
     - route1
     - route2
   * - placed cells
     - 121,752
     - 122,370
   * - setup WNS at SS, ideal clocks
     - +7.0 ps
     - +17.9 ps
   * - utilization
     - 55.7 %
     - 55.9 %
   * - SLVT cells
     - 2
     - 0
   * - scan wire, clock changes along the chains
     - 44.5 mm, 604
     - 42.6 mm, 546

Clock trees
-----------

The leaf split cut 25 nets. The APB mux's core_clk input moved from the
end of a chain of 24 delay buffers (754.1 ps at SS) to a trunk net at
266.4 ps, and with the APB tree's 163.6 ps that puts the bridge's flops
an estimated 16.2 ps after the core flops' mean (413.9 ps) in shift.
Shift-mode hold repair then needed 256 buffers, from -100.8 ps at SS and
-97.0 ps at FF, where route1 needed 3,858 from -693.1 ps.

Function mode went the other way. After the tree, hold repair at SS and
FF needed 9,951 buffers against 3,529 in route1, and setup at SS ended at
-102.3 ps (-2.21 ns in all) against -57.3 ps. The worst paths end at the
write data of the working buffer's first SRAM (u_work_buffer/u_wb0), whose
inputs took hold buffers, then at m_axis_tvalid and at the enable of the
output packer's skid gate.

To find the cause, the same netlist was placed once more with the
synthesis buffers kept (run keepbuf: the route2 synthesis and power grid,
the route2 scripts with only ``remove_buffers`` left out, 7 threads,
stopped after the tree stage):

.. list-table::
   :header-rows: 1

   * - figure at the tree stage, SS unless noted
     - route2 (buffers removed)
     - keepbuf (buffers kept)
   * - placed cells, setup WNS with ideal clocks
     - 122,370, +17.9 ps
     - 123,224, -0.8 ps
   * - placement time
     - 524 s
     - 1,706 s (wall clock)
   * - hold WNS before repair, SS / FF
     - -138.2 / -139.9 ps
     - -116.5 / -70.9 ps
   * - hold buffers, function mode
     - 9,951
     - 2,906
   * - setup WNS / TNS after repair
     - -102.3 ps / -2.21 ns
     - -51.7 ps / -1.09 ns
   * - cells after the tree stage
     - 132,383
     - 126,367

The synthesis buffers sat on short register-to-register paths and gave
them the delay that hold needs; without them, hold repair put in more
than three buffers for each one removed, and at the SRAM inputs these cost
setup. The flow keeps the synthesis buffers from the next run on; route2
itself was finished as built, so that one clean rebuild is on record.

Global route
------------

The scan enable's tree left 21 pins on its port. Global routing
converged to zero overflow, with 1,442,864 um of wire and usage from
4.4 % (M7, which now carries the M7 straps) to 42.7 % (M2). Setup repair
ran with the tree stage's 10,207 hold buffers held (3,044 of them ahead of
SRAM inputs, against 338 in route1), swapped 1,421 cells to SLVT and left
886 endpoints failing; hold repair then added 2,682 buffers for 1,420
endpoints. The stage took 3,185 s.

.. list-table::
   :header-rows: 1

   * - figure
     - placement estimate
     - global route
     - after repair
   * - setup WNS at SS
     - -155.9 ps
     - -199.4 ps
     - -112.0 ps
   * - setup TNS at SS
     - -5.81 ns
     - -24.36 ns
     - -0.74 ns
   * - hold WNS at FF
     - -56.3 ps
     - -100.7 ps
     - +0.6 ps

Detailed route and final layout
-------------------------------

.. image:: img/route2.png
   :width: 560
   :alt: Routed dojran_qrd, run route2

The router started from 51,531 violations (43,611 in route1) and reached
zero in 9,104 s, at a peak of 48.2 GB, which went 9 GB
into the swap file. The layout has 1,193,708 um of signal wire and
1,545,235 vias; M7 carries 26,960 um. The congestion map of the global
route (img/route2_congestion.png) is hottest in the 512-bit bus band at
mid-height and at the north-east corner by the APB bridge.

.. image:: img/route2_congestion.png
   :width: 560
   :alt: Global-route congestion of run route2

The project's own checks on the final database, run by ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan-final
     - passes (outline, pins, layers with M7 in the grid, 16 chains)
   * - shares-final
     - passes: 99.49 % of flops gated (15,920 of 16,002)
   * - size
     - fails: 138,601 placed cells against 102,000; 59.3 % utilization,
       die 279.4 x 198.7 um
   * - bus
     - passes, and its self test catches two swapped bits
   * - clocks (SS, placement estimate of the wires)
     - fails: clock-pin slew 92.3 ps on 47 of 15,910 pins (60 ps applied
       at SS), port register u_core_reset_sync/stage2 137.8 ps from the
       mean of 415.7 ps (3 of 809 over 44.4 ps); self test passes
   * - scan shift, final netlist
     - passes: 16 chains of 999 to 1,000 flops, 1,200 bits shifted
       through the port buffers; the self test breaks chain 5 and only
       chain 5 fails
   * - reset_x (RTL)
     - passes

``make signoff`` ran from the clean clone through the GDS and these
checks. Its last step, the whole sign-off run, was stopped two seconds
after it started, because it could not finish within this session; the
groups that judge route2's changes were run instead with ``signoff run
--only slack,clocks,electrical,rtl,drc`` on the same database.

Sign-off
--------

``signoff run signoff/dojran_qrd.toml --only slack,clocks,electrical,rtl,drc
-j 12`` on the route2 database (folder build/signoff/route2 of the clone).
The pending rows it read were route1's, so rows with nothing left under
them failed as such (port_buffers, rtl, drc); they are removed since.

.. list-table::
   :header-rows: 1

   * - item
     - route1
     - route2
   * - setup, function, SS
     - -46.8 ps, 198 endpoints, -3.36 ns
     - -62.0 ps, 62 endpoints, -0.69 ns
   * - output setup, function, SS
     - met
     - -52.3 ps, 2 endpoints (u_core_reset_sync to m_axis_tvalid)
   * - hold, function, FF
     - -6.9 ps, 16 endpoints
     - -4.5 ps, 3 endpoints
   * - hold, shift, SS / FF
     - -369 ps / -228 ps
     - met / -4.5 ps (6 endpoints)
   * - slew, SS
     - 166 pins, up to 1.106 ns (tie cells)
     - 98 pins, up to 0.426 ns (placement's BUFx2 in lane 1)
   * - ports without a buffer
     - 13
     - none
   * - registers whose next state differs from the RTL
     - 251 (false, see above)
     - none
   * - DRC, judged rules
     - V8.S.1-2 at 16,064, M7.W.2 at 99
     - clean (112 of 560 windows)
   * - clocks
     - slew 275.6 ps at TT, port skew 58.1 ps (function), 655 ps (shift)
     - slew 259.8 ps at TT (42 pins), port skew 116.3 ps at SS
       (function, reset synchronizer), shift passes

The worst setup path runs from u_sequencer/write_load_half to
u_work_buffer/u_wb0/u_ram/wd_in[79], through hold buffers that the tree
stage put ahead of the SRAM inputs; without the synthesis buffers the
working buffer's write data needed far more of them (run keepbuf above).
The output path starts at the core reset synchronizer's second stage,
which the flow's own clock check finds 137.8 ps after the core's mean.
Function, layout, routing, LVS, IR and power were not judged on route2
in this run.

Whole sign-off run
------------------

``signoff run signoff/dojran_qrd.toml -j 6 --record`` on the route2
database, from a clone of commit a0ef417 whose build folder held
route2's results (synthesis netlist, final database, GDS). The pending
rows it read were route2's from the groups above. It took about 49 minutes
(mutants, the longest check, 2,864 s) and ended SIGNOFF FAIL: 23 checks passed; ir failed; mutants, slack, clocks
and electrical were open with exactly the listed items; frozen, antenna,
rebuilt, levels and faults were not applicable. runs/signoff.csv holds
its figures as ``--record`` wrote them (77.2 mW, 1,193,710 um of wire,
setup -62.0 ps, hold -4.5 ps).

Passed on route2 for the first time in a whole run: lvs, routing, gatesim (24 items), power,
macros, corners, parasitics, equiv, rtl, sdc, constrained, exceptions,
crossings, bench, coverage, design, grid, structure, placement and size.

IR drop failed, and no row listed it: VDD 3.25 % (22.8 mV) and VSS
4.35 % (30.4 mV) against 3 %, worst at the pocket between the north
SRAMs where the clock enters (x 209 um, top row). Binned over the die,
the worst drop in each 25 by 20 um tile is 10 to 17 mV across the middle
and 15 to 30 mV in the north band among the SRAMs; VSS is over 3 % on
3,478 of 306,928 cells, all above y = 160 um. Route1 read 1.47 % on the
same supplies. The grid is the one change between them: route2 joins M6
to the new M7 straps with four bar cuts at each crossing, and a crossing
reaches the M8 mesh only along the 0.288 um M7 strap, up to 10.8 um at
1.39 ohm/um, where route1 stacked M6 straight to M9. Sign-off's own IR
script for VSS, copied and rerun on the same database with one layer's
resistance changed, shows which part carries the drop:

.. list-table::
   :header-rows: 1

   * - VSS, route2 database
     - worst drop
   * - as extracted (M6 0.38, V6 8.2 ohm a cut, M7 0.401 ohm/sq)
     - 4.35 %
   * - M7 at 0.1 ohm/sq
     - 2.79 %
   * - V6 at 1.0 ohm a cut
     - 4.31 %
   * - M6 at 0.1 ohm/sq
     - 4.20 %

The M7 straps carry it. The next grid to try lays the M8 straps over M6
straps of the same net, so that V6 and V7 stack at every M8 crossing; it
has not been built. The item now
stands in signoff/pending.

