Setup at SS: the m_axis_tready fan-out
======================================

Route4's whole sign-off run read -17.3 ps at SS in function mode on 36 of
34,158 endpoints, -0.43 ns in all, every one from m_axis_tready to the
output register's data inputs::

    Startpoint: m_axis_tready (input port clocked by core_clk)
    Endpoint: u_out_pack/m_axis_tdata[76]$_DFFE_PP_
                                  0.4450    0.8992 ^ input external delay
         1   12.6825    0.0494    0.0258    0.9250 ^ m_axis_tready (in)
                                            1.2361   data arrival time
                                            1.2188   data required time
                                           -0.0173   slack (VIOLATED)

Cause
-----

The ready arrives 445 ps into the 889 ps cycle and was the select of the
130-bit hold multiplexer in front of the output register, so it fanned
out to 130 flops through a buffer tree. The output register sat behind
the out gate, which clocked it later than the ungated flops, and that
lateness was all the margin the path had. Putting the port registers on
the free-running clock (runs/closure_port_skew.rst) takes it away, so the
structure had to change.

Fix
---

Commit ab5fbaf replaces the skid entry and the output register with a
two-entry output queue whose entries are the m_axis port registers. The
entries load on registered state only (push when the set holds a beat
and the queue is not full), and the beat leaves through a 2:1 multiplexer
after the registers, selected by a registered read pointer kept in eight
copies of at most 17 selects each. m_axis_tready reaches 11 flops: the
pointer copies, the two count bits and the pair-out flag. The handshake at
the ports is as the interface gives it; every bench run passes, the ready
run bit exact at 52.37 M pairs/s. The change was reviewed before its RTL
was written (design review rows A1 to A11).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (route4 RTL)
     - after (commit ab5fbaf)
   * - flops that m_axis_tready reaches
     - 133
     - 11
   * - slack from m_axis_tready, synthesized netlist, ideal clocks, SS
     - +232.3 ps
     - +266.5 ps
   * - slack from the port registers to m_axis_tdata, same
     - +407.7 ps
     - +299.1 ps
   * - slack from m_axis_tready after the tree stage, placement estimate, SS
     - -
     - +94.4 ps (to read_pointer[4])
   * - slack from the port registers to m_axis_tdata, same
     - -
     - +29.1 ps (m_axis_tdata[1])
   * - sign-off, routed, SS
     - -17.3 ps on 36 endpoints
     - no routed run

What failed or was not checked
------------------------------

No routed run of this RTL exists, so the sign-off figure after the
change is missing. Route6's tree stage ended with other setup misses
(-48.6 ps on 145 endpoints, -2.96 ns in all, lane 2's multiplier partial
products and u_budget/mul_hl_q; route4's tree stage ended at -20.8 ps on
14), which are not on the m_axis paths. The output paths keep 29.1 ps on
the placement estimate, which extraction may take back.

Global route of the same RTL
----------------------------

Route6's global route read -315.2 ps before repair, worst in the budget
unit's multiplier, where a long net ran on M2 and M3; the stage's repair
left -132.4 ps on 68 endpoints. The global router's layer assignment was
timing blind. With ``-critical_nets_percentage 10 -resistance_aware``
(commit 651346d) the same database read -49.0 ps before repair, and run
route7's global-route stage repaired it to +0.12 ps with no violating
endpoint, on the global route's estimate (runs/route6_lanes3.rst,
runs/route7_lanes3.rst). Route7 stopped after that at the placement
check, so it has no routed figure either.

Routed layout
-------------

Run route8 routed the same RTL and flow (commit 201b2ce). Sign-off on
its layout, through the final stage without the hold ECO, reads
-35.5 ps at SS on 2 of 34,171 endpoints, both in the budget unit's
multiplier (u_budget/mul_a_q[11] to mul_hl_q[15], behind an OR4x1 of
107 ps). The m_axis_tready paths pass with +160 ps at TT, so the class of
route4's run is closed on a routed layout. The new misses read -19.6 ps
on the global route's estimate after its legalization and -58.0 ps
routed before the final stage's threshold swap, which brought 277
endpoints down to these two but cannot size a gate. The hold ECO's
function round now repairs setup with sizing and SLVT allowed before its
hold repair (commit 2f71c15); it has no complete run
(runs/route8_lanes3.rst).

Run route9 (commit 866753d, the same flow with 2f71c15's global-route
repairs) reads setup met at every corner on its routed layout, also
without the hold ECO: +10.1 ps at SS, +146.4 at TT and +203.6 at FF.
The budget unit's multiplier paths did not come back. The global route
read -22.6 ps after repair and the routed layout -43.9 ps before the
final stage swapped 1,999 cells to SLVT, so the layout still relies on
that swap (runs/route9_lanes3.rst).
