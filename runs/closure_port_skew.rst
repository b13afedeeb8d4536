Port-register skew
==================

Sign-off holds every register on a port path within 5 % of the period
(44.5 ps) of the core clock's mean arrival, at SS, TT and FF. Route4's
whole sign-off run read 56.6, 58.0 and 58.6 ps, with 91, 2 and 2 of 806
port registers over the limit::

    0.056587 ns (at most 0.04445), u_out_pack/set_data[269]$_DFF_P_/CLK at 0.4793, mean 0.4227; 91 of 806 port registers over

Cause
-----

15,920 of 16,002 flops sat behind clock gates, the port registers among
them. The tree builder clocks a gate with a few registers below it about
as late as a flop, and the gate's delay comes on top, so the output
packer's set and handshake registers came up to 58 ps late. The bus
stage's 512 data flops sat behind one gate and came out up to 48 ps early
at SS. The registers at SS, TT and FF that broke the limit at TT and FF
were the last flops of scan chains (u_out_pack/set_data[269]), since
scan_out has an output delay in function mode and the chains ended on any
flop.

Fix
---

- RTL (commit 0ee8d1d, reviewed as a change to the architecture, rows B1
  to B9 of the design review): every core-domain register on a port path
  is clocked by the free-running core clock. The bus stage's data flops
  capture every cycle, the s_axis beat registers capture every edge and
  are qualified by beat_valid, and the output queue's entries (commit
  ab5fbaf) take load enables. A netlist query lists 917 port registers,
  none gated; 15,015 of 16,011 flops (93.78 %) stay behind gates.
- Scan (commits 9b14a63 and b24916e): each chain starts and ends on the
  free-running core flop nearest its scan_in and scan_out, other than the
  bus stage's.
- Tree stage (commits 0a70d39 and 8766433): the step that brings ungated
  flops more than 30 ps off the mean back to it now splits them into
  groups of at most 16 by position, drives larger groups with a BUFx12f,
  prefers sources within 80 um, and works on all groups at once, with one
  timing update a round.

Trial
-----

Run route6 (runs/route6_lanes3.rst) built the new RTL to the tree stage.
The project's clocks check read the tree database on the placement
estimate at SS, before timing repair:

.. list-table::
   :header-rows: 1

   * - tree
     - port registers
     - worst offset
     - over 44.4 ps
     - worst register
   * - route4 (gated port registers)
     - 806
     - 57.7 ps
     - 9
     - u_out_pack/set_data[...] (chain end)
   * - route6, first tree (groups of a whole net on a BUFx4)
     - 926
     - 63.0 ps
     - 285
     - u_in_unpack/beat_data[76], late
   * - route6, second tree (commit 8766433)
     - 926
     - 38.5 ps
     - 0
     - u_out_pack/entry_data[...], late

On the second tree the bus stage's flops lie 0.6 to 20.0 ps after the
mean, the s_axis beat registers 2.0 to 32.2 ps, the output queue's
entries -17.2 to 38.5 ps, and the chain heads 19.7 ps. The check's own
line::

    core_clk_port_offset_max_ps          38.5
    core_clk_port_offset_limit_ps        44.4
    CLOCKS PASS

What is not checked yet
-----------------------

The change costs setup elsewhere: on route6's tree the unpacker's
distance registers (a_abs_q), which take the beat registers' data, fail
setup by up to 45.0 ps on 80 endpoints on the placement estimate, since
the beat registers now launch at the mean instead of behind their gate
(runs/route6_lanes3.rst). These are placement-estimate figures at SS only. Sign-off judges the
routed layout's extracted wires at SS, TT and FF, and no routed run of
this tree exists. The margin to the limit is 5.9 ps.

Routed layout
-------------

Sign-off on run route8's routed layout (commit 201b2ce, through the
final stage without the hold ECO) reads port registers within 37.8,
33.7 and 31.1 ps of the core mean at SS, TT and FF, 0 of 926 over
44.5 ps, and clock-pin slew 39.6 ps at TT. The pending row is gone. The
unpacker's distance registers, the setup cost noted above, meet setup
on that layout.

Run route9 (commit 866753d) reads 30.9, 27.0 and 25.0 ps at SS, TT and
FF, 0 of 926 port registers over, and clock-pin slew 33.4 ps at TT.
