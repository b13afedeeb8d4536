Detailed routing: run time and memory
=====================================

Route4's detailed routing took 12,253 s at 14 threads and peaked at
47.6 GB, on a machine with 47 GB and a 16 GB swap file that is not part
of the project. A clean machine of this kind has no swap, so ``make
signoff`` has to fit in memory. We read route4's router log to find where
the time and the memory go.

Where the violations lie
------------------------

The first pass ended with 44,148 violations, 83 % of them on M2 and M3.
The largest classes are end-of-line keep-out and end-of-line spacing on
M2, which come from pin access and from wires that turn close to cell
pins, not from a lack of tracks. The global router had left M2 at 42 %
of its capacity and every layer without overflow::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      0    545      0    296      0
    EOL                  0      0   2452      0    504      0    312      0     31
    Metal Spacing      150      0   1181      0   1615      0    829      0    138
    Recheck             31      0   6811      0   4376      0   1250      0    308
    Short                0      1   4462    188    967     18    750     42    133
    eolKeepOut           0      0  12930      0   1804      0   1428      0    117

    M2     1088085        455316           41.85%             0 /  0 /  0
    M3     1520686        534561           35.15%             0 /  0 /  0

The passes then took 50, 64, 53 and 24 minutes, with 6,121, 3,973, 147
and 5 violations left after them, and the last four passes about four
minutes together. Three quarters of the time is therefore spent repairing
crowding around the cells' pins on M2 and M3.

The placement behind it had a target density of 0.65 against a
minimum feasible density of 0.47, and its routability mode had ended after
20 rounds without reaching its target, having inflated the cells by 0.67 %
only (``Routability final weighted congestion: 1.0822``). The cells are
therefore packed to the target density in their clusters, with free area
left around them, which is where the M2 end-of-line classes arise.

Where the memory goes
---------------------

Memory does not follow the violations. In route4 the router's memory grew
during the first pass from 3.3 GB to 39.6 GB, in steps with the share of
the die done, before any repair pass, and stayed near 39 GB to the end
with a peak of 46.5 GB. The hold ECO's incremental routing of route4's
layout (runs/route4_eco.rst), at 10 threads with a few hundred nets to
route, grew in the same way to 42 GB by 30 % of its first pass, with
1,217 violations. The growth is in the router's sweep over the die, not
in the work it does there.

Fixes and what is still open
----------------------------

- The placement density and the routability mode are the first suspects
  for the M2 classes. No detailed route has been run with another
  density yet, because a trial takes hours; the next full build keeps
  0.65, so that its figures compare with route4's.
- The memory trial (runs/route4_eco.rst) compares the ECO's two rounds:
  the shift round with the C library's default allocator, and the
  function round with ``MALLOC_ARENA_MAX=2``, which limits the allocator
  to two arenas instead of one for each thread.
- Detailed routing stays pinned at 14 threads (``ROUTE_THREADS``) until a
  count with a peak under about 40 GB is measured.
