Slew on the APB clock mux's select
==================================

Route4's whole sign-off run read two pins over the 0.32 ns slew limit, in
both modes: the select input of the APB clock mux's AO21 at 0.542 ns at
SS (0.445 ns at TT, 0.399 ns at FF), and its driver, an INVx1, at 0.417
ns at SS. No other pin was over, and no net was over its capacitance.

Cause
-----

The inverter sat by the scan_mode port and the AO21 by the APB bridge,
139 um apart once routed. Function mode holds scan_mode at 0 by case
analysis, so none of the flow's electrical repairs saw the net as
switching and none buffered it. The same gate's placement caused the
shift-mode hold miss (runs/closure_hold.rst).

Fix
---

The tree stage moves the AO21 beside the mux's AND2 and inverter and puts
a BUFx12f beside it to drive the mux's output net (commit 16c6f72), so the
select net is a short local wire. The global-route stage's electrical
repair also frees scan_mode (commit 050b107). Cell positions in microns,
from the tree databases::

    route4, 4_cts.odb
    u_apb_clock_mux/_2_ INVx1_ASAP7_75t_L 209.2 194.1
    u_apb_clock_mux/_3_ AND2x4_ASAP7_75t_L 209.4 194.1
    u_apb_clock_mux/_4_ AO21x2_ASAP7_75t_L 70.1 181.7

    route6, 4_1_cts.odb (commit 8766433)
    u_apb_clock_mux/_2_ INVx1_ASAP7_75t_L 170.9 194.1
    u_apb_clock_mux/_3_ AND2x4_ASAP7_75t_L 171.0 193.9
    u_apb_clock_mux/_4_ AO21x2_ASAP7_75t_L 171.1 194.4
    apb_clock_mux_drive BUFx12f_ASAP7_75t_L 171.1 194.1

.. list-table::
   :header-rows: 1

   * - figure
     - route4
     - route6
   * - inverter to AO21, Manhattan distance
     - 151.5 um
     - 0.5 um
   * - slew at the AO21's select, sign-off at SS
     - 0.542 ns
     - no routed run

What was not checked
--------------------

Slew is judged by sign-off on the extracted layout, and route6 has not
been routed. The fix rests on the wire being a fraction of a micron long
in place of 151 um; its slew has not been measured.

Routed layout
-------------

Run route8 (commit 201b2ce) is the first routed layout with the gate
move. Sign-off no longer reports the APB clock mux's select. It reports 9
other pins at SS and TT and 14 at FF, up to 0.329 ns at SS and 0.343 ns
at FF, all on the scan enable tree (wire27650/A and the SE pins of
u_regs' config gates). That tree is built by one electrical repair on the
placement estimate with function mode's case analysis lifted, with no
slew margin, and the later repairs never see it switch. The global-route
stage now builds it with a 20 % margin and repairs it again on the global
route's estimate, and the hold ECO's shift round repairs slew on the
extracted wires (commit 2f71c15). Neither has a routed run.

Run route9 (commit 866753d) has the global-route stage's repair of the
scan enable tree with a 20 % margin, and sign-off no longer reports that
tree. It reports 4 pins at SS in both modes, up to 0.3217 ns, all on one
placement repair net in the sequencer (u_sequencer/net14963, a BUFx5 in
SLVT driving 56 OA211x2 inputs), and none at TT or FF. The final stage's
slew round could not swap the driver, which is already SLVT; the hold
ECO's shift round takes it in (runs/route9_lanes3.rst).
The shift round ran on route9's database as route9e and found 33 slew
violations on the extracted wires with its 10 % margin, which it
buffered, but its detailed routing stopped three times with DRT-1231 and
wrote no database (runs/route9_lanes3.rst), so the 4 pins stay open.
