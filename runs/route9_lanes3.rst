Run route9: the closure repairs and the LANES = 5 grant order, rebuilt and routed
=================================================================================

Route9 builds commit 866753d from a clean clone, from synthesis to the
routed database, at 14 threads (``make -C flow gds`` with
``FINAL_IN=.../5_route.odb``), and then runs the steps of ``make
signoff``: the own checks, the hand-off views and a whole ``signoff
run --record``. The final stage reads the routed database directly, so
this layout has no hold ECO. Its flow is route8's with commit 2f71c15's
repairs at global route (the scan enable tree with a 20 % slew margin,
repaired again on the global route's estimate) and commit 866753d's
sequencer, whose grant order changes only at LANES = 5 and builds the
same logic at LANES = 3. The ECO's repairs of 2f71c15 did not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 265 s
     - 123,411 cells
   * - floorplan, scan swap, power grid
     - 94 s
     - outline fixed at 279.396 x 198.720 um
   * - placement
     - 1,562 s
     - 130,900 cells, 57.0 % utilization, WNS -0.9 ps with ideal clocks
       on 1 endpoint (route8 -12.6 ps)
   * - chain stitching
     - 6 s
     - 16 chains of 1,000 and 1,001 flops
   * - tree, and shift
     - 569 s and 85 s
     - setup 0.0 ps after repair (route8 -48.6 ps), hold +4.8 ps at FF
       with 3,508 buffers, shift hold +5.0 ps with 220
   * - global route
     - 2,575 s
     - no overflow; setup -22.6 ps (TNS -0.10 ns) and hold +8.0 ps at FF
       after repair and legalization among locked cells, which passed
       its check this time, so the free legalization did not run
   * - detailed route
     - 4,855 s at 14 threads
     - 0 violations, peak 47.7 GB, 1,223,093 um of wire, 1,575,062 vias
   * - final stage, GDS
     - 300 s and 15 s
     - routed setup -43.9 ps at SS, +15.1 ps after 1,999 SLVT swaps;
       hold +2.1 ps at FF; 4 slew pins over at SS

The global-route stage's report::

    setup_slow_global_route_ps -35.5
    hold_fast_global_route_ps -19.6
    setup_tns_global_route_ps -1356.7
    setup_slow_repaired_ps -22.6
    hold_slow_repaired_ps 18.7
    hold_fast_repaired_ps 8.0
    setup_tns_repaired_ps -99.3
    cells_added 1677

Detailed routing
----------------

The router's passes took 19:50, 24:46 and 16:51 minutes and then a few
minutes together, with 42,712, 7,215, 5,189, 233, 10, 5, 5 and 0
violations after them (route8: 40,739 after the first pass). The first
pass's classes are route8's, eolKeepOut on M2 first (13,134). The
memory rose to 37.2 GB by 70 % of the first pass, as in route8, and
peaked at 47.7 GB in the second pass (48.9 GB resident by ``time``).

Final stage
-----------

::

    final_input 5_route.odb
    setup_slow_routed_ps -43.9
    hold_fast_routed_ps 2.1
    setup_tns_routed_ps -1263.2
    eco_round 1 failing_endpoints 265 swapped 1913 setup_slow_ps 9.1
    eco_round 2 failing_endpoints 5 swapped 86 setup_slow_ps 15.1
    eco_cells_swapped_to_slvt 1999
    slew_eco_round 1 pins_over 4 swapped 0 taken_back 0
    setup_slow_eco_ps 15.1
    hold_fast_eco_ps 2.1

Own checks and views
--------------------

The floorplan check with the fixed outline, the shares (SLVT on 2,108 of
140,034 cells, 1.51 %, and 93.78 % of flops gated), the size (140,034 placed cells
within 244,000), the bus (513 of 513 through one flop), the clocks, the
scan shift through all 16 chains of the final netlist with its
self-test, and the four-state reset test all passed. ``make handoff``
stopped at once on a single quote in the views' default header, which
broke the stamps' shell quoting; with that fixed (commit 6213432) the
views were built from this layout, and ``make check-views`` passed the
LEF and, once route9's misses replaced route4's in
``tests/views/misses.txt`` (commit 3e74fc5), both timing views, each
failing on its two damaged copies.

Sign-off
--------

``signoff run signoff/dojran_qrd.toml -j 14 --record`` took 1,556 s and
read SIGNOFF FAIL: 25 checks passed. slack failed only because the setup
and shift-hold pending rows had nothing left under them, rebuilt because
the views did not exist yet when it ran (the handoff step above), and
electrical stayed open on its pending slew row. The run's figures are in
``runs/signoff.csv``. Once the views were built and committed, ``signoff
run --only rebuilt`` in a clone of commit 2ba3fbf with those views as
build/handoff passed 3 of 3.

.. list-table::
   :header-rows: 1

   * - item
     - route8 (without the hold ECO)
     - route9 (without the hold ECO)
   * - setup, function, SS
     - -35.5 ps on 2 endpoints
     - +10.1 ps (TT +146.4, FF +203.6)
   * - hold, function, FF
     - +3.0 ps
     - +2.1 ps (SS +3.7, TT +4.4)
   * - hold, shift, FF
     - -2.7 ps on 1 endpoint
     - +2.1 ps (SS +3.3, TT +5.0)
   * - slew
     - 9 pins at SS, 14 at FF, on the scan enable tree, up to 0.329 ns
     - 4 pins at SS in both modes, up to 0.3217 ns, on one net; none at
       TT or FF
   * - port-register skew, SS / TT / FF
     - 37.8 / 33.7 / 31.1 ps
     - 30.9 / 27.0 / 25.0 ps against 44.5
   * - clock-pin slew at TT
     - 39.6 ps
     - 33.4 ps
   * - IR drop, VDD / VSS
     - 2.78 / 2.79 % at 81.7 mW
     - 1.40 / 1.47 % at 80.4 mW
   * - placed cells, cell area
     - 19,283 um^2
     - 140,034, 19,154 um^2
   * - DRC, LVS, routing, equivalence
     - pass
     - pass (44,786 markers in 16 rules that stock blocks also break,
       which sign-off does not judge)
   * - mutants (whole check)
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20; the design's own bench alone 25 of 30
       (83.3 %) and 17 of 20

The four slew pins::

    u_sequencer/_36681_/A1                  0.320000    0.321656   -0.001656 (VIOLATED)
    u_sequencer/_35055_/A1                  0.320000    0.321599   -0.001599 (VIOLATED)
    u_sequencer/_35355_/A1                  0.320000    0.321384   -0.001384 (VIOLATED)
    u_sequencer/_34903_/A1                  0.320000    0.321091   -0.001091 (VIOLATED)

All four hang on u_sequencer/net14963, which a placement repair buffer
(place14964, BUFx5 in SLVT) drives to 56 OA211x2 inputs. The final
stage's slew round found the four pins and could not swap the driver,
since it is already SLVT. The hold ECO's shift round repairs slew on the
extracted wires with a 10 % margin, which takes this net in.

Setup and hold are therefore met in both modes at every corner on this
layout. The IR drop halved against route8 with the grid unchanged; we
have not found why, and did not compare the two runs' drop maps, which
were lost with route8's build.

Hold ECO's shift round (route9e, stopped)
-----------------------------------------

The shift round then ran on route9's routed database (``make -C flow
eco-shift``, commit 70864a1, 14 threads). Its repair on the extracted
wires found 33 slew and 1 capacitance violations and inserted 34
buffers, then 11 hold buffers, and the legalization among locked cells
passed (largest move 29.7 um). Detailed routing then stopped with
DRT-1231 three times, each on a pin of a sequencer flop that the round
had not changed, and each retry removed that cell's wires and started
the router again from its first pass::

    [ERROR DRT-1231] Pin u_sequencer/g_record\[0\].data_q\[450\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_sequencer/g_entry\[14\].entry_q\[26\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_sequencer/g_entry\[15\].entry_q\[26\]$_DFF_P_/D does not have access point

The first stop came at the start of the first pass. The second came after
two passes (6,084 and 998 violations) and the third after two more (6,975
and 1,872). Each pass took 17 to 25 minutes over the whole die at up to
47.6 GB, with up to 6 GB in the swap file. We stopped the round in its
third retry after 1 h 52 min. It was not converging, and a fourth stop
would have ended it anyway. No database was written, so route9's
figures above stand. The retry after DRT-1231 therefore works as
written, but removing one cell's wires at a time does not reach a pin
whose access the kept wires around it block. The next attempt removes
every signal wire near the new cells, or all of them with the guides
kept, before one routing run.

Slew repair in the final stage (route9f)
----------------------------------------

The four slew pins sit on a net whose driver the final stage could not
strengthen. Its setup swaps, however, had moved 21 of the net's 56
OA211x2 loads, and the BUFx5 driver, from LVT to SLVT, and an SLVT input
is the larger load: OA211x2's A1 reads 0.486 fF in SLVT, 0.469 fF in LVT
and 0.453 fF in RVT at SS. Commit b2211c6 lets the final stage's slew
round return such loads to LVT where the driver has no stronger twin,
and swap a load back to SLVT, marked, if its return leaves a new setup
miss at SS.

Run route9f ran that final stage at commit 4098116 on route9's routed
database (a clone in the machine's cache, 6 threads), then the own
checks, the hand-off views and a whole ``signoff run -j 6 --record``.
The final stage took 6 minutes and wrote route9's setup and hold lines
unchanged (setup -43.9 ps routed, +15.1 ps after the same 1,999 SLVT
swaps; hold +2.1 ps at FF). Its first slew round found route9's 4 pins,
swapped no driver and returned the net's 21 SLVT loads to LVT; its second
round found no pin over, and the stage's closing count of slew pins over
at SS read 0. These figures were read from the run's log before the
machine was restarted, which lost the build folder; the release build,
which repeats this stage from synthesis, quotes the tool's lines
(runs/release_1_0.rst).

.. list-table::
   :header-rows: 1

   * - item
     - route9
     - route9f
   * - slew pins over 0.32 ns at SS (final stage's STA)
     - 4, worst 0.3217 ns
     - 0
   * - setup at SS / hold at FF after the final stage
     - +15.1 / +2.1 ps
     - +15.1 / +2.1 ps (an STA session on the database read 15.12 and
       2.13 ps)

Every own check passed (floorplan, shares 93.78 % gated with 15,015 of
16,011 flops, size 140,034, bus, clocks, picture, scan shift through 16
chains with its self-test, four-state reset), the hand-off views took
339 s, and the built LEF and SS and FF timing views were byte for byte
the committed ones. The whole sign-off run passed every check it
reached except electrical, whose one failing item was the pending slew
row with nothing left under it; the lock check was not applicable in
that clone. The mutants had not reported when the
machine was restarted, which ended the run. The pending row was then
removed (commit 38bd36d), and the release build of that commit
(runs/release_1_0.rst) is the whole run of this final stage.

What failed or went unchecked
-----------------------------

- The hold ECO has no complete round on this block (route9e above).
- The flow's own STA warnings on SPEF nets that it does not find: in
  route9f's final stage they are STA-1650 on the tree stage's clone names
  (clone_1_u_sequencer/u_pair_gate/u_icg and
  clonenet_1_u_sequencer/pair_clk), so the flow's own timing has no
  parasitics on those two clock nets. Sign-off extracts the layout itself
  and does not read the flow's SPEF.
- The LANES = 5 build was not synthesized or timed; the lane check in CI
  (commit 2c32f60) passed at LANES 3, 4 and 5.
