Dojran-QRD design review
========================

The findings below came from reading the plan against the requirements
before the RTL was written. R1 to R15 are from the first reading and S1 and
S2 from a second one. Each has a concrete failing case, the fix taken (or
the reason for none) and the test or run that covers it. The status says
what was run, on which commit, and a row stays open until its test passes
on the design as it stands. Bench results are from `signoff run --only
lock,design,bench` on commit 04aa52d (all 12 runs pass), the lane figures
from tests/lanes/run_lanes.sh on the same commit, placement from run
place4 and the clock trees and routing from runs route1 and route2
(runs/).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With one coefficient pair per cycle and each lane tied to a column,
       LANES = 3 took 48 cycles an exact and 32 an update (35.2 M pairs/s
       even all-update); LANES = 5 was no faster than 4.
     - high
     - Operations stream LANES per cycle across step, context and pair
       boundaries; each lane selects its operands from a broadcast of the
       current and next step; the budget counts operations.
     - tests/lanes: LANES = 3, 4, 5, lane cycles per exact and update
       against 128/L and 64/L, bit exact
     - open: LANES = 3 and 4 pass (exact 41.6 and 32.0, update 21.337 and
       16.0 lane cycles per pair). LANES = 5 fails its exact rate, 28.363
       against 25.6, and is listed as a miss
   * - R2
     - The unit estimates add to about 60k cells at LANES = 4; the sizing
       rule then picks LANES = 3, where only 3 % of pairs can be exact.
     - medium
     - The rule stands. The specification states the exact share at the
       chosen LANES.
     - first synthesis cell count by unit and the placed count (runs/)
     - closed for the rule: first synthesis counted by unit
       (runs/syn1_lanes4.rst), LANES = 3 chosen. The cell count itself is
       far over the plan (R10)
   * - R3
     - Equation 5 of the reference gives p' = -614.25 at the first
       sub-interval, so theta falls below every distance.
     - medium
     - p is the update share q of the remaining budget, clamped to 0..1;
       a tie is an update; sigma = 0 gives theta = mu.
     - model checks (q < 0, q > 1, sigma = 0); bench runs directed and
       subint
     - closed: model checks and bench runs directed and subint pass
   * - R4
     - A static channel banks budget while waiting for input; the overflow
       guard then forces 612 exacts, and the backlog exceeds the input
       buffer (143 pairs at the symbol's end).
     - high
     - The budget is capped by the real-time window (see S1 for the form
       of the cap); the specification derives the worst delay under a
       steady source.
     - bench run steady, static then fast-changing channel, per-pair
       delay against the specification's bound
     - closed: bench run steady passes with the bound asserted
   * - R5
     - Freezing the lanes whenever the output ready is low lost a quarter
       of the lane time with ready low on 25 % of cycles (38.4 M pairs/s).
     - medium
     - Dispatch reserves the output slot; the stall acts only when nothing
       can issue.
     - bench run ready (random ready, bit exact, throughput printed)
     - closed: bench run ready passes bit exact at 52.37 M pairs/s
   * - R6
     - H_prev = 1000 I, Q_prev = I, H_new = (1000 + 30j) I: a real-only
       diagonal drops the change on the update path.
     - medium
     - R is 10 complex entries; only an exact has a real diagonal.
     - model check and bench run directed with exactly these matrices
     - closed: model check and bench run directed pass
   * - R7
     - Output held until the output buffer is full, eight contexts in
       flight, then a core reset: gated clocks kept synchronous resets
       from acting and stale results drained after release.
     - high
     - The synchronized reset forces every gate enable on and the stall
       off.
     - bench run reset_core (this sequence); four-state reset simulation
     - closed: bench run reset_core and the four-state reset simulation
       pass
   * - R8
     - A reset falling just after an edge in beat 5 let the registered
       ready complete one more transfer; after release beat 6 was taken as
       beat 1.
     - medium
     - Handshake outputs are gated by their domain's reset; after a core
       reset the unpacker resynchronizes (see S2).
     - bench runs reset_core and reset_apb, with an access in the first
       cycle after each reset ends
     - closed: bench runs reset_core and reset_apb pass
   * - R9
     - Registered stall copies closed the gates one cycle late.
     - medium
     - Each half registers its own copy of ready and flags and decodes the
       stall locally.
     - stall latency in the bench's random-ready run; placed timing of the
       stall and enable paths (runs/)
     - open: the stall latency passes in bench run ready; after the clock
       tree (run route1) the clock-gating checks of the output packer's
       and unpacker's gates miss by up to 57 ps at SS, since each gate's
       clock pin is reached a gate and a local tree ahead of the flops
       that compute its enable; in route2's sign-off the enable of the
       bus stage's data gate, from fft_in_valid, is among the 62 failing
       setup endpoints at SS; in route2e's, after the setup ECO, the worst
       of the 6 failing endpoints is the output packer's out-gate enable,
       from m_axis_tready (-46.0 ps), and in route3's it is the only one
       left (-75.2 ps). Commit b128fee takes m_axis_tready out of that
       enable (runs/route4_lanes3.rst), and sign-off's timing run on
       route4 reads -17.3 ps at SS on 36 of the output register's data
       inputs, from m_axis_tready through its port buffer and the tree
       that fans the hold select out to 130 flops
   * - R10
     - The cells limit of 102,000 lets a synthesized netlist of 153,000
       logic cells pass.
     - medium
     - None to the limit, which is a ceiling. The placed count is held to
       about 51,000 by LANES and reported by the project's own count.
     - placed cell count in the README table
     - open: 121,752 placed cells in place4 and route1 before the clock
       tree, and 122,370 in route2, 2.4 times the plan's 51,000 and above
       the ceiling; no LANES within 3 to 5 reaches it, and ``make -C flow
       size`` fails on it. Removing the synthesis buffers (route2) gave
       the count back in hold buffers (run keepbuf); route3, with them
       kept, placed 123,224 and had 133,885 after global routing
   * - R11
     - The outline was sized for 51k cells while the regional split
       assumed 58k; the bus stage needs about 1,500 cells, not 1,000.
     - low
     - The outline is recomputed from the first synthesis.
     - floorplan utilization, held to 53 % by the CI floorplan check
     - closed: outline recomputed from the synthesized area, 53.0 % at
       floorplan and held by the floorplan check (place3)
   * - R12
     - SRAM inputs need 50 ps of hold against 28 to 37 ps of
       clock-to-output at FF: 2,112 pins would need two or three buffers.
     - medium
     - Delay the SRAM clock branches by about 30 ps or budget hold buffers
       in the pin channels.
     - FF hold after clock tree synthesis with the hold-buffer count
       (runs/)
     - open: in run route1 (runs/route1_lanes3.rst) the SRAM clock pins
       hang on the ungated trunk at the clock gates' level (latency 336 to
       432 ps at SS against 378 to 505 ps for the flops, placement
       estimate), and hold repair at SS and FF put 338 of its
       7,387 buffers ahead of SRAM inputs; sign-off on the routed layout
       read -6.9 ps at FF on 16 endpoints, all write data of the output
       buffer's SRAMs. In route2, built without the synthesis buffers,
       3,044 of 10,207 hold buffers from the tree stage stand ahead of
       SRAM inputs, and the working buffer's write data lost setup to
       them (runs/route2_lanes3.rst); sign-off on route2 reads -4.5 ps
       at FF on 3 endpoints, none of them at an SRAM (u_sequencer's
       pair_chunk and a held row). In route3, with the synthesis buffers
       kept, 175 of the 3,459 tree-stage hold buffers stand ahead of SRAM
       inputs (runs/route3_lanes3.rst), and sign-off on route3 met hold
       in both modes at SS, TT and FF (+0.09 ps worst at FF); route4 had
       344 of 3,834 ahead of SRAM inputs, and its timing run reads -4.4 ps
       of hold at FF in function on 39 endpoints (the coefficient unit's
       carry operands and the output register's hold loop)
   * - R13
     - The threshold took 100 to 200 cycles after a sub-interval, so 4 to
       22 pairs were decided with a timing-dependent threshold.
     - medium
     - The first pair to use a new threshold is fixed by index
       (256(m + 1) + 32); a late threshold makes that decision wait.
     - bench run subint: the case flooded, then offered with gaps after a
       core reset, against the same expected output
     - closed: both passes of bench run subint match the same expected
       output
   * - R14
     - A fixed loop read an SRAM in the cycle it was written; re-reading
       operands needed 18 reads per exact per SRAM against 16 slots.
     - medium
     - Rows are read once and held; write-back has priority and a read is
       granted only in a free cycle; updates do not use the working buffer.
     - assertion in every SRAM wrapper, active in every bench run
     - closed: the wrapper assertion is active in every bench run and none
       fires
   * - R15
     - The 768-bit record had no room for the decision and symbol flag;
       a workload at the carrier's rate can only show 45.9 M pairs/s.
     - low
     - A 64-entry side store beside the input buffer; the workload offers
       input at 125 M pairs/s and measures a 1,638-pair window.
     - workload run, FIGURE mfact_per_s
     - closed: workload run gives FIGURE mfact_per_s 52.52 (at least 51.0)
   * - S1
     - A real-time cap computed from the cycles left in the window made
       the exact or update choice depend on arrival timing: with 1,024
       updates done on a static channel, pairs every 16 cycles gave an
       exact and pairs every 24.53 cycles an update.
     - high
     - The cap is computed from the pair index alone: pairs left times the
       window per pair plus a fixed allowance, times LANES.
     - model check of this case; bench run subint, flooded and then with
       gaps (decisions identical at any input timing)
     - closed: model check check_cap and bench run subint pass
   * - S2
     - Discarding beats up to the next s_axis_tlast after a core reset lost
       the first pair after every power-up, with its symbol-start flag.
     - medium
     - After a core reset the unpacker discards beats until one with
       s_axis_tuser set and takes that beat as beat 0; s_axis_tuser is set
       only on beat 0 of a symbol's first pair.
     - bench run reset_core (traffic starting on a symbol boundary loses
       nothing); bench run protocol
     - closed: bench runs reset_core and protocol pass
