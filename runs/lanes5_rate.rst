LANES = 5 exact rate
====================

The sequencer keeps eight exact contexts. At LANES = 4 and 5 each step of
a context is at least 22 cycles from its read to the next read (21 in RUN,
1 in READY), and the lanes take 16/LANES cycles for it. At LANES = 5 the eight contexts
give 8 x 25.6 = 204.8 context cycles per exact, of which 8 x 22 = 176 go
to the steps, so turnovers and waits must fit in 28.8. The margin is 80 at
LANES = 4.

The all-exact rate case at LANES = 5 takes 28.363 cycles per exact against
25.6. We traced a copy of the sequencer once per cycle (grants, port use,
context states and steps, lanes issued) and counted over the bench's window,
result sets 8 to 88. The copy is made, built and run by::

    python3 tests/lanes/trace_rate.py 5 4 3

It leaves rtl/ untouched and builds as the lane-count check does, at two
threads. A cycle counts as turnover when a context is draining, free,
loading, or loaded and waiting for its first step read.

Measurement
-----------

.. list-table:: Context cycles per exact, summed over the eight contexts
   :header-rows: 1

   * - state
     - LANES = 3
     - LANES = 4
     - LANES = 5
   * - RUN
     - 272.00
     - 236.60
     - 192.64
   * - READY, steps 1 to 7
     - 16.20
     - 8.78
     - 11.04
   * - READY at step 0
     - 37.58
     - 4.51
     - 11.07
   * - DRAIN
     - 2.00
     - 2.00
     - 5.11
   * - FREE
     - 1.07
     - 1.12
     - 2.40
   * - LOAD
     - 3.95
     - 2.99
     - 4.64
   * - cycles per exact
     - 41.600
     - 32.000
     - 28.363

LANES 3 and 4 keep the lanes busy in every cycle of the window. At
LANES = 5 the lanes issue 127.6 operations per exact and leave 14.21 lane
slots idle (2.84 cycles). The eight contexts advance one step each per
round of the lanes, so they finish together and the result sets leave in
bursts of eight, 50 to 78 cycles long, about every 230 cycles. The idle
slots fall almost entirely in those turnovers:

.. list-table:: LANES = 5, per exact
   :header-rows: 1

   * - figure
     - steps only
     - turnover
   * - cycles
     - 18.80
     - 9.56
   * - idle lane slots
     - 0.91
     - 13.30
   * - port: write-backs
     - 5.91
     - 2.06
   * - port: step reads
     - 5.66
     - 2.33
   * - port: drains
     - 0
     - 2.00
   * - port: loads
     - 0
     - 1.99
   * - port idle after a phase read
     - 1.24
     - 0.46
   * - port idle, no context ready
     - 5.91
     - 0.30
   * - port idle, held steps full
     - 0.07
     - 0.42

Stall, output slots and dispatch cost little. The engine never stalled in
the window. A wider trace of the same run, with the dispatch inputs added,
refused no dispatch for an output slot, and free contexts waited 1.24
context cycles per exact for the load ahead of them and 0.14 for
pop_ready. The coefficient unit has no busy state, and held steps were
full in 0.5 port cycles per exact.

Cause
-----

The working buffer's port is not short on average. At 25.6 cycles per
exact it would carry 20 accesses and about 1.7 cycles blocked by the phase
rule, 85 % of its slots. The loss comes from the order of the grants. A
drain and a load are granted ahead of a step read, and in a turnover all
eight contexts drain and load within one or two rounds while steps 6 and 7,
both phase steps, block a read after each of theirs. In the 9.56 turnover
cycles per exact the port is busy in 8.38 and blocked by the phase rule in
0.46 more, and step reads fall to one per 4.1 cycles against the 3.2 that
five lanes consume. The new contexts
then wait 11.07 cycles on average for their first read, behind contexts
further on, and the batch stays together.

At LANES = 4 the same bursts occur (eight sets in 84 cycles), but each
exact leaves 10.38 port cycles idle, so the turnover fits. At LANES = 3 one
context waits at step 0 most of the time and the held steps are full in
19.01 port cycles per exact, so the split above does not apply there.

Fix
---

We tried changes on a copy of the sequencer in the build folder only. The
copy carried sixteen context entries, with the number in use and the grant
order chosen at run time. With eight in use and the order unchanged, its
trace matched the unmodified sequencer in every cycle.

.. list-table:: LANES = 5, rate_exact on the trial copy
   :header-rows: 1

   * - change
     - cycles per exact
   * - none
     - 28.363
   * - step reads ahead of drains and loads
     - 25.750
   * - 9, 10, 12, 16 contexts (the working buffer has the rows)
     - 27.712, 26.812, 26.887, 27.262
   * - exact dispatches at least 21, 23, 25, 26 cycles apart
     - 26.700, 27.188, 27.837, 27.950
   * - 9 contexts, dispatches 25 cycles apart
     - 25.988
   * - step reads first, dispatches 25 cycles apart
     - 26.450

Only the grant order meets the check's limit of 25.85. With it, the bursts
spread to 70 to 115 cycles, the idle lane slots drop to 2.55 per exact, and
a new context waits 3.00 cycles for its first read. All six runs of the
lane-count check passed bit exact on the copy, as did the lone, stall and
steady runs. With the order unchanged the same copy fails the steady run at
LANES = 5, with largest delays of 1,194 and 2,463 cycles against a bound of
200.

The change is limited to LANES = 5. A drain or a load takes the port only in
a cycle in which no step read can be granted:

.. code-block:: systemverilog

   localparam bit STEPS_FIRST = LANES == 5;

   assign step_possible = STEPS_FIRST && ready_found && hold_found && !phase_granted;
   // grant_drain and grant_load each gain && !step_possible

Every input comes from registers, and the change adds no state, so it costs a few
gates in the grant logic. LANES 3 and 4 build the same logic as now. The
rule in the specification's section Working-buffer slot rule does not order
drains, loads and step reads, so the text still holds. A lone context has no
step to read when it drains, so its latency is unchanged, which the lone run
confirms.

Applied
-------

Commit 866753d applies the grant order in the sequencer as above. The
lane-count check at LANES 3 and 5 (``LANES_LIST="3 5"``, 6 threads) then
passed every run bit exact, with 25.750 cycles per exact at LANES = 5 and
41.600 at LANES = 3, the same as before the change, and the listed miss
was taken out of ``tests/lanes/misses.txt``.

CI from a clean clone of commit 2c32f60 (the RTL of 866753d) then ran the
lane check at all three lane counts, and every run passed bit exact, with
32.000 and 16.000 cycles per exact and update at LANES = 4, as before.

Spare contexts
--------------

With step reads first, the specification's workload still missed the goal
at LANES = 5: 50.90 M pairs/s on a changing channel (36,201 cycles for
1,638 pairs, 36,128 allowed) and 50.90 M on a static one, against 52.52 at
LANES = 3 and 51.06 at LANES = 4. The lane check did not run the workload
then. A traced exact stream of 576 pairs left the lanes idle 0.224 cycles
per exact, and in every cycle with fewer than 5 operations no context was
ready to read a step: with 6.9 contexts needed in rotation, the eighth was
draining, free or loading.

Commit 22904e4 gives the sequencer 10 contexts at LANES = 5 (working-buffer
words 0 to 19 of 64), and a loaded context waits before its first step
while 8 are under way. The two spares are loaded ahead and a finishing
context is replaced at once, while the work in flight stays that of eight
contexts. Ten contexts without that limit read 26.15 cycles per exact on
the 96-exact rate case and failed. The change costs about 46 flops at
LANES = 5. At LANES = 3 and 4 the sequencer elaborates to the same logic,
which a yosys equivalence proof of ``qrd_sequencer`` showed at both
(11,952 and 11,993 cells proven, the clock gate modelled as
CLK & (ENA | SE) so that an enable change would show).

The lane check's rate case grew to 480 exacts, and its figure became the
least-squares slope of the result sets' first beats, held within 0.05 of
128/LANES (commit 2c2c5a6). On the 96-exact case the slope read 31.874 at
LANES = 4, so the window was too short for that bound. Lane check of
``LANES_LIST="3 4 5"`` at 3 threads on the working tree of 2c2c5a6, and at
LANES = 5 on the same tree with the sequencer before 22904e4:

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 3
     - LANES = 4
     - LANES = 5
     - LANES = 5, sequencer before 22904e4
   * - cycles per exact (slope, 480 exacts)
     - 42.667
     - 31.996
     - 25.599
     - 25.791 (fails)
   * - cycles per update
     - 21.334
     - 16.000
     - 12.800
     - 12.800
   * - workload, changing channel (M pairs/s)
     - 52.52
     - 51.06
     - 51.09
     - 50.90 (fails)
   * - workload, static channel (M pairs/s)
     - 51.14
     - 62.44
     - 51.11
     - 50.90 (fails)

Every other run of the check (directed, protocol, subint, ready, discard)
passed bit exact at every lane count. The workload at LANES = 5 takes
36,063 cycles, 18 more than its lane time, or 0.015 cycles for each of its
1,178 exacts; the specification allows 0.05.

What was not done
-----------------

The LANES = 5 build was not synthesized or timed, and its 10 contexts were
not laid out. The static workload at LANES = 4 decides only 12.5 % exacts,
so it does not press the budget there.
