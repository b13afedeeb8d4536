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

<img src="runs/img/overview_route9.png" width="480" alt="dojran_qrd, the routed layout of release 1.0 with routing hidden: lanes green, coefficient unit yellow, sequencer cyan, unpacker magenta, budget red, bus stage dark green, output packer dark magenta, registers blue; SRAM outlines along the north and south edges, pins on the edges">

The routed layout, cells coloured by unit: lanes green, coefficient
unit yellow, sequencer cyan, unpacker magenta, budget red, bus stage
dark green (mid-width), output packer dark magenta, registers blue. The
input and working buffers sit on the north edge, the output buffer on
the south. The picture was drawn from run route9 (commit 866753d); the
release 1.0 build drew it again byte for byte. Routed and congestion
pictures are in `runs/img`.

The design is described in `doc/`: the specification, the interface
(ports, beat formats, registers), the design review table and the
integration notes for the chip that takes the block as a hard macro.
Every run that decided something has a record in `runs/`, listed in
`runs/index.rst`; `runs/history.rst` keeps the earlier status notes.

## Release 1.0

Release 1.0 is commit 38bd36d (runs/release_1_0.rst). `make signoff`
from a clean clone of it rebuilt the block from RTL to GDS in 3 h 25 min
at 14 threads and ended **SIGNOFF PASS** (29 checks passed; frozen,
antenna, levels, faults and record not applicable), recorded with
`--record` in `runs/signoff.csv`. Every own check passed on that build.

`signoff run signoff/dojran_qrd.toml --release` on that build ended
**SIGNOFF FAIL**: 29 checks passed and one failed, the mutants. At a
release only the design's own bench counts, and it catches 25 of 30
mutants over all modules against a bar of 26 (the extra bench's
stall-gate probe brings the whole check to 27 of 30, which is why the
whole run passes). So the block is signed off by `make signoff`'s whole
run, and **not signed off at the release bars**. What else stays open:

- Detailed routing peaks at 47.7 GB against an aim of about 40 GB; a
  machine of this kind without swap may not hold the rebuild
  (runs/closure_runtime.rst).
- The hold ECO (`make -C flow eco`) has never finished its detailed
  routing on this block and is not part of `make signoff`; hold is met
  without it.
- The worst slew pin has 0.9 ps of margin at SS.
- Why the IR drop halved between route8 and route9 with the grid
  unchanged is not found.
- The flow's own timing in the final stage has no parasitics on two
  clock nets that the tree stage cloned (STA-1650); sign-off extracts the
  layout itself.

The block is one flat level, so `signoff` times the whole layout as one
level and no timing across levels applies.

## Targets and results

Each figure names its run and commit. "release build" is `make signoff`
from a clean clone of commit 38bd36d, whose whole sign-off run is
recorded in `runs/signoff.csv`.

| target | measured | run, commit |
|---|---|---|
| throughput at least 51.0 M pairs/s | 52.52 M pairs/s | release build, 38bd36d (bench) |
| bit exact with output ready low on a quarter of cycles | bit exact, ready low on 25.4 % of cycles, 52.37 M pairs/s | release build, 38bd36d (bench run test=ready) |
| core clock 889 ps at SS, 5 % OCV, 27 ps setup uncertainty | met: +10.1 ps at SS, +146.4 at TT, +204.8 at FF | release build, 38bd36d |
| placed WNS within 5 % of the period (-45 ps) | met: -0.9 ps with ideal clocks | release build, 38bd36d (placement) |
| hold 8 ps at FF, every mode | met: +2.1 ps at FF in function and shift mode | release build, 38bd36d |
| placed cells within 244,000 (twice the planned 122,000 at LANES = 3) | met: 140,034 (plan 122,000) | size check, release build, 38bd36d |
| die at most 55,800 um^2, outline fixed at RTL freeze | 279.396 x 198.720 um, 55,521.6 um^2; utilization 53.15 % at floorplan, 59.4 % final | release build, 38bd36d (sign-off; floorplan check) |
| LANES within 3 to 5 | 3 | syn1, 9f243a7 |
| pin sides, macro orientation, signal layers M2 to M7, power on M7 to M9 | floorplan check passes on the final database and on CI's global placement | release build, 38bd36d; CI, 38bd36d |
| SLVT at most 28 % of cells | 1.49 % (2,087 of 140,034) | shares check, release build, 38bd36d |
| full scan, 16 chains balanced to one flop | 16,001 scan flops in chains of 1,000 and 1,001; the final netlist passes the shift simulation through all 16 | scan shift, release build, 38bd36d |
| at least 85 % of flops behind clock gates | 93.78 % (15,015 of 16,011) | shares check on the final database, release build, 38bd36d |
| one flop on the 512-bit bus, flops at mid-width | 513 of 513 bits through exactly one flop; the bus stage in a 16 um region at mid-width | bus check, release build, 38bd36d |
| clock-pin slew 60 ps at TT, port registers within 44.5 ps of the mean | met: 33.4 ps; port registers 30.9 / 27.0 / 25.0 ps at SS / TT / FF, 0 of 926 over | release build, 38bd36d |
| static IR drop at most 3 % | met: VDD 1.40 %, VSS 1.47 % at 80.4 mW | release build, 38bd36d |
| slew 0.32 ns, capacitance, port buffers | met: 0 pins over, worst 0.3191 ns at SS (route9: 4 pins up to 0.3217 ns); no capacitance over; every switching port buffered | release build, 38bd36d |
| routing clean, DRC, LVS | pass: router 0 violations; the kit's deck on 112 of 560 windows, 44,786 markers in 16 rules that stock blocks also break, not judged | release build, 38bd36d |
| LANES = 3, 4, 5 at 128/L and 64/L lane cycles per exact and update | pass, bit exact: exact 41.600 / 32.000 / 25.750 (the check allows 25.85 at LANES 5; 28.363 before step reads went first), update 21.337 / 16.000 / 12.800 | lane check in CI from a clean clone, 2c32f60 (RTL of 38bd36d) |
| mutants: 26 of 30 over all modules, 14 of 20 in control | met with the extra bench: 27 of 30 and 20 of 20 (whole run). The design's own bench alone, in the release run: 25 of 30 (**missed at a release**) and 18 of 20 (2 others proved equivalent) | release build, 38bd36d (whole run; release run) |
| coverage of lines and branches at least 90 % | 100 % and 99.49 % | release build, 38bd36d (coverage) |
| no control output unknown after reset (four-state) | passes | reset_x, release build, 38bd36d |
| final netlist equal to the RTL | equivalence (16,011 registers) and the RTL match pass; 7 of 51,164 compare points rest on random cycles | release build, 38bd36d |
| detailed routing within two hours and about 40 GB | time met: 4,767 s at 14 threads; memory **missed**: 47.7 GB peak | release build, 38bd36d |
| CI within 20 minutes | met: 10.4 minutes (625 s) at the default of every core (15 threads) on an otherwise idle machine | CI from a clean clone with an empty HOME, e0e34f3 (the release record on 38bd36d; runs/ci.rst) |

The cell ceiling and the die area are the specification's limits. Timing
through the SRAMs rests on the typical-only view of fakeram7_64x256 with a
10 % derate either way, and power and IR drop on its stated power, so
those figures are estimates.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's checks, the case-file check, `signoff run --only
lock,design,bench`, coverage, the mutants, the stall-gate check, the
four-state reset simulation, the lane-count check, the self-tests of the
size check and of the floorplan check's chain comparison, the flow through
global placement and chain stitching with the floorplan check and the SLVT
and gated-flop shares, and `signoff run --early` on the global
placement database. `THREADS` is its budget, every core unless given;
`runs/ci.rst` gives the step times.

    make signoff

runs outside CI. It rebuilds the block from a clean checkout to GDS
(`make -C flow all`: synthesis, floorplan, scan swap, power grid,
placement, chain stitching, clock trees with repair, global and detailed
routing, the final stage, GDS), then the project's own checks of the
final database and netlist, the hand-off views with their checks, and
last the full `signoff run --record`. The hold ECO (`make -C flow eco`,
a shift and a function round on the routed database) is not part of it:
its detailed routing has never finished on this block (route9e).
`FINAL_IN=build/flow/results/5_3_eco.odb` gives the final stage its
database instead.

    make handoff
    make check-views

build the views that the chip team takes (GDS, LEF abstract, SS and FF
timing models, netlist, SPEF and the modes' SDCs) from the final database
into build/handoff, and check them. The LEF and timing models are
committed under `views/`, and sign-off compares them with the built ones.
`FINAL_RESULTS=DIR` builds them from another build's final database.

| own check | what it holds | seen to fail |
|---|---|---|
| `make -C flow floorplan-final` | the fixed die and core, macro places, pin sides and layers; the 16 chains traced in the database from scan_in to scan_out, every scan flop on one, lengths within one flop; reports the utilization at floorplan | with CORE_AREA 5.04 um narrower than the placed core; `make chain-self-test` (also in CI) on a list with chains of 999 and 1,001 flops; once, outside CI, on copies of a stitched database with one SI pin cut, two SI pins on one net, and one flop moved between chains |
| `make -C flow shares-final` | SLVT at most 28 % of cells, at least 85 % of flops behind clock gates | with its bounds moved past the figures |
| `make -C flow size` | placed cells within the locked limits' cells ceiling (102,000), utilization, outline; fails on this design, whose miss stands in `signoff/pending` | `tests/size/run_self_test.sh` (also in CI) |
| `make -C flow bus` | each of the 513 bus bits passes through exactly one flop | with two D inputs swapped in memory |
| `make -C flow clocks` | clock-pin slew, latency, port-register spread per clock | with the slew limit set to 1 ps |
| `tests/scan_shift/run.sh` | a shift simulation through all 16 chains of the final netlist | `--self-test`, one chain link broken |
| `tests/reset_x/run.sh` | no control output unknown after reset, four-state, in Icarus | on a copy of the RTL whose out_valid keeps its value in reset and whose m_axis_tvalid is not gated |
| `tests/lanes/run_lanes.sh` | LANES 3, 4 and 5 bit exact and at their lane rates; misses listed in `tests/lanes/misses.txt` | a listed run that passes, or an unlisted one that fails |
| `make -C flow check-lef` | the hand-off LEF against the final database: outline, every pin's layer, edge and box, the M9 supply pins, obstructions | on copies with a pin moved 1 um and a pin on another layer |
| `make -C flow check-liberty` | each hand-off timing view against OpenSTA timing of the layout at its corner, within 1 % or 2 ps; misses listed in `tests/views/misses.txt` | on copies with a setup arc and a clock-to-output table 10 ps later |

Detailed routing runs at 14 threads (`ROUTE_THREADS`), the other stages
at `THREADS` (8 unless given, outside CI); a rebuild repeats a run's
figures only at the same counts. The release build's detailed routing peaked at
47.7 GB (48.8 GB resident) on a 47 GiB machine with a 16 GB swap file that
is not part of the project; a machine of this kind without swap may not
hold it.

Required tools, used where the machine installs them: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs the block off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator 5, Icarus Verilog 13, KLayout and Python 3.11.
