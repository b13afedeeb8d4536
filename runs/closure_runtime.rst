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

Allocator trial and route8's first pass
---------------------------------------

If the growth were freed worker memory that the C library keeps, another
allocator would show it. We ran the router's first pass twice on route8's
global-route database (commit cb49778, ``make -C flow route-memory-trial``),
side by side at 7 threads each, once with the C library's allocator and
once with jemalloc preloaded, and stopped both after about 15 minutes,
since together they filled the machine. The router's own lines:

.. list-table::
   :header-rows: 1

   * - share of the first pass
     - C library, 7 threads
     - jemalloc, 7 threads
     - C library, 14 threads (route8)
   * - start
     - 3.2 GB
     - 2.2 GB
     - 3.3 GB
   * - 10 %
     - 12.4 GB
     - 11.9 GB
     - 13.8 GB
   * - 20 %
     - stopped
     - 23.7 GB
     - 26.4 GB

The curves match within a gigabyte at each share of the die and at
either thread count, so the memory is held by the router's design data
and not by the allocator, and fewer threads do not lower it. The
router's source releases each batch of workers once its results are
written back, which agrees. We did not find which structure grows.

Route8's detailed routing (commit 201b2ce's flow, 14 threads) then ran
its first pass in 22 min 43 s, against 50 minutes for route4's on the
earlier machine, and ended with 40,739 violations (route4: 44,148). Its
memory rose to 32.2 GB by 30 % of the die, 36.6 GB by 70 % and 41.6 GB at
the end of the pass, with a peak of 44.3 GB. The classes are route4's:
eolKeepOut on M2 (12,673), Recheck on M2 and M3 (5,174 and 3,602), shorts
on M2 (3,717), EOL on M2 (2,439)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    334      0    141      0    193      0    181      0
    EOL                  0      0   2439      0    453      0    283      0     33      0     55      0     11
    Metal Spacing      107      0   1067      0   1549      0    503      0    109      0    301      0     68
    Recheck             30      0   5174      0   3602      0   1308      0    489      0    211      0     26
    Short                0      1   3717    125    774     17    539     43    144     38    573     14     67
    eolKeepOut           0      0  12673      0   1600      0   1306      0    177      0    231      0     33

Fixes and what is still open
----------------------------

- The placement density and the routability mode are the first suspects
  for the M2 classes. No detailed route has been run with another
  density yet, because a trial takes hours; the next full build keeps
  0.65, so that its figures compare with route4's.
- Neither allocator limit helps: two arenas in route4's ECO and
  jemalloc in route8's trial followed the same curve. At 7 threads the
  curve matched the one at 14 up to 20 % of the die, so fewer threads
  are not expected to bring the peak under 40 GB; a whole pass at 7
  threads was not run.
- Detailed routing stays pinned at 14 threads (``ROUTE_THREADS``).
  Route8's whole detailed route took 5,253 s (1 h 22 min in the router),
  within the two-hour aim on this machine, with passes of 22.7, 29.0,
  18.6 and 9.5 minutes and 40,739, 6,260, 4,642, 144, 2, 1, 1 and 0
  violations after them. Its memory peaked at 47.8 GB in the second pass
  (48.9 GB of resident memory by ``time``), with 1.7 GB in the swap file,
  so the 40 GB aim is missed and the run would not fit a machine of this
  kind without swap.
- Route9 (commit 866753d, same settings) repeated it: 4,855 s for the
  stage (1 h 17 min in the router), passes of 19.8, 24.8 and 16.9
  minutes, 42,712 violations after the first and 0 after the eighth,
  and a peak of 47.7 GB in the second pass (48.9 GB resident), with a
  16 GB swap file present but no swap in use at the samples we took.
  The aim of about 40 GB stays missed, and its cause is not found.
- The release 1.0 build (commit 38bd36d, same settings, from a clean
  clone) repeated it again: 4,767 s for the stage, the same violation
  counts after each pass, and a peak of 47,700.86 MB by the router's own
  line (48.8 GB resident by ``time``) on a 47 GiB machine with the same
  swap file present. Whether the swap was touched was not logged.
