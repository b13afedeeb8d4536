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

<img src="runs/img/overview_route8.png" width="480" alt="dojran_qrd, run route8's routed layout with routing hidden: lanes green, coefficient unit yellow, sequencer cyan, unpacker magenta, budget red, bus stage dark green, output packer dark magenta, registers blue; SRAM outlines along the north and south edges, pins on the edges">

Run route8's routed layout (commit 201b2ce, through the final stage
without the hold ECO), cells coloured by unit: lanes green, coefficient
unit yellow, sequencer cyan, unpacker magenta, budget red, bus stage dark
green (mid-width), output packer dark magenta, registers blue. The input
and working buffers sit on the north edge, the output buffer on the
south. Routed and congestion pictures are in `runs/img`.

The design is described in `doc/`: the specification, the interface
(ports, beat formats, registers), the design review table and the
integration notes for the chip that takes the block as a hard macro.
Every run that decided something has a record in `runs/`, and
`runs/history.rst` keeps the project's earlier status notes.

## Status

The block is **not signed off**. The latest whole sign-off run is
route8's, on the routed layout of the closure RTL (commit 201b2ce) taken
through the final stage without the hold ECO: 25 checks pass, and what
is left is small (runs/route8_lanes3.rst). Against route4's run
(commit a896f2c, SIGNOFF OPEN):

- Setup at SS: -35.5 ps on 2 endpoints of the budget unit's multiplier
  (route4: -17.3 ps on 36 from m_axis_tready, which now passes). The
  output stage's two-entry queue (commit ab5fbaf) and the
  resistance-aware global route (commit 651346d) took out route4's class.
  The hold ECO's function round now also repairs setup (commit 2f71c15).
- Hold: function mode passes at every corner (route4: -4.4 ps at FF).
  Shift mode reads -2.7 ps on one synchronizer input at FF (route4:
  -48.9 ps on 112), which the hold ECO repairs.
- Port-register skew passes: 37.8 / 33.7 / 31.1 ps at SS / TT / FF
  against 44.5 ps (route4: up to 58.6 ps), with every core-domain port
  register on the free-running clock (commit 0ee8d1d).
- Slew: the APB clock mux's select is mended; 9 pins of the scan enable
  tree read up to 0.329 ns at SS against 0.32 ns. The global-route stage
  and the ECO's shift round now repair that tree with margin
  (commit 2f71c15).
- IR drop passes at 2.78 / 2.79 % against 3 %, at 81.7 mW.

The hold ECO stage has not completed on a routed layout yet, and the
fixes of commit 2f71c15 have no routed run. Both RTL changes came after
freeze, each with its reason from route4's reports and a review of the
change before its RTL (design review rows A1 to A11 and B1 to B9).
Other open items:

- Mutants at a release: the design's own bench catches 25 of 30 over all
  modules against 26. The three survivors change no port under any legal
  input (runs/closure_mutants.rst), and the extra bench stall_gate_tb,
  which brings the count to 27, does not count at a release.
- Detailed routing took 5,253 s in route8 (route4: 12,253 s on a slower
  machine), within the two-hour aim, but peaked at 47.8 GB, past the
  40 GB aim and the machine's memory without swap. Another allocator did
  not change the curve (runs/closure_runtime.rst).
- The hand-off views in `views/` are built from route4's layout, which is
  not signed off (doc/integration.rst).

The block is one flat level, so `signoff` times the whole layout as one
level and no timing across levels applies.

## Targets and results

Each figure names its run and commit. Runs are recorded in `runs/`;
bench, coverage and mutant figures are from the checks of the same name
on the RTL of commit 0ee8d1d (the tree merged in 63818c3).

| target | measured | run, commit |
|---|---|---|
| throughput at least 51.0 M pairs/s | 52.52 M pairs/s | bench workload, 0ee8d1d |
| bit exact with output ready low on a quarter of cycles | bit exact, ready low on 25.4 % of cycles, 52.37 M pairs/s | bench ready, 0ee8d1d |
| core clock 889 ps at SS, 5 % OCV, 27 ps setup uncertainty | **missed** on route8: -35.5 ps on 2 of 34,171 endpoints (u_budget/mul_hl_q[15] and [13]); TT and FF pass, and the m_axis_tready paths of route4's -17.3 ps on 36 endpoints pass | whole signoff run on route8 (201b2ce layout without the hold ECO); route4, a896f2c |
| placed WNS within 5 % of the period (-45 ps) | met: -12.6 ps with ideal clocks (route4 +2.4 ps) | route6, bdeed2b; route4, a896f2c |
| hold 8 ps at FF, every mode | function mode met at every corner (+3.0 ps at FF); shift **missed** at FF by 2.7 ps on 1 endpoint, met at TT and SS (route4: -4.4 ps in function, -48.9 ps in shift) | whole signoff run on route8 (201b2ce layout without the hold ECO) |
| placed cells within 244,000 (twice the planned 122,000 at LANES = 3) | met: 132,455 in route4's final layout; route6 placed 131,925 (plan 122,000) | size check on route4, a896f2c; route6 placement, bdeed2b |
| die at most 55,800 um^2, outline fixed at RTL freeze | 279.396 x 198.720 um, 55,521.6 um^2; utilization 53.07 % at floorplan and 57.18 % placed | route6 floorplan and placement, bdeed2b |
| LANES within 3 to 5 | 3 | syn1, 9f243a7 |
| pin sides, macro orientation, signal layers M2 to M7, power on M7 to M9 | floorplan check passes on route4's final database and on CI's global placement | route4, a896f2c; CI, d9e0dee |
| SLVT at most 28 % of cells | 3.09 % (4,099 of 132,455) | shares check on route4, a896f2c |
| full scan, 16 chains balanced to one flop | 16,001 scan flops in chains of 1,000 to 1,001, starting and ending on free-running flops, 61.0 mm of scan wire; route4's final netlist passes the shift simulation | route6, b24916e; scan shift on route4, a896f2c |
| at least 85 % of flops behind clock gates | 93.78 % (15,015 of 16,011) in the synthesized netlist; 99.49 % before the port registers left the gates | synthesis of 0ee8d1d; route2, b7cdc97 |
| one flop on the 512-bit bus, flops at mid-width | 513 of 513 bits through exactly one flop (route4); route6 places the bus stage's 1,027 cells in a 16 x 30 um region at mid-width | bus check on route4, a896f2c; route6, bdeed2b |
| clock-pin slew 60 ps at TT, port registers within 44.5 ps of the mean | met: clock-pin slew 39.6 ps at TT; port registers 37.8 / 33.7 / 31.1 ps at SS / TT / FF, 0 of 926 over (route4: up to 58.6 ps) | whole signoff run on route8 (201b2ce layout without the hold ECO) |
| static IR drop at most 3 % | met: VDD 2.78 %, VSS 2.79 % at 81.7 mW (route4: 2.19 % and 2.50 % at 77.1 mW) | whole signoff run on route8 (201b2ce layout without the hold ECO) |
| slew, capacitance, port buffers | **missed** on route8: 9 pins of the scan enable tree at SS (14 at FF), up to 0.329 ns at SS against 0.32 ns; route4's APB clock mux select passes; no capacitance over; every switching port buffered | whole signoff run on route8 (201b2ce layout without the hold ECO) |
| routing clean, DRC, LVS | pass: router 0 violations, 0 opens and shorts in 143,213 nets; the kit's deck on 112 of 560 windows, 42,282 markers in 15 rules that stock blocks also break left aside | whole signoff run on route8 (201b2ce layout without the hold ECO) |
| LANES = 3, 4, 5 at 128/L and 64/L lane cycles per exact and update | LANES 3 and 5 pass (LANES 5 exact 25.750 against the check's 25.85, 28.363 before step reads went first); LANES 4 passed on 0ee8d1d and was not run again | lanes check at LANES 3 and 5, 866753d |
| mutants: 26 of 30 over all modules, 14 of 20 in control | met with the extra bench: 27 of 30 and 20 of 20. The design's own bench alone: 25 of 30 (**missed at a release**) and 17 of 20 | mutants check, 0ee8d1d |
| coverage of lines and branches at least 90 % | 100 % and 99.49 % (582 of 585), the same by the design's own bench | coverage check, 0ee8d1d |
| no control output unknown after reset (four-state) | passes | reset_x, 0ee8d1d |
| final netlist equal to the RTL | equivalence (16,011 registers) and the RTL match pass; 7 of 51,164 compare points rest on random cycles | whole signoff run on route8 (201b2ce layout without the hold ECO) |
| detailed routing within two hours and about 40 GB | time met: 5,253 s at 14 threads (route4: 12,253 s on a slower machine); memory **missed**: 47.8 GB peak, 1.7 GB of it in swap | route8, 201b2ce |
| CI within 20 minutes | met: 11.7 minutes (704 s) at THREADS=6 on a machine shared with an 8-thread flow run; not measured at the default of every core on a clean machine | CI from a clean clone, d9e0dee |

The cell ceiling and the die area are the specification's limits. Timing
through the SRAMs rests on the typical-only view of fakeram7_64x256 with a
10 % derate either way, so those paths are estimates.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's checks, the case-file check, `signoff run --only
lock,design,bench`, coverage, the mutants, the stall-gate check, the
four-state reset simulation, the lane-count check, the size check's
self-test, the flow through global placement with the floorplan check and
the SLVT and gated-flop shares, and `signoff run --early` on the global
placement database. The flow stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply.

CI's placement is the place stage's own script cut after global
placement, with its second pass run without the timing-driven and
routability-driven modes (`CI_PLACE_MODES` in flow/Makefile, empty). It
is written as `3_1_ci_place.odb`, apart from the place stage's own
`3_1_global_place.odb`. This placement only has to hold the design to the
floorplan and scan targets and give `signoff run --early` its placed taps.
With both modes, global placement took 39.0 minutes at 4 threads in the
CI run of commit 55c5819, and without them it took 101 s at one thread in
the run below. Both modes, electrical and timing repair, legalization and
the placement reports stay in the full flow.

`THREADS` is the budget of the whole CI run, every core unless given. A
quarter of it, at least one thread, goes to the flow steps, which run in
the background beside the simulation steps because they share no files
with them. The rest goes to the simulation steps, and the `signoff` steps
take their `-j` from it. The lane-count check builds its three lane
counts side by side, and the stall-gate check builds the design and its
two broken copies side by side, with the compiler jobs split between the
builds. CI prints each step's time, and the flow step's log in
build/ci/flow gives each stage's time.

From a clean clone of commit d9e0dee with an empty HOME, at THREADS=6
(one thread for the flow, five for the simulations) while an 8-thread
flow run shared the 15-core machine, CI passed all 11 steps in 11.7
minutes (704 s). The flow steps set that time, and the simulation steps
beside them took 617 s:

| step | time |
|---|---|
| model, cases | 12 s |
| bench | 31 s |
| coverage | 38 s |
| mutants | 235 s |
| stall_gate (three Verilator builds side by side) | 121 s |
| reset_x, size_self_test | 9 s |
| lanes (three Verilator builds side by side) | 171 s |
| flow: synthesis | 245 s |
| flow: floorplan, scan swap, power grid | 98 s |
| flow: global placement | 101 s |
| flow: floorplan and shares checks | 9 s |
| early | 251 s |

These step times come from that 6-thread run alone. The default on a clean
15-core machine (three threads for the flow, twelve for the simulations)
has not been measured. Before these changes, CI from a clean clone of
commit 63818c3 at THREADS=4, also beside an 8-thread flow run, passed in
60 minutes, nearly all of it in synthesis and global placement (3,368 s).
The lane-count check reads its listed misses from `tests/lanes/misses.txt`
(none now), and fails if a listed run starts to pass or an unlisted one
fails, as `signoff` does with `signoff/pending`. `make stall-gate` runs
the extra bench on the design and on two copies where it must fail: one
whose sequencer reads the output buffer as never full, and one whose
coefficient unit's stage gates no longer open for the reset.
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
at `THREADS` (8 unless given, outside CI); a rebuild repeats a run's figures only at
the same counts. In route4 detailed routing took 12,253 s and peaked at
47.6 GB, above the machine's 47 GB, and a 16 GB swap file that is not part
of the project carried the rest (runs/closure_runtime.rst).

Required tools, used where the machine installs them: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs the block off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator 5, Icarus Verilog 13 and Python 3.11.
