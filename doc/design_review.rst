Dojran-QRD design review
========================

The findings below came from reading the plan against the requirements
before the RTL was written. R1 to R15 are from the first reading and S1 and
S2 from a second one. A1 to A11 are findings on the output stage that
replaced the output register after RTL freeze (commit ab5fbaf), and B1 to
B9 on moving the core-domain port registers off the clock gates (commit
0ee8d1d); only the findings that needed action are listed. Each has a
concrete failing case, the fix taken (or the reason for none) and the test
or run that covers it. The status says what was run, on which commit, and
a row stays open until its test passes on the design as it stands. Bench
results are from `signoff run --only lock,design,bench` on commit 04aa52d
(all 12 runs pass) and, for the A and B rows, on commit 0ee8d1d (all 12
pass), the lane figures from tests/lanes/run_lanes.sh on the same commits,
placement from run place4 and the clock trees and routing from runs route1
and route2 (runs/). Rows closed on run route9 (commit 866753d) read its
whole sign-off run; the earlier history of each row is in the closure
records of runs/. The release 1.0 build (commit 38bd36d, a clean clone
through ``make signoff``, runs/release_1_0.rst) read the same figure for
each of those rows in its own checks and its whole sign-off run, which
ended SIGNOFF PASS. The release 1.1 build (layout of commit 3138ab1,
runs/release_1_1.rst) has not finished its whole sign-off run; by the time
of its record it failed hold at the bus inputs by 4.9 ps at FF, so rows
closed on hold figures hold for route9 and release 1.0 only.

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
     - closed: the lane check on the working tree of commit 2c2c5a6
       passes bit exact at LANES = 3, 4 and 5, with 42.667, 31.996 and
       25.599 lane cycles per exact (the slope over 480 exacts, within
       0.05 of 128/L), 21.334, 16.000 and 12.800 per update, and the
       workload at 52.52, 51.06 and 51.09 M pairs/s against 51.0
       (runs/lanes5_rate.rst)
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
     - closed: bench run steady passes with the bound asserted, 200
       cycles for both channels at LANES = 3, within the specification's
       bound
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
     - closed: on run route9's routed layout (commit 866753d) sign-off's
       setup at SS passes on every endpoint in both modes, the clock
       gates' enable checks among them (+10.1 ps worst); the stall
       latency passes in bench run ready
   * - R10
     - The cells limit of 102,000 lets a synthesized netlist of 153,000
       logic cells pass.
     - medium
     - None to the limit, which is a ceiling. The project's own size
       check holds the placed count to it.
     - placed cell count in the README table
     - open: the requested size is about 51,000 placed cells and the
       locked ceiling 102,000. The release 1.1 layout at LANES = 3, the
       smallest lane count accepted, holds 139,084 placed cells, so the
       size check fails and the miss stands on the pending list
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
     - closed: on run route9's routed layout (commit 866753d) sign-off's
       hold passes at every corner in both modes (+2.1 ps at FF), the
       SRAM inputs included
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
   * - A1
     - The next set's read, written as "count is not 2 or the last beat is
       not pushed", is requested in nearly every cycle: set B is loaded
       over set A at beat 2, and A's beats 2 to 5 are lost.
     - high
     - A read is requested when the set register is empty or pushes beat 5
       at this edge, and no read is in flight. The term uses registered
       state only.
     - bench runs workload, ready, steady and lone (every beat compared,
       in order)
     - closed: all 12 bench runs pass on commit ab5fbaf and on 0ee8d1d
   * - A2
     - With the set register empty while a read is still in flight, a
       second read is issued, and set C lands over B at beat 1.
     - medium
     - The read-pending term stays in the request, set_valid rises only
       when the data lands, and a read that meets an output-buffer write
       stays requested until it is granted.
     - the packer's assertion that no read lands on a full set register,
       active in every bench run; bench run ready
     - closed: no assertion fires and bench run ready passes on 0ee8d1d
   * - A3
     - A beat counter that advances on a transfer at the ports, as the
       output register's did, puts m_axis_tready back on the 128-bit beat
       select and loses beats when both entries are full.
     - medium
     - The beat counter, the set flag and the write pointer move on a push
       only. A push is set_valid with count below 2 and never includes a
       pop.
     - bench run ready (ready low on a quarter of cycles, bit exact); the
       count and pointer assertions in every run
     - closed: bench run ready passes bit exact at 52.37 M pairs/s on
       0ee8d1d, as on 04aa52d
   * - A4
     - Entries behind a clock gate, or behind a load enable that the reset
       sits inside, leave m_axis_tlast and m_axis_tuser unknown after
       power-up, because the reset acts only when an entry loads.
     - medium
     - The entries run on the ungated clock, and the synchronous reset of
       their last and user bits comes ahead of the load enable. The data
       bits are not reset.
     - four-state reset simulation (tests/reset_x); bench run reset_core
     - closed: both pass on 0ee8d1d. The four-state simulation fails (22
       unknown samples of m_axis_tlast and m_axis_tuser) on a copy whose
       reset sits inside the load enable
   * - A5
     - After clock latency, OCV and uncertainty the register-to-port path
       has about 280 to 335 ps, and one read pointer fanned out to 130
       selects could take most of it.
     - medium
     - The read pointer is kept as 8 copies, each driving at most 17
       selects. The output delay counts from the core clock's mean
       arrival at the registers, and the port registers are held near that
       mean (B1, B2).
     - synthesized netlist (8 pointer flops, each with its own driver to
       its selects); setup at SS on a routed run
     - closed: on run route9's routed layout (commit 866753d) sign-off's
       setup passes at every corner (+10.1 ps at SS), the paths from the
       entries to m_axis_tdata and from m_axis_tready included
   * - A6
     - m_axis_tready was said to reach three flops, while the stall's
       copies of the output ready were not counted. If the output slot were
       freed on the last beat's transfer, the port would also reach the
       slot logic.
     - low
     - The slot is freed at the set's read, and the stall copies take the
       output buffer's registered slot flag. m_axis_tready reaches 11
       flops: the 8 pointer copies, the count and the pair-out flag (133
       before, on commit 3efa857).
     - cone query on the synthesized netlist (B1)
     - closed: on 0ee8d1d the query finds exactly these 11 flops in the
       port's input cones, and no stall copy
   * - A7
     - With ready high, a set's first beat leaves one cycle after the last
       beat of the set before, so one beat a cycle holds only within a
       set.
     - low
     - The specification states the idle cycle (7 cycles a set). Closing
       it would need another holding register or bring the ready into the
       read request.
     - bench run workload (throughput)
     - closed: 52.52 M pairs/s on 0ee8d1d, as on 04aa52d; the bench does
       not check the idle cycle itself
   * - A8
     - A count of 3 (from scan or a fault) passed the test "count is not
       2", so a push wrapped it to 0 and entries were offered with
       m_axis_tvalid low.
     - low
     - A push needs the count's high bit low, and m_axis_tvalid is a
       count other than 0, so a count of 3 drains through a pop.
     - assertion that the count is never 3, in every bench run
     - closed for the assertion on 0ee8d1d; the recovery from 3 is not
       simulated
   * - A9
     - The change did not say whether the entries are gated. Gated entries
       come late against the mean, ungated ones lower the gated share.
     - low
     - Ungated with load enables, like every port register (B1). The
       gated share stays above 85 % (B8).
     - gated-flop count on the synthesized netlist
     - closed on the synthesized netlist of 0ee8d1d (B8)
   * - A10
     - While m_axis_tvalid is low the ports now show the other entry (the
       second-last beat, m_axis_tlast low), and the specification's unit
       table named an output register.
     - low
     - The interface states that m_axis_tdata, m_axis_tlast and
       m_axis_tuser are defined only while m_axis_tvalid is high, and never
       unknown for the side-band bits after reset. The bench judges them
       only with m_axis_tvalid high. Unit table updated.
     - all 12 bench runs, with the bench unchanged
     - closed: all pass on 0ee8d1d
   * - A11
     - m_axis_tvalid gated by the rst_n pin, a pop on m_axis_tready alone,
       or pointers that drift apart would each lose or repeat a beat
       around a reset.
     - low
     - m_axis_tvalid is a count other than 0 ANDed with the synchronized
       reset, a pop is m_axis_tvalid and m_axis_tready, the pair-out flag
       is reset, and assertions hold the write pointer to the read pointer
       plus the count (mod 2) and the copies equal.
     - bench runs reset_core and ready; the assertions in every run
     - closed: all pass on 0ee8d1d
   * - B1
     - The port-register list was written by hand and missed the reset
       synchronizer's second stage, which reaches s_axis_tready and
       m_axis_tvalid through the handshake ANDs; the stall copies, counters
       on the raw transfer and gate enables from ports were left unchecked.
     - high
     - The list is taken from the synthesized netlist by a cone query in
       function mode (specification, Floorplan and clocking): 917 flops,
       all on the ungated clock. No gate enable, SRAM pin or stall copy is
       reached from a port. The tree stage does not yet fail on a gated
       port register, and the early check does not report their arrivals.
     - cone query on the synthesized netlist; sign-off's port-skew check
       (clocks) on a routed run
     - closed: on run route9 (commit 866753d) the flow's own clocks
       check and sign-off's port-skew items both take 926 core port
       registers and pass
   * - B2
     - Ungated branches were taken to arrive at the core mean, but the mean
       is over 16,000 flops, 94 % of them gated, and OCV, corner drift,
       detours, hold buffers on shared trunks or useful skew can each put
       a port register past 44.5 ps.
     - high
     - None in the RTL. The tree stage must balance the ungated port
       registers to the mean, keep SRAM delay on leaf branches, leave port
       registers out of useful skew, and take the handshake ANDs' reset
       from the synchronizer ahead of the reset tree.
     - sign-off's clocks check (port skew) at SS, TT and FF on a routed
       run
     - closed: on run route9's routed layout (commit 866753d) sign-off
       reads the 926 port registers within 30.9, 27.0 and 25.0 ps of the
       core mean at SS, TT and FF against 44.5 ps
   * - B3
     - A load-enable multiplexer on the s_axis beat registers moves
       s_axis_tvalid from one gate enable to 130 selects, the structure
       that failed setup on m_axis_tready.
     - medium
     - The beat registers take the ports at every edge with no enable, and
       beat_valid qualifies them. Every use in the unpacker (the take,
       restart and discard terms, and the input-buffer, distance and
       symbol loads) is qualified by beat_valid in the same cycle.
     - bench runs protocol, subint_gaps, reset_core and workload; setup at
       SS from s_axis on a routed run
     - closed for function on 0ee8d1d; timing open until a routed run
   * - B4
     - With load enables in place of gates, a reset written inside the
       enable acts only on a load, so side-band outputs stay unknown after
       power-up.
     - medium
     - The synchronized reset takes priority over every load enable
       (specification, Flow control and stall). The unpacker's beat
       registers have no enable.
     - four-state reset simulation; bench run reset_core
     - closed: both pass on 0ee8d1d, and the four-state simulation fails
       on the copy of A4
   * - B5
     - With the bus data flops loading at every edge, the interface
       sentence that they load only with a valid word is false, and
       fft_out_data changes while fft_out_valid is low.
     - medium
     - The interface text is replaced. fft_out_data is defined only while
       fft_out_valid is high; the bench compares it only then, and the
       four-state check treats it as data.
     - bench run bus (random data and valid) and every run with bus
       traffic
     - closed: all pass on 0ee8d1d
   * - B6
     - "Reset by the core reset" allowed a synchronous, an ANDed or an
       asynchronous reset of fft_out_valid, each dropping other words at
       the ports.
     - medium
     - A synchronous reset from the two-flop synchronized reset, with no
       AND. The interface gives the edge counts and a row under Where
       requests meet, and the specification the synchronizer's depth.
     - the bench's bus check, which models the two-flop synchronizer, in
       bench runs reset_core (bus traffic through the reset) and bus
     - closed: both pass on 0ee8d1d
   * - B7
     - In function mode the chain tails drive scan_out, which has an
       output delay, so they are port registers; a gated flop or a bus
       flop as a tail fails the port skew or loads the bus's output path.
     - medium
     - None in the RTL (scan_out is low until the chains are stitched).
       The stitcher must take the tails among ungated flops other than the
       bus flops and the synchronizers, and keep ungated flops together in
       a chain.
     - sign-off's clocks check on a routed run; the scan shift simulation
     - closed: on run route9's routed layout (commit 866753d) sign-off's
       setup and hold pass in both modes, scan_out included, and the
       shift simulation of the final netlist passes all 16 chains
   * - B8
     - The gated share after the change was estimated by hand, and a gate
       inserted by synthesis would undo the change.
     - low
     - Counted on the synthesized netlist: 15,015 of 16,011 flops
       (93.78 %) behind clock gates, against the specification's 85 %
       (15,920 of 16,002 on commit 3efa857). All 166 gate cells are the
       RTL's.
     - gated-flop count on the synthesized netlist; the shares check on
       the final database
     - closed: 93.78 % (15,015 of 16,011) on run route9's final database
       (commit 866753d), against 85 %
   * - B9
     - The bus flops and the other port registers now clock in every cycle,
       about 1.4 to 2.7 mW more by estimate, and the bus flops sit in the
       band with the sparsest straps.
     - low
     - The specification says the port registers clock in every cycle.
       The power and IR drop figures are to be read with the workload's
       activity on these flops, and the bus flops spread along the band.
     - sign-off's power and IR checks on a routed run
     - closed: run route9 (commit 866753d) is the first routed run of
       this RTL; the bus check passes (513 of 513 through one flop) and
       sign-off's setup, hold and port-skew items pass