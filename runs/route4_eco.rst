Run route4_eco: the hold ECO stage on route4's routed database
=============================================================

The hold ECO stage (flow/scripts/eco_hold.tcl) had not completed on this
block. We ran its shift round on route4's routed database (second build of
commit a896f2c, ``5_route.odb``) with the stage's script of commit 3efa857,
in a scratch folder, at 10 threads. A second attempt ran the script of
commit 392244e at 7 threads. Neither reached the function round.

First attempt
-------------

Extraction and repair went as planned. The stage's own extraction read
the same shift-mode hold miss as sign-off, and the cells placed before
repair were locked while the new buffers were legalized::

    [INFO RSZ-0046] Found 148 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -48.944 | -898.072 | u_apb_bridge/u_ack_sync/stage1$_DFF_PN0_/D
        final |       0 |     255 |            0 |    +0.1% |   5.013 |   0.000 | u_givens_coef/g_carry[5].b_q[10]$_DFF_P_/D
    total displacement        733.7 u
    max displacement           40.8 u

Detailed routing then swept the whole die, although only the nets on the
255 buffers and their neighbours had lost their wires:

.. list-table::
   :header-rows: 1

   * - step
     - elapsed
     - violations after
     - memory
   * - pin access
     - 12 min 43 s
     - -
     - 6.3 GB
   * - first pass
     - 50 min 15 s
     - 1,527
     - 43.9 GB peak
   * - second pass
     - 46 min 22 s
     - 741
     - 44.3 GB peak
   * - third pass, stopped at 70 %
     - about 9 min
     - -
     - 45.3 GB peak

The router stopped with::

    [ERROR DRT-1231] Pin g_lane\[2\].u_lane/u_cmul_b/_08259_/A does not have access point
    Error: eco_hold.tcl, 142 DRT-1231

after 7,549 s. The pin belongs to a cell that the stage had not touched.
A new buffer beside a cell can take its pins' access points, and the
router fails when a repair pass reaches such a pin. Commit 392244e routes
again the nets of every cell within a micron of a new or changed cell.

Second attempt
--------------

The second attempt ran that fix, with the C library's allocator held to
two arenas (``MALLOC_ARENA_MAX=2``) as a memory trial. Pin access took
55 min 46 s and 5.1 CPU hours, against 12 min 43 s and 1.5 CPU hours
before. The first pass's memory rose as before, to 21.2 GB at 10 % of the
die against 22.1 GB. The growth is memory in use, not arenas left
unreturned, and the limit costs time. The run was stopped there to free
the machine for run route6, so the fix has no complete run.

What follows
------------

- A round costs as much as a detailed route of the whole block, about
  50 minutes a pass here, and up to 45 GB. The stage now skips the
  routing when repair changed nothing (commit 166bcae). Hold is closed
  before detailed routing instead. The global-route stage locks the cells
  that its repair did not add or resize while it legalizes, which is what
  took route4's function-mode hold from +10.0 ps to -8.1 ps (commit
  014c784). The tree stage's placement of the APB clock mux fixes the
  cause of the shift-mode miss (runs/route5_lanes3.rst).
- Not checked: the function round, the final stage and sign-off on an ECO
  layout. Hold on route4 stays as the whole sign-off run read it.
