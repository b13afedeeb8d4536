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

<img src="runs/img/route3.png" width="560" alt="Routed dojran_qrd, run route3: lanes green, coefficient unit yellow, sequencer cyan, unpacker magenta, budget red, bus stage dark green, output packer dark magenta, registers blue; SRAMs along the north and south edges">

Routed layout of run route3 (final stage of commit fff2f31): lanes green, coefficient
unit yellow, sequencer cyan, unpacker magenta, budget red, bus stage dark
green, output packer dark magenta, registers blue. The input and working
buffers sit on the north edge, the output buffer on the south.

The design is described in `doc/`: the specification, the interface
(ports, beat formats, registers) and the design review table. The runs
that decided something are recorded in `runs/`.

## Targets and results

The block is **not signed off**. Run route3 rebuilt the frozen RTL with
the synthesis buffers kept and the newer tree, global-route and final
stages (ECOs by threshold swap, the power grid laid again), and its
whole `signoff run --record` passed 24 checks, hold and IR drop among
them. Its verdict was SIGNOFF FAIL because three pending rows had nothing
left under them (hold in both modes and output setup now pass; the rows
are removed since); open: setup at SS by 75.2 ps on 3 endpoints,
slew on 6 pins at SS, clock-pin slew, port-register skew, and the
mutants. Run route2e (route2's routing through the final stage) ended
SIGNOFF OPEN with its rows matching. Each figure below names its run and
commit; route2 was built by commit b7cdc97, route1 by 85ac1bd.

| target | measured | run, commit |
|---|---|---|
| throughput at least 51.0 M pairs/s | 52.52 M pairs/s | bench workload, 04aa52d |
| bit exact with output ready low on a quarter of cycles | bit exact, 52.37 M pairs/s | bench ready, 04aa52d |
| core clock 889 ps at SS, 5 % OCV, 27 ps setup uncertainty | **missed**: sign-off on route3 reads -75.2 ps at SS on 3 of 34,158 endpoints (-0.08 ns in all; the m_axis_tready port to the output packer's out-gate enable); output paths, TT and FF pass. Route2e read -46.0 ps on 6 endpoints and -52.3 ps on 2 output paths, route2 -62.0 ps on 62, route1 -46.8 ps on 198 | whole signoff runs on route3 (fff2f31), route2e and route2 (b7cdc97); route1, 85ac1bd |
| placed WNS within 5 % of the period (-45 ps) | met at placement: +17.9 ps with ideal clocks (+7.0 ps in place4) | route2, b7cdc97 |
| hold 8 ps at FF, every mode | **met** on route3 in both modes at SS, TT and FF (worst +0.09 ps over the 8 ps requirement), after the final stage's hold ECO swapped 3 cells to RVT. Route2 and route2e read -4.5 ps at FF; route1 -6.9 ps at FF and -369 ps at SS in shift | whole signoff runs on route3 (fff2f31), route2e and route2 (b7cdc97); route1, 85ac1bd |
| about 51,000 placed cells (ceiling 102,000) | **missed**: 133,885 placed in route3's final layout (123,224 at placement), 138,601 in route2's, 132,656 in route1's | size check on route3, fff2f31; route2, b7cdc97; route1, 85ac1bd |
| LANES within 3 to 5, nearest 51,000 cells | 3 | syn1, 9f243a7 |
| outline 1.4:1, 53 % starting utilization | route2: die 279.4 x 198.7 um, core 275.1 x 194.4 um (1.42:1), 53.0 % at floorplan, 59.3 % final | size check on route2, b7cdc97 |
| pin sides, macro orientation, signal layers M2 to M7, M7 to M9 power | floorplan check passes on route2's final database | route2, b7cdc97 |
| SLVT at most 28 % of cells | 2,771 of 133,885 cells (2.07 %) on route3's final database, after the setup ECO's 822 swaps | shares check on route3, fff2f31 |
| full scan, 16 balanced chains | 15,992 scan flops in 16 chains of 999 to 1,000 (42.6 mm of scan wire), scan ports buffered; the shift simulation of the final netlist passes | route2, b7cdc97 |
| at least 85 % of flops behind clock gates | 99.49 % (15,920 of 16,002 flops) in the final netlist | route2, b7cdc97 |
| one flop on the 512-bit bus | 513 of 513 bits through exactly one flop | route2, b7cdc97 |
| clock-pin slew and port-register skew | **missed**: route3 clock-pin slew 75.2 ps at TT on 15 of 16,002 pins (60 ps allowed; route2 259.8 ps on 42); port registers up to 101.8 ps from the mean at SS (the core reset synchronizer, now early) and 104.8 / 107.7 ps at TT / FF (u_out_pack/m_axis_tdata[98], late), 15, 13 and 28 of 804 over 44.5 ps; shift passes | whole signoff runs on route3 (fff2f31) and route2 (b7cdc97) |
| static IR drop at most 3 % | **met** on route3: VDD 2.32 % (16.2 mV), VSS 2.54 % (17.8 mV) at 77.3 mW on the bench workload, 2.5 mW for each SRAM, fed over the M9 pins, with each M8 strap over an M6 strap of its net; route2e 2.32 % / 2.73 %. Route2's mesh read 3.25 % and 4.35 % (failed), route1 1.47 % | whole signoff runs on route3 (fff2f31), route2e and route2 (b7cdc97); route1, 85ac1bd |
| slew, capacitance and port buffers | **missed**: route3 slew on 6 pins at SS, up to 0.365 ns against 0.32 ns (output1427 and the output packer); TT and FF pass; no capacitance over; every switching port buffered. Route2e had 84 pins up to 0.426 ns, route1 166 pins up to 1.1 ns | whole signoff runs on route3 (fff2f31), route2e and route2 (b7cdc97); route1, 85ac1bd |
| routing clean, DRC, LVS | **pass** on route3 (with SLVT and RVT swaps and the new M8 mesh), route2e and route2: the kit's deck on 112 of the die's 560 windows, rules that stock blocks also break left aside; router 0 violations; LVS and routing pass. Route1 failed DRC on V8 spacing (16,064) and M7 width (99) | whole signoff runs on route3 (fff2f31), route2e and route2 (b7cdc97); route1, 85ac1bd |
| LANES = 3, 4, 5 run 128/L and 64/L lane cycles per exact and update | LANES 3 and 4 pass; **LANES 5 exact missed**: 28.363 against 25.6 | lanes check, 04aa52d |
| mutants: 26 of 30 over all modules, 14 of 20 in control | **missed**: 25 of 30; control 17 of 20 | mutants, 04aa52d |
| coverage of lines and branches at least 90 % | 100 % and 99.0 % | coverage, 04aa52d |
| no control output unknown after reset (Icarus, four-state) | passes | reset_x, 04aa52d |
| final netlist equal to the synthesized one, and to the RTL | equivalence passes with scan_en and scan_mode at 0 (route1); **rtl failed** in route1 on 251 registers, which were false differences: synthesis had renamed the flops of unpacked arrays, and route2 synthesizes them as flat registers ; sign-off on route2 proves all registers' next states equal to the RTL (7 of 51,137 compare points rest on 20,000 random cycles) | signoff logic on route1, 85ac1bd; signoff rtl on route2, b7cdc97 |

Runs named here are recorded in `runs/` (syn1, place4, route1, route2,
keepbuf, route2e, route3) or are the CI steps of the same names run on the commit given.
The cell ceiling of 102,000 is the specification's. Timing through the
SRAMs rests on the typical-only view of fakeram7_64x256 with a 10 %
derate either way, so those paths are estimates.

## Status

The RTL is frozen at commit 04aa52d, whose RTL every run since place4
has built (declared in runs/route1_lanes3.rst). From here an RTL change
needs a reason from a report, a review finding or a failing test.

What stands now:

- Specification, interface and design review in `doc/`, the reference
  model with its checks, and the generated test cases.
- The whole RTL at full size, LANES = 3, and the self-checking testbench
  with 12 runs, which all pass. Coverage passes (lines 100 %, branches
  99.0 %), and coverage and the mutants run in CI.
- The flow to GDS (runs route1, route2, route2e and route3): synthesis with hierarchy kept
  and unpacked arrays as flat registers, scan flop swap, a floorplan
  derived from the data flow, the power grid with M5 to M9 straps and a
  cut pitch for each via layer, tie cells and port buffers, placement
  with bounded timing repair, 16 scan chains stitched by placement and
  gated clock with buffered scan ports, clock trees with the SRAMs on the
  register tree, latency balancing, split clock leaves, leaf drivers
  moved to their sinks, ungated flops off the mean given their own buffer
  and delay, the APB test clock balanced for shift, hold repair at FF in both modes, the scan
  enable's buffer tree, global and detailed routing, the power grid laid
  again with the M8 mesh over the M6 straps, setup and hold ECOs by
  threshold swap (LVT to SLVT, LVT to RVT) on extracted wires, fill and
  the GDS.
  CI runs the flow through placement with the floorplan and shares checks
  and `signoff run --early`.
- `make signoff` from a clean clone (run route2): the flow to GDS and the
  project's own checks ran through (size and clocks fail as listed); its
  last step, the whole sign-off run, was stopped because it could not end
  within the session; the whole run with `--record` was made on the same
  database afterwards (SIGNOFF FAIL, 23 passed, ir failed).

Open, each with its figure above or in `runs/`:

- Route3 ran from placement on in the clone that built route2, by
  `make signoff` and, after its global-route stage stopped once on
  legalization (fixed in commit 1c3e0f3), by the flow's targets, with
  the final stage from commit fff2f31; `make signoff` has not run
  through from a clean clone since route2. Commit ef7a75b (delay buffers
  for early ungated flops) came after route3's tree stage and no routed
  run has it.
- The floorplan stage still lays the M8 mesh between the M6 straps, on
  which route2 and route3 were placed and routed, and the final stage
  lays it again over them; the next full run can lay the final mesh at
  the floorplan.
- Size. The placed count is 2.4 times the planned 51,000 cells and above
  the specification's ceiling of 102,000, and the clock tree and hold
  repair add 10,000 to 16,000 cells more. Most of it is in the lanes'
  multipliers, the sequencer's held operands and the coefficient unit.
  LANES = 3 is the nearest the sizing rule allows.
- Setup after the tree. In route1 the worst paths ran from the
  sequencer's rec_issue register through its fan-out to the bank
  registers, whose gated branch is clocked earlier than the control
  branch. In route2 they end at the working buffer's SRAM write data,
  behind hold buffers, at m_axis_tvalid and at the output packer's skid
  gate enable; after route2e's setup ECO the worst internal path runs from
  the m_axis_tready port to the output packer's out-gate enable. The clock-gating checks of the output packer's and
  unpacker's gates miss because each gate's clock pin is reached a gate
  and a local tree ahead of the flops that compute its enable; the fix is
  in the RTL (enables a cycle earlier) or in the tree (gates cloned to
  their flops).
- Synthesis buffers. Route2 removed them before placement; hold repair
  then needed 9,951 buffers after the tree instead of 2,906 (run keepbuf)
  and setup lost 50 ps. The flow keeps them again from commit fac3bf0 on;
  run route3 built with them: 3,191 hold buffers after the tree, 175 ahead
  of SRAM inputs after global routing (route2: 3,044), and setup at -57.4 ps
  (TNS -0.33 ns) on the global-route estimate after repair (route2: -112.0
  ps, -0.74 ns).
- Mutants: 25 of 30 over all modules against a bar of 26. The five
  survivors and the reason each is unseen at the ports stand in
  `signoff/pending`. A bench check that each clock gate's test enable
  follows scan_en catches survivor 10, but it has to reach into the
  design, which the design check forbids, so it is not in the bench.
- The RTL bench, built as `signoff` builds it but started from random
  register values (Verilator's +verilator+rand+reset+1), stops at time 0
  on the SRAM wrapper's read-and-write assertion, which is not held off
  during reset. `signoff`'s bench runs start from zero and do not see it.
- LANES = 5 misses its exact rate in the lane-count check (28.363 lane
  cycles per exact against 25.6); it is listed in `tests/lanes/misses.txt`.
- The bus stage's flops are placed at the east edge, next to fft_out, so
  fft_in crosses the whole width. The plan puts these flops mid-width.
- The carry-save reducer is written out three times (qrd_cmul,
  qrd_givens_coef, qrd_isqrt) with different widths and row counts.
- CI takes about an hour against an aim of 20 minutes, most of it in
  synthesis and timing-driven placement.

The block is one flat level with no hardened partition, so timing across
a hierarchy of levels does not apply: `signoff` times the whole layout
flat, as one level.

## Running the checks

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's checks, the case-file check, `signoff run --only
lock,design,bench`, coverage and the mutants, the four-state reset
simulation, the lane-count check, the flow through placement with the
floorplan check and the SLVT and gated-flop shares, and `signoff run
--early` on the placed database. On commit 6883e11 CI took 57 minutes,
most of it synthesis and timing-driven placement. Listed misses stand in `signoff/pending` (mutants) and
`tests/lanes/misses.txt` (LANES = 5); either check fails if a listed item
starts to pass or an unlisted one fails.
`make signoff` runs outside CI. It rebuilds the block from a clean
checkout to GDS (`make -C flow all`: synthesis, floorplan, scan swap,
power grid, placement, chain stitching, clock trees with repair, global
and detailed routing, fill, GDS), then the project's own checks of the
final database and netlist, and last the full `signoff run`:

| own check | what it holds | seen to fail |
|---|---|---|
| `make -C flow floorplan-final` | outline, aspect, macro places, pin sides and layers, 16 balanced chains | with CORE_ASPECT=1.2 against the 1.39:1 core |
| `make -C flow shares-final` | SLVT at most 28 % of cells, at least 85 % of flops behind clock gates | with its bounds moved past the figures |
| `make -C flow size` | placed cells within the ceiling of 102,000, utilization, outline | on every database so far (a listed miss) |
| `make -C flow bus` | each of the 513 bus bits passes through exactly one flop | with two D inputs swapped in memory |
| `make -C flow clocks` | clock-pin slew, latency, port-register spread per clock | with the slew limit set to 1 ps |
| `tests/scan_shift/run.sh` | a shift simulation through all 16 chains of the final netlist | `--self-test`, one chain link broken |
| `tests/reset_x/run.sh` | no control output unknown after reset, four-state, in Icarus | on a copy of the RTL whose out_valid keeps its value in reset and whose m_axis_tvalid is not gated (m_axis_tvalid x) |

Detailed routing runs at 14 threads (`ROUTE_THREADS`), the other stages
at 8; a rebuild repeats a run's figures only at the same counts. In run
route2 the stages took 4.0 hours (14,314 s), detailed routing 152
minutes of it at a peak of 48.2 GB, above the machine's 47 GB: a 16 GB
swap file (not part of the project) carried the rest.

Required tools, used where the machine installs them: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs the block off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator 5, Icarus Verilog 13 and Python 3.11.
