Release 1.0
===========

Release 1.0 is commit 38bd36d. Its build ran ``make signoff
THREADS=14`` in a clean clone of that commit, with build/ linked to an
empty folder in the machine's cache; its lock check passed 2 of 2. It took 3 h 24 min 37 s (12,278 s by the steps'
own clocks). ``signoff run signoff/dojran_qrd.toml --release -j 14
--out build/signoff/release`` then ran on that build. ``--release`` and
``--record`` cannot be given together (sign-off answers "CI and releases
compare figures with the record; write it in a run of your own"), so
runs/signoff.csv is the record that ``make signoff``'s own whole run
wrote with ``--record``, and the release run compared its figures with
it.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff`` (whole run, ``signoff run -j 14 --record``, 1,619 s)
     - **SIGNOFF PASS**: 29 passed; not applicable: frozen, antenna,
       levels, faults, record
   * - ``signoff run --release -j 14``
     - **SIGNOFF FAIL**: 29 passed; failed: mutants; not applicable:
       frozen, antenna, levels, faults (1,582 s)

The sign-off line of the whole run, as ``make signoff`` printed it::

    SIGNOFF PASS dojran_qrd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run's lines for the check that failed and for the record,
and its verdict::

    FAIL  mutants      1 of 2 items passed, 931 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent); see .../signoff/release/mutants/mutants.csv
            note: survivor 5 (all): rtl/qrd_budget.sv:755: u_budget.sigma_hat_q[14] stuck at 0 in 'if (!rst_n) begin', ...
            note: survivor 10 (all): rtl/qrd_clock_gate.sv:9: g_lane[0].u_lane.u_cmul_a.u_first_gate.test_enable inverted at pin SE of u_sequencer.g_entry[15].u_entry_gate.u_icg
            note: survivor 28 (all): rtl/qrd_sequencer.sv:101: u_sequencer.slot_copy stuck at 1
            note: survivor 30 (all): rtl/qrd_sequencer.sv:933: u_sequencer.ready_pointer[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 3)
            note: survivor 32 (all): rtl/qrd_sequencer.sv:245: u_sequencer.drain_rows[64] stuck at 1 in '17'($signed(x)) + 17'sd2', ...
            note: survivor 99 (control): rtl/qrd_givens_coef.sv:113: '!rst_n' stuck at 0, in the logic of u_givens_coef.g_stage_gate[4].u_gate.enable
            note: survivor 106 (control): rtl/qrd_givens_coef.sv:113: '!rst_n' stuck at 0, in the logic of u_givens_coef.g_stage_gate[0].u_gate.enable
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL dojran_qrd (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The control item passed at the release bars, 18 of 20 (90 %, 2 others
proved equivalent) against 70 %. Every other check passed as in the
whole run, and the record check found every figure of runs/signoff.csv
measured again within its tolerance.

So release 1.0 is signed off by ``make signoff``'s whole run (SIGNOFF
PASS), and **not** at the release bars: the design's own bench alone
catches 25 of 30 mutants over all modules, one short of 26.

Stages
------

The build repeated route9's (runs/route9_lanes3.rst) figure for figure
through detailed routing: 3_place.odb of the same size to the byte
(71,483,646 bytes), the global-route report line for line (setup -22.6
ps and hold +8.0 ps at FF after repair, 1,677 cells added), and the
router's violation counts after each pass (42,712, 7,215, 5,189, 233,
10, 5, 5 and 0). The layout pictures of the final database are byte for
byte route9's (runs/img/overview_route9.png, route9.png and
route9_congestion.png). The only difference is the final stage's slew
round of commit b2211c6.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory (``time``)
   * - synthesis
     - 245 s
     - 0.5 GB
   * - floorplan, scan swap, power grid
     - 95 s
     - 2.1 GB
   * - placement, chain stitching
     - 1,666 s
     - 2.0 GB
   * - tree, and shift
     - 544 s and 85 s
     - 2.8 GB
   * - global route
     - 2,012 s
     - 4.9 GB
   * - detailed route, 14 threads
     - 4,767 s
     - 48.8 GB resident (the router's own peak 47,700.86 MB)
   * - final stage, GDS
     - 318 s and 15 s
     - 4.7 GB
   * - own checks, picture, scan shift and its self-test, reset test
     - 345 s
     - 
   * - hand-off views, their checks
     - 378 s and 187 s
     - 
   * - whole sign-off run
     - 1,619 s
     - 

The machine has 47 GiB of memory. A 16 GB swap file, which is not part
of the project, was present during the build; whether detailed routing
touched it was not logged. The final stage's report (build/flow/reports/
eco.txt)::

    final_input 5_route.odb
    setup_slow_routed_ps -43.9
    hold_fast_routed_ps 2.1
    setup_tns_routed_ps -1263.2
    eco_round 1 failing_endpoints 265 swapped 1913 setup_slow_ps 9.1
    eco_round 2 failing_endpoints 5 swapped 86 setup_slow_ps 15.1
    eco_round 3 failing_endpoints 0 swapped 0 setup_slow_ps 15.1
    eco_cells_swapped_to_slvt 1999
    slew_eco_round 1 pins_over 4 swapped 0 taken_back 0 loads_returned_to_lvt 21 loads_swapped_again 0
    slew_eco_round 2 pins_over 0 swapped 0 taken_back 0 loads_returned_to_lvt 0 loads_swapped_again 0
    eco_slew_loads_returned_to_lvt 21
    slew_pins_over_slow 0
    hold_eco_round 1 failing_endpoints 0 swapped 0 taken_back 0 hold_fast_ps 2.1
    setup_slow_eco_ps 15.1
    hold_fast_eco_ps 2.1
    setup_tns_eco_ps 0.0

Figures
-------

From the whole sign-off run of ``make signoff`` (its report.json) and
the own checks of the same build:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, function, SS / TT / FF
     - +10.14 / +146.36 / +204.83 ps
   * - hold, function and shift, FF
     - +2.13 ps (SS +3.66 and +3.29, TT +4.39 and +4.95)
   * - slew, every corner and mode
     - 0 pins over; worst u_sequencer/_36681_/A1 0.3191 ns at SS
       (route9: 4 pins, 0.3217 ns), 0.3086 at TT, 0.3133 at FF
   * - capacitance
     - 0 pins over; worst 20.93 fF at FF against 23.04
   * - port-register skew, SS / TT / FF
     - 30.9 / 27.0 / 25.0 ps against 44.5; 0 of 926 over
   * - clock-pin slew, TT
     - 33.4 ps against 60
   * - IR drop, static
     - VDD 1.40 % (9.81 mV), VSS 1.47 % (10.3 mV), at 80.44 mW on the
       workload run at TT
   * - placed cells, cell area, utilization
     - 140,034; 19,154.3 um^2; 59.39 %
   * - die
     - 279.396 x 198.720 um, 55,521.6 um^2
   * - SLVT cells (own shares check)
     - 2,087 of 140,034, 1.49 % (route9: 2,108)
   * - flops behind clock gates (own shares check, on 6_final.odb, from
       which the final netlist 6_final.v is written)
     - 15,015 of 16,011, 93.78 %
   * - routing
     - 0 violations, 0 opens of 142,796 signal nets, 1,223,093 um of
       wire, 1,575,062 vias
   * - DRC, LVS
     - pass; the deck ran on 112 of the die's 560 windows, and 44,786
       markers in 16 rules that stock blocks also break are not judged
   * - equivalence
     - the final netlist equals the synthesised one (16,011 registers)
       and the RTL (7 of 51,164 compare points rest on 20,000 random
       cycles)
   * - bench, throughput
     - 52.52 M pairs/s (goal at least 51.0), 12 runs pass
   * - bench, output ready low on a quarter of cycles (run test=ready,
       seed 3)
     - bit exact: "m_axis_tready low on 2153 of 8481 cycles (25.4 %),
       every result beat compared", 52.37 M pairs/s, BENCH PASS
   * - coverage, the design's own bench
     - lines 100 % (1,757), branches 99.49 % (582 of 585)
   * - mutants, whole check
     - 27 of 30 (90 %) and 20 of 20 in control
   * - mutants, the design's own bench alone (binds at a release)
     - 25 of 30 (83.3 %) against 85 %, and 17 of 20 (85 %) in control
       against 70 %, by the whole run's notes; the release run read 25 of
       30 and 18 of 20 in control (2 others proved equivalent there)

The hand-off views built by this run's ``make handoff`` (LEF, SS and FF
Liberty) are byte for byte the committed ones under views/, sign-off's
rebuilt check passed 3 of 3 on them, and ``make check-views`` passed.
The insertion delays that the TT, SS and FF sessions wrote are the ones
in the integration notes.

Still open
----------

- Mutants at a release: 25 of 30 by the design's own bench against 26
  (above). Survivors 10 and 28 change only clock activity inside the
  design, and the extra bench's stall-gate probe catches both; a probe
  bound into the design cannot stand in the design's own bench, whose
  design check refuses a reach inside the design. Survivors 5, 30 and 32
  change state that no legal input sequence shows at the ports, by the
  reasoning in runs/closure_mutants.rst; sign-off's proof left them
  undecided within its time. Three attempts are recorded there; none
  closed it, and the RTL and the draw were not changed.
- Detailed routing peaks at 47.7 GB against the aim of about 40 GB; the
  cause is not found (runs/closure_runtime.rst).
- The hold ECO (``make -C flow eco``) has no complete round on this
  block: its detailed routing stopped on DRT-1231 on route9's database
  (route9e). It is not part of ``make signoff``, and hold is met without
  it.
- The slew margin on the worst pin is 0.9 ps at SS (0.3191 ns against
  0.32 ns).
- The flow's own timing in the final stage finds no parasitics for two
  clock nets that the tree stage cloned (STA-1650); sign-off's timing
  extracts the layout itself and is not affected.
- The IR drop halved between route8 and route9 with the grid unchanged;
  the cause is not found.
- DRC: the deck ran on 112 of the die's 560 windows; 44,786 markers in
  16 rules that stock blocks also break are not judged.
- Timing through the SRAMs rests on the typical-only view of
  fakeram7_64x256 with a 10 % derate, and power and IR drop on its
  stated power, so those figures are estimates.
- The views' own open items are listed in the integration notes.
