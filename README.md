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

<img src="runs/img/route1.png" width="560" alt="Routed dojran_qrd, run route1: lanes green, coefficient unit yellow, sequencer cyan, unpacker magenta, budget red, bus stage dark green, output packer dark magenta, registers blue; SRAMs along the north and south edges">

Routed layout of run route1 (commit 85ac1bd): lanes green, coefficient
unit yellow, sequencer cyan, unpacker magenta, budget red, bus stage dark
green, output packer dark magenta, registers blue. The input and working
buffers sit on the north edge, the output buffer on the south.

The design is described in `doc/`: the specification, the interface
(ports, beat formats, registers) and the design review table. The runs
that decided something are recorded in `runs/`.

## Targets and results

The block is **not signed off**. Run route1 took the frozen RTL to a
routed GDS. `signoff` judged it first group by group (`signoff run --only
GROUP`, each with its own `--out`) and then in one whole run with
`--record` on the same database, which ended SIGNOFF FAIL: 22 checks
passed, drc failed (listed in `signoff/pending` only after that run had
started) and record failed on a pending row that its own run made
unnecessary (removed); mutants, rtl, slack, clocks and electrical were
open. The misses stand in `signoff/pending` with their figures, and
`runs/signoff.csv` holds the figures that run wrote. Each figure below
names its run and commit.

| target | measured | run, commit |
|---|---|---|
| throughput at least 51.0 M pairs/s | 52.52 M pairs/s | bench workload, 04aa52d |
| bit exact with output ready low on a quarter of cycles | bit exact, 52.37 M pairs/s | bench ready, 04aa52d |
| core clock 889 ps at SS, 5 % OCV, 27 ps setup uncertainty | **missed**: setup -46.8 ps at SS, 198 of 34,160 endpoints, -3.36 ns in all; +88.9 ps at TT, +153.3 ps at FF; shift setup +3.93 ns at SS | signoff timing on route1, 85ac1bd |
| placed WNS within 5 % of the period (-45 ps) | met at placement: +7.0 ps with ideal clocks | place4, 89a098c |
| hold 8 ps at FF, every mode | **missed**: function -6.9 ps at FF (16 endpoints, SRAM write data), -0.4 ps at TT (1); shift -369 ps at SS (37 endpoints, into the APB bridge) | signoff timing on route1, 85ac1bd |
| about 51,000 placed cells (ceiling 102,000) | **missed**: 132,656 placed in the final layout, 121,752 before the clock tree (122,984 synthesized) | route1, 85ac1bd |
| LANES within 3 to 5, nearest 51,000 cells | 3 | syn1, 9f243a7 |
| outline 1.4:1, 53 % starting utilization | die 277.1 x 200.9 um, core 1.39:1, 53.0 % at floorplan, 58.4 % final | route1, 85ac1bd |
| pin sides, macro orientation, signal layers M2 to M7, M8 and M9 power | floorplan check passes on the final database | route1, 85ac1bd |
| SLVT at most 28 % of cells | 3,285 of 132,656 cells (2.48 %) | route1, 85ac1bd |
| full scan, 16 balanced chains | 15,993 scan flops in 16 chains of 999 to 1,000, stitched by placement; shift simulation of the final netlist passes | route1, 85ac1bd |
| at least 85 % of flops behind clock gates | 99.49 % (15,921 of 16,003 flops) in the final netlist | route1, 85ac1bd |
| one flop on the 512-bit bus | 513 of 513 bits through exactly one flop | route1, 85ac1bd |
| clock-pin slew and port-register skew | **missed**: slew 275.6 ps at TT on 36 of 16,003 clock pins (60 ps allowed); port registers 58.1 ps from the mean at SS (44.5 ps allowed), 655 ps in shift (500 ps allowed) | signoff timing on route1, 85ac1bd |
| static IR drop at most 3 % | 1.47 % (10.3 mV) at 76.8 mW on the bench workload, 2.5 mW for each SRAM, fed over the M9 pins | signoff layout on route1, 85ac1bd |
| slew, capacitance and port buffers | **missed**: slew on 166 pins at SS, up to 1.1 ns against 0.32 ns, behind tie cells; capacitance met; 13 ports without a buffer | signoff timing on route1, 85ac1bd |
| routing clean, DRC, LVS | routing passes (no marker, open or short; 1,167,058 um of wire); **DRC fails**: V8 spacing at 16,064 places in the power grid's M6-to-M9 via stacks, and M7 width at 99; LVS passes (metal traced to pins, SRAMs as black boxes) | signoff layout and decks on route1, 85ac1bd |
| LANES = 3, 4, 5 run 128/L and 64/L lane cycles per exact and update | LANES 3 and 4 pass; **LANES 5 exact missed**: 28.363 against 25.6 | lanes check, 04aa52d |
| mutants: 26 of 30 over all modules, 14 of 20 in control | **missed**: 25 of 30; control 17 of 20 | mutants, 04aa52d |
| coverage of lines and branches at least 90 % | 100 % and 99.0 % | coverage, 04aa52d |
| no control output unknown after reset (Icarus, four-state) | passes | reset_x, 04aa52d |
| final netlist equal to the synthesized one, and to the RTL | equivalence passes with scan_en and scan_mode at 0; **rtl fails**: 251 of 16,325 registers' next states differ from the RTL, while gatesim passes every run on both netlists | signoff logic on route1, 85ac1bd |

Runs named here are recorded in `runs/` (syn1, place4, route1) or are
the CI steps of the same names run on the commit given. The cell
ceiling of 102,000 is the specification's. Timing through the SRAMs rests
on the typical-only view of fakeram7_64x256 with a 10 % derate either
way, so those paths are estimates.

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
- The flow to GDS (run route1): synthesis with hierarchy kept, scan flop
  swap, a floorplan derived from the data flow, the power grid, placement
  with bounded timing repair, 16 scan chains stitched by placement and
  gated clock, clock trees with the SRAMs on the register tree and latency
  balancing, hold repair at FF in both modes, the scan enable's buffer
  tree, global and detailed routing, fill and the GDS. CI runs the flow
  through placement with the floorplan and shares checks and `signoff run
  --early`.

Open, each with its figure above or in `runs/`:

- Size. The placed count is 2.4 times the planned 51,000 cells and above
  the specification's ceiling of 102,000, and the clock tree and hold
  repair add some 11,000 cells more. Most of it is in the lanes'
  multipliers, the sequencer's held operands and the coefficient unit.
  LANES = 3 is the nearest the sizing rule allows.
- Setup after the tree: -46.8 ps at SS on 198 endpoints in sign-off.
  The worst run from the sequencer's rec_issue register through its
  fan-out to the bank registers, and the APB read data crosses 11.9 ps
  over its 889 ps bound. At the tree stage the clock-gating checks of the
  output packer's and unpacker's gates also missed, since each gate's
  clock pin is reached a gate and a local tree ahead of the flops that
  compute its enable; the fix is in the RTL (enables a cycle earlier) or
  in the tree (gates cloned to their flops).
- Shift mode. The clock mux puts the APB bridge behind a delayed copy of
  core_clk plus its own tree, 100 to 300 ps after the core flops. Hold
  buffers for that skew conflict with the 889 ps bound on the same paths
  as clock crossings in function mode, and global-route repair took some
  of them out again.
- Clock-pin slew: 275.6 ps at TT on 36 of 16,003 clock pins against
  60 ps after routing; before routing the worst was the core reset
  synchronizer, on a long wire behind the trunk's delay buffers.
- Electrical: buffers behind tie cells with over 100 loads each reach
  1.1 ns of slew (the flow has no repair_tie_fanout yet), and 13 ports
  meet logic without a buffer.
- The rtl check finds 251 registers whose next state differs from the
  RTL, in carry-save words and held operands. The final netlist is proved
  equal to the synthesized one and gatesim passes every run, so the cause
  lies in synthesis, and it is not yet found.
- DRC: the power grid's M6-to-M9 via stacks break V8 spacing (16,064
  places), because pdn.tcl gives the whole stack the 0.078 um cut pitch
  that V6 needs; M7 is too wide at 99 places, the first of them at such
  a stack.
- The whole sign-off run on route1 was made with the DRC row not yet
  listed, so its verdict reads FAIL rather than OPEN; it has not been
  repeated.
- Mutants: 25 of 30 over all modules against a bar of 26. The five
  survivors and the reason each is unseen at the ports stand in
  `signoff/pending`.
- LANES = 5 misses its exact rate in the lane-count check (28.363 lane
  cycles per exact against 25.6); it is listed in `tests/lanes/misses.txt`.
- The bus stage's flops are placed at the east edge, next to fft_out, so
  fft_in crosses the whole width. The plan puts these flops mid-width.
- The carry-save reducer is written out three times (qrd_cmul,
  qrd_givens_coef, qrd_isqrt) with different widths and row counts.
- CI takes 90 minutes against an aim of 20, most of it in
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
--early` on the placed database. From a clean clone of commit 9c60fed it
took 90 minutes on 8 threads, most of it synthesis and timing-driven
placement. Listed misses stand in `signoff/pending` (mutants) and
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
route1 the stages took 3.1 hours (11,292 s), detailed routing 104
minutes of it at a peak of 47.9 GB, which is the machine's memory; a
swap file was added as a guard.

Required tools, used where the machine installs them: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs the block off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator 5, Icarus Verilog 13 and Python 3.11.
