route3: synthesis buffers kept, ungated flops balanced, grid and setup ECO after routing
========================================================================================

Run route3 was built in the clone that built route2 (8 threads,
detailed routing at 14), by ``make signoff`` and then by the flow's own
targets after its global-route stage stopped. The stages whose inputs
were unchanged since route2 (synthesis, floorplan, scan swap, power
grid) were taken over by their content stamps; placement and everything
after it ran anew. Placement ran from commit a0ef417, the tree stages
from 1a53759 (placement's script is the same in both), global routing from 1c3e0f3, detailed routing from 77d4aaf and
the final stage from fff2f31 (see below). The RTL is that of commit
04aa52d.

Changes from route2
-------------------

- Synthesis buffers kept (commit fac3bf0). Run keepbuf showed that
  removing them cost 7,045 extra hold buffers and 50 ps of setup after
  the tree.
- Ungated flops off the mean (tree stage). Each ungated flop clocked more
  than 30 ps from the core flops' mean at SS gets a buffer of its own
  beside it, fed from the ungated net whose measured arrival comes
  nearest the mean, up to four nets tried. In route2 the core reset
  synchronizer hung on a copy of a long-wire buffer and was clocked
  137.8 ps late (port skew 116 ps, m_axis_tvalid -52 ps).
- Leaf drivers far from compact sinks move to their sinks' centre (route2's
  skid-gate leaf spanned 95.6 um with its driver, 260 ps of clock-pin
  slew).
- Global-route electrical repair keeps 20 % of slew in hand (route2 read
  0.426 ns on loads that the estimate put under 0.32 ns).
- Final stage: the power grid is laid again with each M8 strap over an M6
  strap of its own net, and a setup ECO swaps LVT cells on failing paths
  at SS to their SLVT twins, on wires extracted as sign-off extracts them.

Placement
---------

Placement took 1,763 s (route2, with the buffers removed: 524 s) and
gave the same database as run keepbuf: 123,224 placed cells, setup WNS
-0.8 ps at SS with ideal clocks, 56.0 % utilization, 2 SLVT cells.

Clock trees
-----------

The leaf split cut 29 nets and moved 2 leaf drivers to their sinks. The
APB mux's core_clk input moved from 797.1 ps to a trunk net at 285.7 ps
(shift offset estimate +24.9 ps). The new step gave three groups of
ungated flops a buffer of their own, each tried on up to four source
nets, with the core mean at 443.4 ps at SS (placement estimate, clock
wires as M5):

.. list-table::
   :header-rows: 1

   * - flops
     - arrival before
     - tries (measured)
     - kept
   * - u_sequencer/engine_busy
     - 487.6 ps
     - 472.6, 441.4
     - 441.4 ps (454.5 ps once the later groups moved)
   * - u_core_reset_sync/stage1, stage2
     - 505.6 ps
     - 511.1, 499.2, 394.8, 376.7
     - 394.8 ps (-48.6 ps from the mean)
   * - g_lane[2].u_lane slot_copy, head_copy, busy_copy
     - 484.9 ps
     - 474.3, 429.8
     - 429.8 ps

The estimate of each source (driver arrival, 20 ps for the buffer, 0.2 ps
a micron of wire) missed the measured arrival by 7 to 123 ps, worst for
the reset synchronizer, which sits in the pocket between the north SRAMs
far from any ungated net at the right time. It lands 48.6 ps early,
still outside the 44.5 ps that sign-off allows port registers; a delay
chain from a near, early net would place it better.

After the tree, setup at SS was -121.4 ps (TNS -9.66 ns) before repair and
-51.6 ps (-1.17 ns) after it; hold repair at SS and FF needed 3,191
buffers (keepbuf: 2,906; route2: 9,951), ending at +5.4 ps (SS) and
+4.7 ps (FF). Shift-mode hold repair needed 268 buffers, from -95.2 ps
at SS and -52.8 ps at FF. The stage took 1,385 s, shift 109 s.

Global route
------------

The first global-route stage repaired setup (642 endpoints; 1,984 cells
moved to SLVT) and then hold (2,236 endpoints, 1,269 buffers, ending at
+10.0 ps), and stopped in the legalization after it: one long-wire buffer
of electrical repair, u_in_buffer/u_ib2/wire21448, lay more than 500
sites and 100 rows from a free site (DPL-0036). The stage took 63
minutes. Commit 1c3e0f3 legalizes with up to 2,000 sites and 400 rows,
as the tree stage does, and the stage was run again.

The second global-route stage (commit 1c3e0f3) ran through in 3,905 s.
The scan enable's tree left 5 pins on its port. Global routing converged
to zero overflow with 1,383,751 um of wire (route2: 1,442,864 um). Setup
repair ran with the tree stage's 3,459 hold buffers held, of which 175
lead to SRAM inputs (route2: 10,207 and 3,044); hold repair added 1,269
buffers and the legalization after it placed all 133,885 cells.

.. list-table::
   :header-rows: 1

   * - figure, flow's estimate
     - route2 after repair
     - route3 placement estimate
     - route3 global route
     - route3 after repair
   * - setup WNS at SS
     - -112.0 ps
     - -97.4 ps
     - -168.2 ps
     - -57.4 ps
   * - setup TNS at SS
     - -0.74 ns
     - -2.67 ns
     - -13.38 ns
     - -0.33 ns
   * - hold WNS at FF
     - +0.6 ps
     - -51.8 ps
     - -56.4 ps
     - +4.7 ps
   * - hold WNS at SS
     - +10.0 ps
     - -46.4 ps
     - -40.3 ps
     - +10.2 ps

.. image:: img/route3_congestion.png
   :width: 560
   :alt: Global-route congestion of run route3

The congestion map is hottest in the 512-bit bus band at mid-height and
over the SRAMs, as in route2; no tile overflows.

Detailed route
--------------

The router (14 threads) started from 41,080 violations after its first
pass (route2: 51,531) and reached zero in 5,325 s (route2: 9,104 s), at
a peak of 47.3 GB. The layout has 1,151,909 um of signal wire (route2:
1,193,708 um) and 1,457,831 vias; M7 carries 18,185 um.

Final stage
-----------

Detailed routing and the final stage were started from commit 77d4aaf
and the final stage ran from commit fff2f31, to which the clone was
brought while detailed routing ran. They differ from 1c3e0f3 in the
floorplan and final stages' scripts (grid definitions shared in
flow/scripts/grid.tcl), the GDS merge list, the final stage's hold ECO,
the clocks check and the scan shift test. The floorplan stage ran again
from the shared definitions and gave a byte-identical database, so no
stage from placement to global routing ran again. The final stage laid the grid again with the M8 straps over
the M6 straps, extracted the routed wires and ran both ECOs (373 s):

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction
     - routed
     - after the ECOs
   * - setup WNS at SS
     - -49.1 ps
     - -49.1 ps
   * - setup TNS at SS
     - -1,147.8 ps (128 endpoints)
     - -49.1 ps (1 endpoint)
   * - hold WNS at FF / SS
     - -1.5 / +4.8 ps
     - +0.1 / +4.8 ps
   * - cells swapped
     - -
     - 822 to SLVT, 3 to RVT, none taken back

The endpoint left is the enable of the output packer's out gate, from
the m_axis_tready port: 445 ps of input budget, the input buffer, a hold
buffer and three gates, against a gate clock pin that the tree reaches
before the flops. All its cells but the hold buffer are SLVT already; the
path needs a register on m_axis_tready's use in the RTL or a later gate
clock, neither of which this stage changes.

Sign-off
--------

``signoff run signoff/dojran_qrd.toml -j 12 --record`` in the clone, on
route3's final database and GDS, with the pending rows of route2e. It
took 1,901 s and ended **SIGNOFF FAIL**: 24 checks passed; slack failed
only because three pending rows had nothing left under them (output
setup, hold in function and in shift mode: they pass now, and the rows
are removed since); mutants, clocks and electrical were open as listed.
runs/signoff.csv holds its figures as ``--record`` wrote them.

.. image:: img/route3.png
   :width: 560
   :alt: Routed dojran_qrd, run route3

.. list-table::
   :header-rows: 1

   * - item
     - route2e (whole run)
     - route3 (whole run)
   * - setup, function, SS
     - -46.0 ps, 6 endpoints, -0.13 ns
     - -75.2 ps, 3 endpoints, -0.08 ns (m_axis_tready to the out-gate
       enable)
   * - output setup, function, SS
     - -52.3 ps (reset synchronizer to m_axis_tvalid)
     - met
   * - hold, function and shift, FF
     - -4.5 ps (3 and 6 endpoints)
     - met (+0.09 ps worst)
   * - slew, SS / TT / FF
     - 84 / 68 / 107 pins, up to 0.426 ns
     - 6 / 0 / 0 pins, up to 0.365 ns
   * - clock-pin slew, TT
     - 259.8 ps on 42 pins
     - 75.2 ps on 15 pins
   * - port skew, function, SS / TT / FF
     - 116.2 / 99.8 / 90.3 ps (synchronizer late)
     - 101.8 / 104.8 / 107.7 ps (synchronizer early at SS;
       m_axis_tdata[98] late at TT and FF)
   * - IR drop, VDD / VSS
     - 2.32 % / 2.73 %
     - 2.32 % / 2.54 %
   * - DRC, LVS, routing, gatesim, power
     - pass
     - pass, with RVT and SLVT swaps
   * - signal wire, power
     - 1,193,708 um, 77.2 mW
     - 1,151,909 um, 77.3 mW

The project's own checks on the final database: floorplan, shares (SLVT
2,771 of 133,885 cells, 2.07 %; gated flops 99.49 %), bus and its self
test, scan shift of the final netlist with RVT models (16 chains, 1,200
bits) and its self test pass; size fails (133,885 placed cells against
102,000; 58.7 % utilization); the clocks check (SS, placement estimate
of the wires) fails with a port register 85.6 ps from the mean
(u_bus_stage/fft_out_valid, 13 of 804 over) and clock-pin slew 70.4 ps on
15 pins.

The reset synchronizer, which route2 clocked 116 ps late, is now 101.9 ps
early: the tree stage kept the earliest of its tries (48.6 ps early on
the placement estimate), and routing added to it. Commit ef7a75b brings
early groups up to the mean with delay buffers; no routed run has it yet.
The remaining setup path starts at an input port and ends at a clock
gate's enable, and needs an RTL or tree change, not the ECO.
