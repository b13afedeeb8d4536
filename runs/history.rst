Project history
===============

The README keeps only the current figures. This record holds the status
notes that it carried up to run route5 and the first closure changes, as
they stood then; each run named here has its own record in this folder.

Sign-off status up to route5
----------------------------

The block is **not signed off**. Run route4 rebuilt it with `make
signoff` from a clean clone of commit a896f2c, with the RTL change of
commit b128fee, to GDS. The first build's whole sign-off run was cut
off by a machine restart; a second build of the same commit repeated
every figure, and its whole `signoff run --record` (with commit
80200d3's configuration and pending rows) ended **SIGNOFF OPEN**: 25
checks pass (DRC, routing, LVS, IR drop, power, mutants, coverage,
gate-level simulation and equivalence among them), and slack, clocks and
electrical are open on their pending rows only: setup at SS 17.3 ps
short on the m_axis_tready fan-out, hold at FF 4.4 ps short in function
and 48.9 ps in shift, slew on the APB clock mux's select net and
port-register skew (58.6 ps against 44.5 ps) (runs/route4_lanes3.rst).
The mutants pass with an extra bench (commit b6cc4f2). Route3 (the RTL
before the change) read -75.2 ps of setup on 3 endpoints and met hold.
Run route5 (commit 80200d3, route4's second build through the tree
stages) stopped at the global-route stage with overflow after its
repairs, and the flow now falls back to a whole new global route there;
it also found the cause of the shift-mode hold miss, for which the tree
stage now places the APB clock mux's output gate beside its other gates
(runs/route5_lanes3.rst). Neither change has a routed run yet.
Each figure below names its run and commit; route2 was built by commit
b7cdc97, route1 by 85ac1bd.


Work up to route5
-----------------

The RTL was frozen at commit 04aa52d, whose RTL every run from place4 to
route3 built (declared in runs/route1_lanes3.rst). From there an RTL
change needs a reason from a report, a review finding or a failing test.
One change has been made since, in commit b128fee: the output packer's
out gate no longer takes m_axis_tready into its enable, and the port
selects the output register's held or offered beat instead. The reason
is route3's sign-off setup report at SS, whose three failing endpoints
ended at that enable (-75.2 ps). Run route4 builds this RTL
(runs/route4_lanes3.rst).

Three changes follow route4, with no placed or routed run yet. Commit
ab5fbaf replaces the packer's output register with a two-entry output
queue: the entries are the m_axis port registers and load from registered
state only, the beat is selected after them by a read pointer kept in 8
copies, and m_axis_tready reaches 11 flops instead of the 130-bit hold
select (route4's setup report, -17.3 ps at SS). Commit 0ee8d1d moves every
core-domain port register onto the ungated clock (route4's port-register
skew, 58.6 ps against 44.5 ps): the bus stage's data flops and the
unpacker's beat registers load at every edge, and their valid flags carry
the meaning. Commit fae952a holds the SRAM wrapper's read-and-write
assertion off until the synchronized reset has acted, which a bench run
from random register values tripped at time 0. The 12 bench runs, the
coverage, the four-state reset simulation, the lane-count check, the
stall-gate check and the mutants pass on this RTL.

What stands now:

- Specification, interface and design review in `doc/`, the reference
  model with its checks, and the generated test cases.
- The whole RTL at full size, LANES = 3, and the self-checking testbench
  with 12 runs, which all pass, the run from random register values
  among them. Coverage reaches lines 100 % and branches 99.49 %, and
  coverage and the mutants run in CI.
- The flow to GDS (runs route1, route2, route2e and route3): synthesis with hierarchy kept
  and unpacked arrays as flat registers, scan flop swap, a floorplan
  derived from the data flow on an outline fixed at RTL freeze (die
  279.396 x 198.720 um, 55,521.6 um^2, the core that 53 % utilization
  gave on the frozen netlist; the specification allows 55,800 um^2), the power grid with M5 to M9 straps and a
  cut pitch for each via layer, tie cells and port buffers, placement
  with bounded timing repair, 16 scan chains stitched by placement and
  gated clock with buffered scan ports, clock trees with the SRAMs on the
  register tree, latency balancing, split clock leaves, leaf drivers
  moved to their sinks, ungated flops off the mean given their own buffer
  and delay, the APB test clock balanced for shift, hold repair at FF in both modes, the scan
  enable's buffer tree, global and detailed routing, a hold ECO on the
  routed database (below), the power grid laid
  again (the M8 mesh over the M6 straps, as the floorplan stage lays it
  from commit b128fee on), setup, slew and hold ECOs by threshold swap
  (LVT to SLVT, LVT to RVT) on extracted wires with margins of 15 ps for
  setup and 2 ps for hold, fill and the GDS.
  CI runs the flow through global placement with the floorplan and
  shares checks and `signoff run --early` on that database.
- `make signoff` from a clean clone (run route4, commit a896f2c at 10
  threads, detailed routing at 14): synthesis to GDS in 3.4 hours of
  stage time, then the project's own checks (size and clocks fail as
  listed). Its sign-off step was stopped and started again by hand with
  the pending rows brought up to date from a timing-only run on the same
  layout, and that whole run was cut off by a machine restart. A second
  build of the same commit from an empty folder repeated every figure
  to the GDS (detailed routing took 12,253 s on this machine), and its
  whole sign-off run ended SIGNOFF OPEN with every miss on a pending
  row (runs/route4_lanes3.rst).
- Commit 050b107, after route4: the global-route stage frees scan_mode as
  well as scan_en for its electrical repair, which buffers the APB clock
  mux's select net. Run route5 built it from route4's tree database and
  stopped at the incremental global route after the repairs, with
  overflow (GRT-0116); the stage now routes the whole design again when
  that happens (not yet exercised).
- Hold ECO stage (flow/scripts/eco_hold.tcl, make -C flow eco), between
  detailed routing and the final stage: one round in shift mode and one
  in function mode, each extracting the routed database as the final
  stage does, repairing hold at SS and FF with a 5 ps margin on the
  extracted wires (new nets on the placement estimate), legalizing the
  new buffers, and routing again, globally and in detail, every net on a
  new or moved cell or with changed pins. It is meant for route4's
  misses that no threshold swap mends (-4.4 ps in function, -48.9 ps in
  shift). The same sequence of commands was tried by hand on the flow
  scripts' small example design (gcd on ASAP7): 19 hold buffers, 62
  cells moved, 78 nets routed again with no violation left. On route4's
  routed database the shift round's own extraction read -48.94 ps, as
  sign-off does, and repair inserted 255 buffers and ended at +5.0 ps at
  FF; its routing was stopped unfinished, so the stage has no complete
  run on this block yet (runs/route5_lanes3.rst).
- The tree stage moves the APB clock mux's output gate (AO21x2) beside
  the mux's AND2 and inverter and the pclk port, and drives the mux's
  output net with a BUFx12f placed there. On route4 the gate lay 139 um
  away, by the APB bridge; the wire from the AND2 into it made the APB
  flops' test clock 65 ps later on the global route's parasitics than on
  the placement estimate, by which the tree stage balances shift, and
  that is route4's shift-hold miss (runs/route5_lanes3.rst). On
  route4's placement the tree stage then needed 307 shift hold buffers
  (404 before), and after a plain global route that path read +8.5 ps
  against -36.9 ps. It also shortens the select net that gave route4's
  slew miss.

Open, each with its figure above or in `runs/`:

- The tree stage leaves port registers off the core mean: gates with one
  to three port registers below them come 50 to 90 ps late, since the
  tree builder clocks a gate as late as a flop. A step that feeds such a
  gate from an earlier ungated net brought nine of them within 16 ps of
  the mean on route3's placement estimate, but its first form also fed leaves
  inside gated trees from their own late trees, which made the bus
  stage's data tree later with each group, and route4's tree stage was
  stopped and run without it (runs/route4_lanes3.rst).
- The APB clock mux's select. Its inverter (INVx1) is placed by the
  scan_mode port and drove the mux's AO21 151 um away, by the APB
  bridge, and sign-off read 0.542 ns of slew at SS on the AO21's pin.
  The tree stage now moves the AO21 beside the inverter, and the
  global-route stage frees scan_mode for its electrical repair; no
  routed run has either yet.
- Hold. Route4's global-route hold repair ended at +10 ps at FF and the
  legalization after it left -8.1 ps; sign-off reads
  -4.4 ps in function and -48.9 ps in shift (the APB ack synchronizer).
  The shift miss came from the APB clock mux's placement (above). Route3
  met hold. The final stage can only swap thresholds, so the function
  misses need hold buffers with a routing pass after them.
- Size. Route4's final layout holds 132,455 cells (122,323 at placement,
  and the clock tree and hold repair add 10,000 to 16,000), within the
  specification's ceiling of 244,000 but 2.6 times the first plan's
  51,000 cells. Most of it is in the lanes'
  multipliers, the sequencer's held operands and the coefficient unit.
  LANES = 3 is the nearest the sizing rule allows.
- Setup. Route3's last failing endpoints were the output packer's
  out-gate enable, from m_axis_tready; commit b128fee moved the port to
  the output register's data inputs. Route4's sign-off reads -17.3 ps at
  SS on 36 of those inputs, through the port buffer and the
  tree that fans the select out to 130 flops. Commit ab5fbaf takes the
  port off those selects (above); its timing needs a routed run.
- Synthesis buffers. Route2 removed them before placement; hold repair
  then needed 9,951 buffers after the tree instead of 2,906 (run keepbuf)
  and setup lost 50 ps. The flow keeps them again from commit fac3bf0 on;
  run route3 built with them: 3,191 hold buffers after the tree, 175 ahead
  of SRAM inputs after global routing (route2: 3,044), and setup at -57.4 ps
  (TNS -0.33 ns) on the global-route estimate after repair (route2: -112.0
  ps, -0.74 ns). Route4: 3,430 and 344, setup -28.1 ps (TNS -0.23 ns).
- Mutants. The extra bench stall_gate_tb binds a probe to every clock
  gate cell. It fails when a gate of the sequencer, the coefficient unit
  or a lane clocks while a STATUS read has shown the engine idle with no
  free output slot and m_axis_tready has stayed low, and when one of
  those gates does not clock between rst_n falling and the release of
  the reset synchronizer. It runs the bus test, with four core resets
  and three output stalls. It catches the sequencer's slot_copy stuck at
  1, the test enable of g_entry[15]'s gate and the reset terms of the
  coefficient unit's stage gates and of a multiplier's second gate, none
  of which the ports show. The probe cannot move into the design's own
  bench, because `signoff`'s design check refuses a bind there as
  reaching inside the design, so a release run counts 25 of 30 and 17 of
  20 and misses the first bar. The three survivors of the main draw are
  not visible at the ports, so no port check can be written for them:
  - sigma_hat_q[14] cleared in reset. sigma_hat is read only by the
    threshold's SG2 multiply, a threshold needs a pair that is not past
    NP, and after a core reset only a symbol start ends the past state.
    That first symbol start loads SIGMA_INIT, because loaded_q is clear.
  - drain_rows[64] stuck at 1. The bit is bit 0 of the real part of
    R[0][2] and, in the second drain half, of R[2][2], and rounding
    drops it, since (x + 2) >> 2 takes no carry from bit 0.
  - ready_pointer[0] stuck at 0. The pointer only enters the picks made
    in cycles without a step grant, and moving it from g + 1 to g (g the
    last granted context) changes such a pick only when g ties for
    furthest with another ready context. The step picked (ready_step)
    does not depend on the pointer. With no grant since its own, g is a
    candidate again only after its step has been written back, or after
    step 7 once it has been drained and loaded again. Steps write back
    in grant order, so the two became ready one after the other with no
    step granted in between, and the first has waited since. That wait
    cannot last. Exact write-backs are at least 5 cycles apart at
    LANES = 3, each drain takes the 2 cycles right after its step-7
    write-back, and a load blocks at most 2 cycles in a row. A rival
    that was written back is therefore passed over for at most 4 cycles
    once a hold is free. When the holds are all taken, the steps left as
    one frees finish over at least three write-back gaps, which add up
    to 16 cycles or more, and a gap of 6 cycles leaves a cycle with a
    grant. No write-back follows g's step 7, so a grant falls into the
    free cycles after g's drain or after the load ahead of g's. A copy
    of the sequencer that compared both pointers found 1,977 ties for
    furthest in 6.6 M picks over 252 runs (the 12 bench runs and 240
    with random input gaps and output stalls), none of them with the
    last granted context, and the mutant's port traces equal the
    design's in the 12 runs and 60 others.

  In control all 20 are caught, 3 of them by the extra bench alone. The
  monitor's window opens only after a STATUS read, so the cycles from
  the ready falling to the gates closing are not timed.
- LANES = 5 misses its exact rate in the lane-count check (28.363 lane
  cycles per exact against 25.6); it is listed in `tests/lanes/misses.txt`.
- The bus stage's flops are placed at the east edge, next to fft_out, so
  fft_in crosses the whole width. The plan puts these flops mid-width.
- The carry-save reducer is written out three times (qrd_cmul,
  qrd_givens_coef, qrd_isqrt) with different widths and row counts.
- CI takes 84 minutes at 4 threads against an aim of 20 minutes, 39 of
  them in global placement's routability rounds and 28 in the Verilator
  builds and runs of the mutants, stall-gate and lane-count steps.

The block is one flat level with no hardened partition, so timing across
a hierarchy of levels does not apply: `signoff` times the whole layout
flat, as one level.

