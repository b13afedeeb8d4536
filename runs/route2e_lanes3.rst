route2e: route2's routed database through the grid and setup ECO stage
======================================================================

Run route2e takes route2's detailed-routed database (5_route.odb of the
clean-clone build of commit b7cdc97) through the final stage of commit
8552d14, streams its GDS with the flow's recipe, and runs the whole
sign-off on it. Nothing before the final stage was run again, so the
netlist, placement, clock trees and signal routing are route2's
(runs/route2_lanes3.rst). The final stage's script is the same in
later commits, where its grid definitions moved to flow/scripts/grid.tcl.

What the final stage now does
-----------------------------

- Power grid. The grid is ripped up and laid again from its definitions,
  with each M8 strap over an M6 strap of its own net, so that V6 and V7
  stack where the M7 straps cross. The layers up to M7 come out as
  before (the floorplan stage's database is byte-identical when laid
  from the shared definitions), and no signal runs above M7, so the
  routing stands. On route2, current from each M6 crossing ran along up
  to 10.8 um of 0.288 um M7 strap to reach M8, and IR drop failed.
- Setup ECO. The routed wires are extracted in a session of their own
  (OpenRCX, the platform's rules, sign-off's cut resistances), and LVT
  cells on data paths that miss setup at SS are swapped to their SLVT
  twins, which have the same footprint and pins, so every route stays.
  Clock cells, flops and hold buffers are left alone, and a swap behind a
  new hold miss at FF would be taken back.

The stage's own figures (reports/eco.txt; the flow's corners read the
SRAM's typical view without sign-off's derate, so its slacks are not
sign-off's):

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction
     - routed
     - after the ECO
   * - setup WNS at SS
     - -80.7 ps
     - -80.7 ps
   * - setup TNS at SS
     - -764.0 ps
     - -205.2 ps
   * - failing endpoints at SS
     - 64
     - 8
   * - cells swapped to SLVT
     - -
     - 339, none taken back for hold
   * - hold WNS at FF
     - -11.4 ps
     - -11.4 ps

The worst path, from the core reset synchronizer to m_axis_tvalid, had
no LVT cell left to swap: its launch clock is late (route2's tree), which
the tree stage now mends for later runs.

Whole sign-off run
------------------

``signoff run signoff/dojran_qrd.toml -j 6 --record`` in a clone of
commit 1c3e0f3 whose build folder held route2e's results, with the IR
row left out of the pending list, since the grid change was made for it.
It took about 49 minutes (mutants, the longest check, 2,929 s) and ended
**SIGNOFF OPEN**: 24 checks passed, and all that failed stands on the
pending list (mutants, slack, clocks, electrical); frozen, antenna,
rebuilt, levels and faults were not applicable. runs/signoff.csv holds
its figures as ``--record`` wrote them (77.2 mW, setup slack -52.3 ps,
hold slack -4.5 ps).

.. list-table::
   :header-rows: 1

   * - item
     - route2 (whole run)
     - route2e (whole run)
   * - IR drop, VDD / VSS
     - 3.25 % / 4.35 %, **fail**
     - 2.32 % (16.2 mV) / 2.73 % (19.1 mV), pass
   * - setup, function, SS
     - -62.0 ps, 62 endpoints, -0.69 ns
     - -46.0 ps, 6 endpoints, -0.13 ns (m_axis_tready to the output
       packer's out gate enable)
   * - output setup, function, SS
     - -52.3 ps (u_core_reset_sync to m_axis_tvalid)
     - -52.3 ps, the same path
   * - hold, function and shift, FF
     - -4.5 ps (3 and 6 endpoints)
     - -4.5 ps (3 and 6 endpoints)
   * - slew, SS / TT / FF
     - 98 / 75 / 107 pins, up to 0.426 ns
     - 84 / 68 / 107 pins, up to 0.426 ns
   * - clock-pin slew, TT
     - 259.8 ps on 42 pins
     - 259.8 ps on 42 pins
   * - port skew, function, SS
     - 116.3 ps
     - 116.2 ps
   * - DRC (judged rules), LVS, routing
     - pass
     - pass, with the new M8 mesh
   * - mutants
     - 25 of 30
     - 25 of 30

The grid change cleared IR drop, and the kit's deck still passes with the
new M8 straps and V7 and V8 cuts. The ECO left the paths whose launch
clock is late (the reset synchronizer's) and an input-to-clock-gate path
that starts at a port; the slews, clock pins and port skew are route2's
tree and placement, which the tree and global-route changes of commit
1a53759 address in run route3 (runs/route3_lanes3.rst).

Hold ECO, judged by the flow only
---------------------------------

Commit fff2f31 adds a hold ECO to the final stage: LVT cells on data
paths that miss hold at FF, hold buffers included, move to their RVT
twins (same footprint and pins), and a swap behind a new setup miss at
SS is taken back. Run on route2's routed database in a scratch folder
(not signed off), it swapped 16 cells, among them the hold buffers of
sign-off's worst hold path (u_sequencer/done_job[1] to pair_chunk[1]),
took none back, and moved the flow's hold estimate from -11.4 to -5.9 ps
at FF and from -17.3 to -4.5 ps at SS; the two endpoints left have no
LVT cell on their path. The GDS streamed with the RVT library, and the
scan shift test built its RVT models; a partial sign-off run on it
(slack, electrical, ir, lvs, drc) was stopped after five minutes to
leave memory to route3's detailed routing, so no sign-off figure exists
for it.
