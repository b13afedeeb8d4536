Hold at FF
==========

Route4's whole sign-off run read, at FF:

- function mode: -4.4 ps on 39 endpoints, the coefficient unit's carry
  operand registers and the output register's hold loop;
- shift mode: -48.9 ps on 112 endpoints (and -27.9 ps at TT, -7.0 ps at
  SS), worst from u_regs/ack to the APB acknowledge synchronizer.

Causes
------

- Function mode. The global-route stage repaired hold to +10.0 ps at FF
  on its estimate, and the legalization after it moved every cell near
  the new buffers, which left -8.1 ps on the same estimate
  (runs/route4_lanes3.rst). The final stage can only swap thresholds, and
  no swap slowed these paths enough.
- Shift mode. The APB clock mux's output gate lay 139 um from its other
  gates, and on routed parasitics the APB flops' test clock came 65 ps
  later than on the placement estimate by which the tree stage balances
  shift (runs/route5_lanes3.rst).

Fixes
-----

- The tree stage places the mux's output gate beside its other gates,
  with a BUFx12f on its output (commit 16c6f72). On route4's placement a
  plain global route then read +8.5 ps on the u_regs/ack path against
  -36.9 ps.
- The global-route stage locks every cell that its repair neither added
  nor resized while it legalizes (commit 014c784), so that the hold it
  repaired is not undone by moved cells.
- The hold ECO stage repairs what extraction still shows, with buffers and
  a routing pass. On route4's routed database its shift round read
  -48.94 ps, as sign-off does, and reached +5.0 ps with 255 buffers, but
  its routing stopped after 7,549 s on a pin whose access a new buffer had
  taken (DRT-1231), at a 45.3 GB peak. Its nets are now routed again too,
  and a round that changes nothing skips routing (runs/route4_eco.rst).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route4
     - after
   * - shift hold at FF, u_regs/ack path, plain global route of route4's placement
     - -36.9 ps
     - +8.5 ps (mux gate moved)
   * - shift hold at FF, worst, ECO's own extraction of route4
     - -48.94 ps on 148 endpoints
     - +5.01 ps (255 buffers, routing not finished)
   * - route6 tree stage, hold misses before repair (placement estimate)
     - 1,816 down to -93.6 ps
     - 1,133 down to -83.4 ps; 2,475 buffers to +4.7 ps at FF (route4: 3,192)

What failed or was not checked
------------------------------

No layout with these changes has been routed, so hold stands as route4's
sign-off read it. The ECO's function round, and the fix for DRT-1231,
have not run to the end.

Routed layout
-------------

Run route8 (commit 201b2ce) has the APB clock mux's placement and the
global-route stage's hold repair in two calls. Sign-off on its routed
layout, through the final stage without the hold ECO, reads function-mode
hold met at every corner (+3.0 ps at FF after the final stage's swap of
three cells to RVT) and shift-mode hold at FF -2.7 ps on one endpoint,
u_apb_bridge/req to u_regs/u_req_sync/stage1, with TT and SS met
(route4: -48.9 ps on 112). The hold ECO's shift round was started on
this layout (runs/route8_lanes3.rst).

Run route9 (commit 866753d), again without the hold ECO, meets hold in
both modes at every corner: +2.1 ps at FF in function and shift mode,
+3.7 and +3.3 ps at SS, +4.4 and +5.0 ps at TT. The shift-mode
synchronizer input of route8 passes, and the pending row is gone
(runs/route9_lanes3.rst).
The hold ECO's shift round ran on route9's database (route9e) and stopped
in detailed routing on DRT-1231 three times, so the ECO still has no
complete round on this block. Hold is met without it.
