Run route8: route7 rebuilt with the legalization fallback
=========================================================

The build folder was lost with the machine again, so route8 rebuilds
commit 201b2ce with ``make -C flow grt`` at 8 threads, in a new build
folder, and then routes it (``make -C flow route``, 14 threads). Its flow
differs from route7's only in the global-route stage, which now saves the
repaired design before legalization and legalizes again with every cell
free when the legalization among locked cells leaves illegal cells.

Stages
------

This machine is about twice as fast as route7's, so the times do not
compare with earlier runs. The figures repeat route7's to the global
route's repair.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 232 s
     - as route7
   * - floorplan, scan swap, power grid
     - 91 s
     - as route7
   * - placement
     - 1,699 s
     - WNS -12.6 ps with ideal clocks, 57 % utilization, as route7
   * - chain stitching
     - 7 s
     - 16 chains
   * - tree, and shift
     - 985 s and 87 s
     - setup -48.6 ps after repair (TNS -2.96 ns), hold buffers 2,475 and
       283, as route7
   * - global route
     - 2,703 s
     - no overflow; setup +0.12 ps and hold +10.0 ps after repair, as
       route7; after legalization setup -19.6 ps (TNS -0.23 ns) and hold
       +7.2 ps at FF, on the global route's estimate

Global route
------------

Repair went as in route7 (scan_en 678 buffers, electrical 325, setup
from -49.0 ps on 371 endpoints to +0.12 ps, hold 588 and 1,123 buffers
to +10.0 ps). The legalization among locked cells then failed its check
again, and the fallback legalized the design with every cell free::

    [WARNING DPL-0005] Overlap check failed (6).
    [WARNING DPL-0011] Padding check failed (6).
    [WARNING DPL-0006] Site aligned check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.
    legalization with locked cells left illegal cells: DPL-0033

The locked pass had reported every one of its 2,534 free cells placed
(no failure), moved by 2,067.8 um in all and at most 35.7 um, and still
left six overlaps with locked cells. The free pass mended them by moving
cells 5.6 um in all, at most 1.7 um, so it cost almost nothing. The
stage's report after the incremental route::

    cells_locked_in_legalization 137910
    legalization_unlocked 1
    setup_slow_repaired_ps -19.6
    hold_slow_repaired_ps 10.4
    hold_fast_repaired_ps 7.2
    setup_tns_repaired_ps -226.6
    cells_added 2025

The setup loss (from +0.12 to -19.6 ps) is on the unpacker's distance
registers (u_in_unpack/a_abs_q, 9 endpoints under -11 ps), the class that
was worst at the tree stage. The fallback moved too little to cause it,
so it most likely comes from the locked pass, which moved the cells that
repair had added or resized by up to 35.7 um, together with the
incremental route of their nets. Where those cells went was not traced. The final stage's
threshold swap repairs setup on the extracted wires.

Detailed route
--------------

``make -C flow route`` at 14 threads took 5,253 s, 1 h 22 min of it in
the router, and ended with no violation:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
     - memory at its end
   * - 0
     - 22 min 43 s
     - 40,739
     - 41.4 GB
   * - 1
     - 29 min 1 s
     - 6,260
     - 42.8 GB
   * - 2
     - 18 min 34 s
     - 4,642
     - 41.6 GB
   * - 3
     - 9 min 32 s
     - 144
     - 40.0 GB
   * - 4 to 7
     - 1 min 50 s
     - 2, 1, 1, 0
     - 40.0 GB

The router's peak was 47.8 GB in pass 1, with 1.7 GB in the swap file
(runs/closure_runtime.rst). 1,364,412 um of wire and 1,629,118 vias.
The first pass's classes are route4's, 83 % of them on M2 and M3.

Final stage without the hold ECO
--------------------------------

The hold ECO has never completed on this block, so the routed database
went straight through the final stage and the GDS (``make -C flow gds
FINAL_IN=.../5_route.odb``, 325 s) to read the routed layout at
sign-off. The final stage's report::

    final_input 5_route.odb
    setup_slow_routed_ps -58.0
    hold_fast_routed_ps -1.3
    setup_tns_routed_ps -815.2
    eco_round 1 failing_endpoints 277 swapped 2426 setup_slow_ps -35.5
    eco_round 2 failing_endpoints 9 swapped 56 setup_slow_ps -35.5
    eco_cells_swapped_to_slvt 2482
    slew_pins_over_slow 9
    hold_eco_round 1 failing_endpoints 1 swapped 3 taken_back 0 hold_fast_ps 3.0
    setup_slow_eco_ps -35.5
    hold_fast_eco_ps 3.0

Sign-off
--------

``signoff run signoff/dojran_qrd.toml -j 14`` on that layout (not a
release and not recorded) took 1,696 s and read SIGNOFF FAIL: 25 checks
passed, electrical is open on its pending row, and slack and clocks fail
only because two pending rows now have nothing under them (hold in
function mode at FF, port-register skew). rebuilt fails because the
hand-off views were not built, and record because the layout's figures
moved from route4's recorded ones. The classes of route4's run:

.. list-table::
   :header-rows: 1

   * - item
     - route4 (whole run)
     - route8 (without the hold ECO)
   * - setup, function, SS
     - -17.3 ps, 36 endpoints, from m_axis_tready
     - -35.5 ps, 2 endpoints, u_budget/mul_hl_q[15] and [13]; the
       m_axis_tready paths pass (+160 ps at TT)
   * - hold, function, FF
     - -4.4 ps, 39 endpoints
     - met, +3.0 ps
   * - hold, shift, FF / TT / SS
     - -48.9 / -27.9 / -7.0 ps
     - -2.7 ps on 1 endpoint (u_apb_bridge/req to u_regs/u_req_sync) /
       met / met
   * - slew
     - 2 pins, 0.542 ns (APB clock mux select)
     - 9 pins at SS and 14 at FF, up to 0.343 ns, on the scan enable tree
   * - port-register skew, SS / TT / FF
     - 56.6 / 58.0 / 58.6 ps
     - 37.8 / 33.7 / 31.1 ps, 0 of 926 over 44.5 ps
   * - IR drop, VDD / VSS
     - 2.19 / 2.50 % at 77.1 mW
     - 2.78 / 2.79 % at 81.7 mW
   * - DRC, LVS, routing, equivalence, gate-level simulation
     - pass
     - pass

So the RTL and flow changes closed three of route4's four timing
classes on a routed layout: the output stage's setup, function-mode
hold, and port-register skew. The APB clock mux's slew is gone.

Hold ECO on the routed layout (lost)
------------------------------------

The hold ECO with commit 2f71c15's scripts was started on route8's
routed database at 14 threads (``make -C flow eco``). Its shift round
repaired slew with 13 buffers on 15 nets of the scan enable tree and
hold with 26 buffers on 25 endpoints, and the locked legalization passed.
Its detailed routing then ran a first pass of 17 min 26 s over the whole
die, ending with 4,305 violations and a peak of 47.8 GB, and was in its
second pass, with 8 GB in the swap file, when the machine was replaced.
The build folder was lost with it, so the ECO's result and the function
round were never read, and route8's figures above stay those without
the ECO.

What remains and its fixes
--------------------------

- Setup: two endpoints of the budget unit's multiplier. The routed
  layout read -58.0 ps where the global route's estimate had read
  -19.6 ps, and the threshold swap cannot size the OR4x1. The hold ECO's
  function round now runs a setup repair with SLVT allowed before its
  hold repair (commit 2f71c15).
- Slew on the scan enable tree. The tree was built on the placement
  estimate with no margin, and function mode's case analysis hid it from
  the later repairs. The global-route stage now repairs it with a 20 %
  slew margin, and again with the global route's estimate, and the ECO's
  shift round repairs slew on the extracted wires (commit 2f71c15).
- Shift hold, 2.7 ps on one synchronizer input: the ECO's shift round.
- IR drop came within 0.2 points of the 3 % limit with 6 % more power
  than route4.
