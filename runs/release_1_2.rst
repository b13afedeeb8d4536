Release 1.2 build
=================

The release 1.1 build failed sign-off's hold check at the bus inputs
(-4.9 ps at FF on fft_in_data[246] to its bus-stage flop, and about -2 ps
at SS and TT on that endpoint) while the flow's final stage read +2.2 ps
at FF, and the own clock check read 64.5 ps on one sequencer clock pin
against 60. Its build folder was lost with the machine, so no ECO could
be run on that layout. The block is laid out again with the final stage
mended, and with the bench of commit ed318f7.

The build runs in a clean clone with build/ linked to an empty folder in
the machine's cache. ``make -C flow route NUM_THREADS=14`` ran from commit
50b333e, whose files for every stage up to detailed routing equal those of
0fffe3f (the later commits change the final stage, its checks, the bench
and the documents only). The clone was brought to 0fffe3f during
detailed routing, and ``make -C flow all NUM_THREADS=14`` is to take the
routed database through the final stage and GDS, with content stamps
keeping every earlier stage.

Hold at the bus inputs
----------------------

The SDCs count every port budget from the register nearest the mean clock
arrival (``at_mean_arrival``, which adds ``-reference_pin``). That register
is chosen once, from the latencies that the session sees when the SDC is
read. The final stage read the SDC before the SPEF, so its choice came
from unextracted clock wires. Our reading is that the chosen register's
extracted latency then stood a few picoseconds from the mean, which moves
every port path by that much, and that the bus inputs showed it because
their hold is the tightest. The order in which sign-off reads its files
was not looked into, and the reading is not yet measured on a routed
database.

Commit ead6c08 reads the SPEF, then the SDC, then the SPEF again, since a
set_load after the SPEF is timed wrongly until it is read again. The
stage's report names the chosen register. The stand-alone hold ECO
(eco_hold.tcl) takes the same order.

The final stage also judged hold in function mode at FF only. It now
writes its database after each round, and two sessions of their own
(hold_paths.tcl) time function and shift mode at SS, TT and FF, one
corner's libraries each, on the stage's extraction. The instances on
every path within 3 ps of a miss move to their RVT twins, and a swap
behind a new setup miss at SS is taken back. In shift mode scan_en is
freed, because OpenSTA passes no clock edge through a clock gate whose
test enable is held at 1, so the shift lists are pessimistic.

Clock-pin slew
--------------

The own clock check estimates clock wires as M5 after placement and holds
every flop clock pin to 60 ps at SS. The final stage now runs that check
on its input with the limit at 55 ps. The driver of each listed pin's net
moves to its SLVT twin, which has the same footprint and pins, or where
the driver is SLVT already, the first LVT buffer or inverter ahead of it
does. The check then runs again, for at most three rounds.

Stand-in run
------------

Before the routed database existed, the mended stage ran on a copy of the
build's global-route database, with a placement estimate written as SPEF
in place of the extraction and the supply check left out (the database
has no signal routes), outside the build folder. The clock check listed
no pin over 55 ps, the setup ECO ran, and the first hold round wrote the
database and read back both mode lists (function and shift, three corners
each). The run was stopped there so that detailed routing kept the
machine's memory. No part of it is a result of the layout.

Bench
-----

Commit ed318f7 answers mutant 21 of the default draw
(qrd_sequencer.sv, ``ready_now[5]`` stuck at 0 in ``ready_written``). The
lone run continues after a core reset with the new case burst (48 symbols
of 4 to 14 pairs, each offered back to back from an idle engine), which
hangs in its first burst under the mutant, and the rate check holds an
all-exact stream within 0.01 lane cycles of 128/LANES at LANES = 3 and 4,
where the specification gives turning over contexts no cost; the bus run
reads 42.684 under the mutant against 42.667. The bench keeps 12 runs.
Commit 0fffe3f then shares the idle core reset between two tests without
a change of behaviour; ``signoff run --only lock,design,bench`` passed on
it, and the runs below read the bench of ead6c08.

``signoff run --only lock,design,coverage,mutants -j 1`` on the clone at
ead6c08, beside detailed routing::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 17 s
    PASS  coverage     3 of 3 items passed, 610 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.5% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 2117 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 5 (all): rtl/qrd_budget.sv:755: u_budget.sigma_hat_q[14] stuck at 0 ...
            note: survivor 30 (all): rtl/qrd_sequencer.sv:958: u_sequencer.ready_pointer[0] stuck at 0 ...
            note: survivor 32 (all): rtl/qrd_sequencer.sv:247: u_sequencer.drain_rows[64] stuck at 1 ...
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

The own bench alone catches 25 of 30 (release bar 26) and 17 of 20.
Besides 5, 30 and 32, mutants 10 (a collector entry's clock gate held on)
and 28 (``slot_copy`` stuck at 1) survive the own bench and are caught by
the stall-gate bench, which does not count at a release. Reading the RTL,
5 and 32 change no output (a reset value that every symbol start reloads,
and a sum bit that a shift drops), and 10 and 28 change only clock gating
while nothing is read. Survivor 30 could reorder a tie in the context pick
that no run here produced.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory (``time``)
   * - synthesis
     - 421 s
     - 0.5 GB
   * - floorplan, scan swap, power grid
     - 143 s
     - 2.1 GB
   * - placement, chain stitching
     - 2,217 s
     - 2.0 GB
   * - tree, and shift
     - 1,913 s and 184 s
     - 2.7 GB
   * - global route
     - 4,439 s
     - 4.8 GB

Global routing repaired setup to 0.0 ps at SS (TNS 0) and hold to +5.6 ps
at FF on its own estimate, with a free legalization after the locked one
left cells illegal. The detailed router's first pass took 42.5 minutes
(40,317 violations after it) and the second 59.9 minutes (6,267), at a
peak of 47,718.61 MB, on an otherwise idle machine but for the mutants run
above (one thread). The later passes left 4,601, 156, 13, 7, 7 and 7
violations and the last 0, and the stage wrote 5_route.odb after 11,319 s.
The final stage had just started when this record was written.

The final stage, GDS, own checks, views and sign-off of this build have
not run to an end. The build resumes from its stamps at the final stage on
the same build folder, or from synthesis on a new one.

CI steps
--------

No whole ``.ci/run`` was made on these commits. In a clean clone of ead6c08, beside
detailed routing, ``make model cases-check reset-x size-self-test
chain-self-test THREADS=1`` and ``make stall-gate THREADS=1`` (940 s)
passed. The bench, coverage, mutants and lane-check steps ran on the same
bench in separate folders (the lane check once a lane count at two
threads) and passed. CI's flow steps were not run; the commits after
50b333e do not touch their inputs.

Still open
----------

- Hold at the bus inputs and the own clock check: the mended final stage
  has not run on a routed database, and the hypothesis on the reference
  register is not yet measured on one.
- Size: 139,084 placed cells on the release 1.1 build against 102,000.
- Mutants at a release: 25 of 30 against 26.
- Detailed routing took 11,319 s and peaked at 47.7 GB, against aims of
  two hours and about 40 GB.
