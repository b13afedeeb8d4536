# Dojran-QRD

Dojran-QRD is a 4x4 MIMO channel QR preprocessing engine for a 5G handset
modem, built as one flat hard macro in ASAP7 for a 1.125 GHz core clock. For
each subcarrier pair it either factorizes the channel matrix exactly by
complex Givens rotations, or updates the previous factor as
R~ = Q_prev^H H_new. A greedy per-symbol budget and an adaptive threshold
choose between the two, after *Adaptive Resource Scheduling for Energy
Efficient QRD Processor with DVFS*, Sections III-A.1 and III-A.2. Channel
matrices arrive on a 128-bit AXI4-Stream, results leave on another, APB
carries configuration and statistics, and a 512-bit bus passes through one
flop stage.

<img src="runs/img/route4.png" width="560" alt="Routed dojran_qrd, run route4: lanes green, coefficient unit yellow, sequencer cyan, unpacker magenta, budget red, bus stage dark green, output packer dark magenta, registers blue; SRAMs along the north and south edges">

Routed layout of run route4 (commit a896f2c, first build): lanes green, coefficient
unit yellow, sequencer cyan, unpacker magenta, budget red, bus stage dark
green, output packer dark magenta, registers blue. The input and working
buffers sit on the north edge, the output buffer on the south.

The design is described in `doc/`: the specification, the interface
(ports, beat formats, registers), the design review table and the
integration notes for the chip that takes the block as a hard macro. The runs
that decided something are recorded in `runs/`.

## Targets and results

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

| target | measured | run, commit |
|---|---|---|
| throughput at least 51.0 M pairs/s | 52.52 M pairs/s | bench workload, 04aa52d |
| bit exact with output ready low on a quarter of cycles | bit exact, 52.37 M pairs/s | bench ready, 04aa52d |
| core clock 889 ps at SS, 5 % OCV, 27 ps setup uncertainty | **missed**: sign-off on route4 reads -17.3 ps at SS on 36 of 34,158 endpoints (-0.43 ns in all; the m_axis_tready port to the output register's data inputs); output paths, TT and FF pass. Route3 read -75.2 ps on 3 endpoints (the out-gate enable), route2e -46.0 ps on 6, route2 -62.0 ps on 62, route1 -46.8 ps on 198 | whole signoff run on route4 (a896f2c layout, 80200d3 checks); whole signoff runs on route3 (fff2f31), route2e and route2 (b7cdc97); route1, 85ac1bd |
| placed WNS within 5 % of the period (-45 ps) | met at placement: +2.4 ps with ideal clocks in route4, both builds (+17.9 ps in route2) | route4, a896f2c; route2, b7cdc97 |
| hold 8 ps at FF, every mode | **missed** on route4: -4.4 ps at FF in function on 39 endpoints (the coefficient unit's carry operands, the output register's hold loop); in shift -48.9 / -27.9 / -7.0 ps at FF / TT / SS on 112 / 21 / 2 endpoints (u_regs/ack to the APB ack synchronizer). Route3 met hold in both modes (worst +0.09 ps); route2 and route2e -4.5 ps at FF | whole signoff run on route4 (a896f2c layout, 80200d3 checks); whole signoff runs on route3 (fff2f31), route2e and route2 (b7cdc97) |
| placed cells within the ceiling of 244,000 (twice the planned 122,000 at LANES = 3) | met: 132,455 placed in route4's final layout (122,323 at placement), 133,885 in route3's, 138,601 in route2's | size check on route4, a896f2c, with the ceiling read from the locked limits; route3, fff2f31; route2, b7cdc97 |
| LANES within 3 to 5, nearest 51,000 cells | 3 | syn1, 9f243a7 |
| outline 1.4:1, 53 % starting utilization | route2: die 279.4 x 198.7 um, core 275.1 x 194.4 um (1.42:1), 53.0 % at floorplan, 59.3 % final | size check on route2, b7cdc97 |
| pin sides, macro orientation, signal layers M2 to M7, M7 to M9 power | floorplan check passes on route2's final database | route2, b7cdc97 |
| SLVT at most 28 % of cells | 4,099 of 132,455 cells (3.09 %) on route4's final database, after global-route repair and the setup ECO's 1,878 swaps | shares check on route4, a896f2c |
| full scan, 16 balanced chains | 15,992 scan flops in 16 chains of 999 to 1,000 (42.6 mm of scan wire), scan ports buffered; the shift simulation of the final netlist passes | route2, b7cdc97 |
| at least 85 % of flops behind clock gates | 99.49 % (15,920 of 16,002 flops) in the final netlist; 93.78 % (15,015 of 16,011) in the synthesized netlist once the port registers left the gates | route2, b7cdc97; synthesis of 0ee8d1d |
| one flop on the 512-bit bus | 513 of 513 bits through exactly one flop | route2, b7cdc97 |
| clock-pin slew and port-register skew | **missed**: route4 clock-pin slew passes; port registers up to 56.6 / 58.0 / 58.6 ps from the mean at SS / TT / FF (u_out_pack/set_data[269], late), 91, 2 and 2 of 806 over 44.5 ps; shift passes. Route3 read clock-pin slew 75.2 ps at TT on 15 of 16,002 pins (60 ps allowed) and port registers up to 107.7 ps from the mean | whole signoff run on route4 (a896f2c layout, 80200d3 checks); whole signoff run on route3 (fff2f31) |
| static IR drop at most 3 % | **met** on route4: VDD 2.19 %, VSS 2.50 % at 77.1 mW on the bench workload, 2.5 mW for each SRAM, fed over the M9 pins; route3 2.32 % / 2.54 %, route2e 2.32 % / 2.73 %. Route2's mesh read 3.25 % and 4.35 % (failed), route1 1.47 % | whole signoff run on route4 (a896f2c layout, 80200d3 checks); whole signoff runs on route3 (fff2f31), route2e and route2 (b7cdc97); route1, 85ac1bd |
| slew, capacitance and port buffers | **missed**: route4 slew on 2 pins of the APB clock mux's select net (an INVx1 151 um from the mux's AO21), up to 0.542 ns at SS against 0.32 ns (0.445 ns at TT, 0.399 ns at FF), in both modes; route3's 6 output-packer pins are mended by the slew ECO; no capacitance over; every switching port buffered. Route3 6 pins up to 0.365 ns at SS, route2e 84 pins up to 0.426 ns | whole signoff run on route4 (a896f2c layout, 80200d3 checks); whole signoff runs on route3 (fff2f31), route2e (b7cdc97) |
| routing clean, DRC, LVS | **pass** on route4, route3, route2e and route2: the kit's deck on 112 of the die's 560 windows, rules that stock blocks also break left aside; router 0 violations; LVS and routing pass. Route1 failed DRC on V8 spacing (16,064) and M7 width (99) | whole signoff run on route4 (a896f2c layout, 80200d3 checks); whole signoff runs on route3 (fff2f31), route2e and route2 (b7cdc97); route1, 85ac1bd |
| LANES = 3, 4, 5 run 128/L and 64/L lane cycles per exact and update | LANES 3 and 4 pass; **LANES 5 exact missed**: 28.363 against 25.6 | lanes check, 04aa52d |
| mutants: 26 of 30 over all modules, 14 of 20 in control | met with the extra bench stall_gate_tb: 27 of 30 and 20 of 20. The design's own bench alone catches 25 of 30 (a **miss** at a release, where extra benches do not count) and 17 of 20; the three survivors cannot be seen at the ports | mutants check (pass) on the RTL of 0ee8d1d; 27 of 30 and 19 of 20 before it, 27 of 30 and 17 of 20 on b6cc4f2 |
| coverage of lines and branches at least 90 % | 100 % of 1,756 lines and 99.49 % of branches (582 of 585, missing the saturated pair index and the two scan_mode selects), by the design's own bench alone as well | coverage on the RTL of 0ee8d1d; 100 % and 99.15 % (584 of 589) before it, 100 % and 98.98 % on b6cc4f2 |
| no control output unknown after reset (Icarus, four-state) | passes | reset_x, 04aa52d |
| final netlist equal to the synthesized one, and to the RTL | equivalence passes with scan_en and scan_mode at 0 (route1); **rtl failed** in route1 on 251 registers, which were false differences: synthesis had renamed the flops of unpacked arrays, and route2 synthesizes them as flat registers ; sign-off on route2 proves all registers' next states equal to the RTL (7 of 51,137 compare points rest on 20,000 random cycles); route4's whole run passes both | signoff logic on route1, 85ac1bd; signoff rtl on route2, b7cdc97; whole signoff run on route4 (a896f2c layout, 80200d3 checks) |

Runs named here are recorded in `runs/` (syn1, place4, route1, route2,
keepbuf, route2e, route3, route4, route5) or are the CI steps of the same names run on the commit given.
The cell ceiling of 244,000 is the specification's, and the size check reads it from the locked limits. Timing through the
SRAMs rests on the typical-only view of fakeram7_64x256 with a 10 %
derate either way, so those paths are estimates.

## Status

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

## Running the checks

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's checks, the case-file check, `signoff run --only
lock,design,bench`, coverage, the mutants, the stall-gate check, the four-state reset
simulation, the lane-count check, the size check's self-test, the flow through global placement
with the floorplan check and the SLVT and gated-flop shares, and `signoff
run --early` on the global placement database. CI's placement is the
place stage's own script cut after global placement, so electrical and
timing repair, legalization and the placement reports run only in the
full flow. CI prints each step's time. From a clean clone of commit
55c5819 with an empty HOME, at THREADS=4 on a machine shared with other
runs, CI passed in 84 minutes:

| step | time |
|---|---|
| model, cases, bench, coverage, reset_x | 3 min |
| mutants | 9.7 min |
| stall_gate (two Verilator builds) | 5.5 min |
| lanes (three Verilator builds) | 12.4 min |
| flow: synthesis, floorplan, scan swap, power grid | 10.6 min |
| flow: global placement | 39.0 min |
| early | 3.3 min |

Global placement is nearly all of the place stage (2,509 of 2,635 s in
route4), so stopping there saves about two minutes. Its
routability-driven pass takes most of it: route4's ran 20 congestion
rounds (1,604 of 1,978 iterations) and ended without reaching its
target. The size self-test, added to CI after this run, takes 2 s. The
lane-count check's listed miss stands in `tests/lanes/misses.txt`
(LANES = 5), and the check fails if it starts to pass or an unlisted one
fails, as `signoff` does with `signoff/pending`. `make stall-gate` runs
the extra bench on the design and then on two copies where it must
fail: one whose sequencer reads the output buffer as never full, and one
whose coefficient unit's stage gates no longer open for the reset.
`make handoff` builds the views that the chip team takes (GDS, LEF
abstract, SS and FF timing models, netlist, SPEF and the modes' SDCs)
from the final database into build/handoff, and `make check-views` checks
them; the LEF and timing models are committed under views/ and sign-off
compares them with the built ones. `FINAL_RESULTS=DIR` builds them from
another build's final database.
`make signoff` runs outside CI. It rebuilds the block from a clean
checkout to GDS (`make -C flow all`: synthesis, floorplan, scan swap,
power grid, placement, chain stitching, clock trees with repair, global
and detailed routing, the hold ECO, fill, GDS), then the project's own checks of the
final database and netlist, the hand-off views with their checks, and last the full `signoff run`:

| own check | what it holds | seen to fail |
|---|---|---|
| `make -C flow floorplan-final` | the fixed die and core, macro places, pin sides and layers, 16 balanced chains; reports the utilization at floorplan | with CORE_AREA 5.04 um narrower than the placed core |
| `make -C flow shares-final` | SLVT at most 28 % of cells, at least 85 % of flops behind clock gates | with its bounds moved past the figures |
| `make -C flow size` | placed cells within the locked limits' cells ceiling (244,000), utilization, outline | `tests/size/run_self_test.sh` (also in CI): a three-cell database fails against a ceiling of 2, and a missing limits file, a missing, quoted or repeated cells key, and one inside a table each stop the check |
| `make -C flow bus` | each of the 513 bus bits passes through exactly one flop | with two D inputs swapped in memory |
| `make -C flow clocks` | clock-pin slew, latency, port-register spread per clock | with the slew limit set to 1 ps |
| `tests/scan_shift/run.sh` | a shift simulation through all 16 chains of the final netlist | `--self-test`, one chain link broken |
| `tests/reset_x/run.sh` | no control output unknown after reset, four-state, in Icarus | on a copy of the RTL whose out_valid keeps its value in reset and whose m_axis_tvalid is not gated (m_axis_tvalid x) |
| `make -C flow check-lef` | the hand-off LEF against the final database: outline, every pin's layer, edge and box, the M9 supply pins, obstructions | on copies with a pin moved 1 um and a pin on another layer |
| `make -C flow check-liberty` | each hand-off timing view against OpenSTA timing of the layout at its corner, within 1 % or 2 ps; misses listed in `tests/views/misses.txt` | on copies with a setup arc and a clock-to-output table 10 ps later |

Detailed routing runs at 14 threads (`ROUTE_THREADS`), the other stages
at `THREADS` (8 unless given; route4 ran at 10); a rebuild repeats a
run's figures only at the same counts. In run
route2 the stages took 4.0 hours (14,314 s), detailed routing 152
minutes of it at a peak of 48.2 GB, above the machine's 47 GB: a 16 GB
swap file (not part of the project) carried the rest.

Required tools, used where the machine installs them: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs the block off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator 5, Icarus Verilog 13 and Python 3.11.
