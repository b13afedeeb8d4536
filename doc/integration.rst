Dojran-QRD integration notes
============================

dojran_qrd is one flat hard macro in ASAP7: a 4x4 MIMO channel QR
preprocessing engine on a 0.889 ns core clock (core_clk, port clk), with
an APB slave on its own 10 ns clock (apb_clk, port pclk), an input and an
output AXI4-Stream, and a 512-bit bus that passes through one flop stage.
These notes are for the team that places it in a chip. They give what the
top must provide and what the views do and do not model.

The block is **not signed off**. Every figure here comes from run route4
(commit a896f2c, second build), whose whole sign-off run ended SIGNOFF
OPEN, or from ``make handoff`` and ``make check-views`` run on route4's
final database at commit df73f0e (below, "the hand-off run"). Figures
from elsewhere name their run.

Views
-----

``make handoff`` builds every view from the final database into
build/handoff. FINAL_RESULTS points it at another build's database, and
content stamps decide what is built again. From an empty folder it took
9 min 55 s at 4 threads on a loaded machine (commit 6d2d7c8): 18 s for
the abstract, 76 s for extraction and about 3 min for each corner's
session. The hand-off run built the three corner sessions again in
8 min 56 s, and the SS and FF views came out the same to the byte.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - dojran_qrd.gds
     - the flow's GDS, copied (DRC and LVS judge this one)
   * - abstract
     - dojran_qrd.lef, committed as views/dojran_qrd.lef
     - write_abstract_lef -bloat_occupied_layers
   * - timing at SS and FF
     - dojran_qrd_ss.lib, dojran_qrd_ff.lib, committed under views/
     - write_timing_model, one openroad session a corner, function mode
   * - netlist
     - dojran_qrd.v
     - the final netlist, without taps, fill and decaps
   * - parasitics
     - dojran_qrd_SS.spef, dojran_qrd_TT.spef, dojran_qrd_FF.spef
     - one OpenRCX extraction with sign-off's via resistances; ASAP7 has
       one set of rules, so the three files are the same
   * - constraints
     - dojran_qrd_func.sdc, dojran_qrd_shift.sdc
     - the modes' SDCs as sign-off reads them

Sign-off compares the committed views with the built ones ([[rebuilt]]),
and ``signoff run --only rebuilt`` passed 3 of 3 on the hand-off run.
Nothing else is committed.

Outline and pins
----------------

The outline is 279.396 x 198.720 um with its long edges north and south.
The block is placed R0, since its supply straps alternate VSS and VDD
from the west (below) and a mirrored copy would swap them against the
top's straps. Signal pins lie on M4 to M7, each one shape at the die
edge: 0.024 x 0.084 um on M4 and M5, 0.032 x 0.069 um on M6 and M7.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span along the edge (um)
   * - north
     - s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tuser, s_axis_tready
     - 132
     - M5 78, M7 54
     - x 36.9 to 68.7
   * - north
     - apb_paddr, apb_psel, apb_pwrite, apb_pwdata, apb_prdata, apb_pready, apb_pslverr
     - 80
     - M5 75, M7 5
     - x 129.9 to 133.5
   * - north
     - apb_penable (not read)
     - 1
     - M5
     - x 162.3
   * - north
     - pclk, presetn, rst_n, scan_mode
     - 4
     - M5
     - x 205.6 to 205.8
   * - north
     - clk, scan_en, scan_in[15:0]
     - 18
     - M5
     - x 224.8 to 225.6
   * - south
     - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tready
     - 132
     - M5
     - x 119.8 to 126.1
   * - south
     - scan_out[15:0]
     - 16
     - M5
     - x 174.5 to 175.3
   * - west
     - fft_in_data, fft_in_valid
     - 513
     - M4 244, M6 269
     - y 84.4 to 101.5
   * - east
     - fft_out_data, fft_out_valid
     - 513
     - M4 313, M6 200
     - y 84.4 to 99.4

The LEF obstructs every layer from M1 to M9 over the whole outline, so the
top routes nothing across the block and reaches each pin from outside its
edge.

Power grid
----------

The block's grid has M1 and M2 rails, M5 and M6 straps, M7 straps under
the M9 straps, an M8 mesh (1.6 um straps at a 21.6 um pitch, each over an
M6 strap of its own net) and M9 straps, which are the block's supply
pins. The M9 pins run north to south from y = 2.151 to 196.569 um, 1.6 um
wide, 13 for each net at a 21.6 um pitch:

- VSS at x = 5.36 + 21.6 k um (to 264.56),
- VDD at x = 8.56 + 21.6 k um (to 267.76), for k = 0 to 12.

The top must give M9 straps of the same width over each of these 26 pins,
on the same x positions, so the block is placed on the top's strap grid.
M8 is obstructed inside the block, and the top's M8 mesh stops at the
outline. Note that the pins stop 2.151 um short of the north and south
edges while the LEF obstructs M9 up to them, so a strap that joins a pin
from outside crosses that strip. Either the top allows it, or the grid
stage extends the M9 straps to the outline; we have not tried the latter.

Sign-off's static drop on route4 was 2.19 % on VDD and 2.50 % on VSS at
77.1 mW (the bench workload, 2.5 mW assumed for each SRAM), against the
specification's 3 %. That run fed each net along the whole of its M9 pins,
so the figures are the block's own share. The top's grid must hold the M9
pins within the rest: 0.81 % of the supply on VDD and 0.50 % on VSS.
That calls for feed points along the straps (bumps or pad vias), as
sign-off assumed them; a feed from the straps' ends alone has not been
analysed.

Clocks
------

The tree is built inside the block from the clk and pclk pins. In
function mode core_clk reaches 15,910 flops and the 8 SRAMs, and apb_clk
the 92 flops of the APB domain through the APB clock mux. Insertion delay
from the pin to each clock pin, rising edge, without the SDC's derates
(hand-off run):

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk flops, min / mean / max (ps)
     - core_clk SRAMs, min / mean / max (ps)
     - apb_clk flops, min / mean / max (ps)
   * - SS
     - 360.4 / 409.5 / 483.5
     - 313.3 / 353.5 / 392.4
     - 185.6 / 248.8 / 263.8
   * - TT
     - 273.9 / 312.8 / 382.7
     - 252.3 / 276.6 / 305.0
     - 134.8 / 182.6 / 207.8
   * - FF
     - 224.1 / 258.0 / 326.5
     - 216.9 / 232.8 / 256.0
     - 107.0 / 146.3 / 176.7

The timing views give the earliest and latest arrival over these pins as
min_clock_tree_path and max_clock_tree_path: on clk 303.1 and 483.5 ps at
SS and 210.8 and 326.5 ps at FF, the earliest at an SRAM;
on pclk 178.9 and 263.9 ps at SS and 103.7 and 176.7 ps at FF. The
table takes the latest arrival at each pin, so its minima lie up to
10.3 ps above the views'. The clk pin presents 10.2 fF. A top that
balances its own flops to the block's mean insertion sees the port
budgets below as its own path delay.

Port budgets
------------

The SDCs count each budget from the mean clock arrival at the block's
registers, at every corner, not from the clock pin. Every input is driven
by a BUFx4 and every output carries 5 fF. Clock uncertainty is 27 ps for
setup and 8 ps for hold in both modes.

.. list-table::
   :header-rows: 1

   * - mode, clock
     - ports
     - input delay max / min (ps)
     - output delay max / min (ps)
   * - func, core_clk (889 ps)
     - s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tuser; s_axis_tready
     - 400 / 0
     - 400 / 0
   * - func, core_clk
     - m_axis_tready; m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser
     - 445 / 0
     - 355 / 0
   * - func, core_clk
     - fft_in_data, fft_in_valid; fft_out_data, fft_out_valid
     - 445 / 0
     - 445 / 0
   * - func, core_clk
     - scan_mode, scan_en, scan_in; scan_out
     - 446 / 0
     - 446 / 0
   * - func, apb_clk (10 ns)
     - apb inputs; apb_prdata, apb_pready, apb_pslverr
     - 5,000 / 0
     - 5,000 / 0
   * - shift, core_clk (10 ns)
     - every input but clk, pclk, the resets, scan_mode and scan_en; every output
     - 5,000 / 0
     - 5,000 / 0

In function mode scan_mode and scan_en are held at 0. rst_n is bounded by
889 ps and presetn by 5 ns (set_max_delay without clock latency), with no
hold check, since each is released through its own reset synchronizer. In
shift both resets are bounded by 10 ns.

Resets
------

rst_n resets the core domain and presetn the APB domain. Each is asserted
asynchronously and released through its domain's synchronizer, and the
handshake outputs of each domain (s_axis_tready, m_axis_tvalid and
apb_pready) are held low while that domain is in reset.

- Core reset alone. Every core register returns to its reset value, the
  configuration and statistics registers included, so the top must
  program the block again. A result in flight is lost, and SRAM contents
  remain but cannot be reached. After the release the input stream is
  discarded up to a beat with s_axis_tuser set. An APB access during the
  reset, or in flight when it asserts, completes with apb_pslverr = 1 and
  apb_prdata = 0 and changes nothing.
- APB reset alone. The bridge returns to idle and apb_pready stays low.
  An access in flight is abandoned on the APB side; if its request had
  already crossed, the core still completes that one register access, so
  a write may or may not take effect. The core and the data path run on.

Scan
----

Scan is full scan in 16 chains of 999 or 1,000 flops (15,992 scan flops
in route4, all on the rising edge). Chain i runs from scan_in[i] (north)
to scan_out[i] (south). The reset synchronizers are in no chain.

Shift runs at 10 ns (100 MHz) on clk with scan_mode = 1 and scan_en = 1.
The APB clock mux then puts the APB flops on clk and every clock gate is
forced open. The tester must hold rst_n and presetn high, since in shift
the synchronizers pass their ports straight through. The shift SDC
constrains this mode; capture has no constraints of its own yet.

The scan flop (SDFHx1) has only a QN output, so each stage inverts. A
chain of 1,000 flops gives back what went in, and a chain of 999 its
complement. In route4 that is:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - scan_out against scan_in
   * - 0, 2, 5, 10, 11, 12, 13, 14
     - 999
     - inverted
   * - 1, 3, 4, 6, 7, 8, 9, 15
     - 1,000
     - true

A chain's latency is its flop count in shift cycles. The shift simulation
of route4's final netlist (tests/scan_shift) passed all 16 chains on these
lengths and polarities. The chains are stitched by placement, so a new
layout brings new lengths, and this table holds for route4 only.

Pass-through bus
----------------

fft_in_data and fft_in_valid reach fft_out_data and fft_out_valid one
core_clk cycle later, each bit through exactly one flop (route4's own bus
check: 513 of 513). The data flops load only while fft_in_valid is high,
so fft_out_data holds its last word otherwise, and fft_out_valid clears
on the core reset. The 513 flops are placed in the mid-height band, their
origins at x = 209.4 to 274.3 um, by the east pins, so the fft_in wires
cross most of the width. The fft_in pins present up to 40 fF for that
reason.

The RTL from commit 0ee8d1d changes both: the data flops are on the
free-running clock and load on every cycle, so fft_out_data follows
fft_in_data one cycle later whether or not it is valid, and only
fft_out_valid marks a word. The flow places the bus stage in a 16 um wide
region at mid-width (run route6), so the bus runs half the width in and
half out. No views of that layout exist yet.

Timing views
------------

Each view is written in a session with only its corner's libraries, from
the function-mode SDC with two changes: the clock ports have no driving
cell, which write_timing_model would count into every arc, and the
outputs have no load. write_timing_model sets port loads aside itself,
but only after OpenSTA has reduced the port nets with them, so the SDC's
5 fF stayed in every clock-to-output arc and the top's load came on top
(2 to 8 ps too late at SS in a first trial). Setup and hold arcs are
scalars relative to the edge at the clk or pclk pin; the clock-to-output
arcs are tables over the load.

Sampled arcs, the larger of the rising and falling input or output
(hand-off run):

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - SS (ps)
     - FF (ps)
   * - s_axis_tdata[0]
     - setup / hold
     - -198.5 / 249.5
     - -146.7 / 174.7
   * - m_axis_tready
     - setup / hold
     - -33.8 / 294.3
     - 4.2 / 202.6
   * - fft_in_data[0]
     - setup / hold
     - -167.3 / 229.6
     - -104.4 / 130.3
   * - apb_pwdata[31]
     - setup / hold
     - 92.1 / -41.6
     - 29.7 / -5.5
   * - s_axis_tready
     - clock to output at 5 fF
     - 752.0
     - 491.7
   * - m_axis_tvalid
     - clock to output at 5 fF
     - 835.5
     - 577.9
   * - fft_out_data[0]
     - clock to output at 5 fF
     - 487.7
     - 291.8
   * - apb_prdata[0]
     - clock to output at 5 fF
     - 375.2
     - 210.9

The hold arcs are large and the setup arcs negative because the block's
registers see the clock edge 300 to 480 ps after the pin at SS.

``make -C flow check-views`` compares each view with OpenSTA timing of the
whole layout at its corner (the same SDC and SPEF, no derates, 5 fF on
the outputs): setup and hold of 17 inputs, clock-to-output of 15 outputs
and the insertion of both clocks, within 1 % or 2 ps. On the hand-off
run setup, hold and insertion agreed to 0.01 ps at SS and FF. Clock to
output agreed within 5.5 ps except on m_axis outputs with long port wires
(16 to 25 fF), where the views read 10.4 to 11.2 ps early at SS (2
outputs) and 4.4 to 12.7 ps early at FF (5 outputs). Those 13 figures are
listed misses (tests/views/misses.txt). 103 outputs, all m_axis and
fft_out, present over 10 fF, so the unsampled ones among them are likely
to read early too. Both checks fail on their damaged copies.

What the views do not model:

- Derates. write_timing_model drops them, so neither the 5 % on-chip
  variation nor the 10 % on the SRAM is in the views. The top applies its
  own.
- Hold on outputs. Each output has one clock-to-output arc, its latest
  path. On the sampled data outputs the earliest path is up to 23.3 ps
  earlier at SS and 12.0 ps at FF; on s_axis_tready, m_axis_tvalid and
  apb_pready 118 to 234 ps earlier. A top that checks hold on these
  outputs from the FF view is optimistic by that much, so hold from these
  outputs should be timed flat, with the netlist and SPEF.
- The inputs' driver. The data inputs keep the SDC's BUFx4, so its delay
  into the block's input net sits inside each setup and hold arc, and the
  top adds its own driver. From the port edge to the first cell pin, the
  BUFx4 and the port wire take 1.2 to 30.8 ps at SS on the sampled inputs
  (fft_in_valid most). The hold arcs are optimistic by the driver's part
  of that, which we have not separated.
- Shift mode. The views are function mode only, and shift is timed from
  the shift SDC.

Note also that the SDCs source sign-off's helper for the mean clock
arrival (/opt/signoff/sdc.tcl), and that the Liberty writer leaves the
cell's area attribute without a semicolon. OpenROAD reads both views and
the LEF without complaint; other readers have not been tried.

The SRAM's typical view
-----------------------

fakeram7_64x256 has only a typical view, which every corner reads with a
10 % derate either way. These figures rest on it:

- Sign-off's setup and hold at SS and FF on paths into and out of the 8
  SRAMs (route4's worst misses are not on them).
- The SRAM column of the insertion table, whose clock pin load comes from
  that view.
- The drop and power figures, which take 2.5 mW for each SRAM as given.

No sampled input path ends at an SRAM, and the views carry no SRAM
derate.

Open items
----------

From sign-off on route4 (its pending rows):

- Setup at SS is 17.3 ps short on 36 endpoints, from m_axis_tready to the
  output register's data inputs.
- Hold at FF is 4.4 ps short in function mode (39 endpoints) and 48.9 ps
  short in shift (112 endpoints, u_regs/ack to the APB acknowledge
  synchronizer).
- Slew on the APB clock mux's select net reads 0.542 ns at SS against
  0.32 ns.
- Port registers lie up to 58.6 ps from the core mean against 44.5 ps.

From the views:

- The 13 listed clock-to-output misses on m_axis outputs.
- One clock-to-output arc per output, so hold on outputs needs flat
  timing.
- The BUFx4 inside the input arcs, and no derates.
- The M9 pins stop 2.151 um inside the outline under a full M9
  obstruction.
- No capture-mode constraints and no views of shift.

The RTL and the flow have changed since a896f2c: the output queue and the
port registers on the free-running clock (commits ab5fbaf and 0ee8d1d),
the hold ECO stage, the APB clock mux's placement, the chain ends and the
bus stage's region. None of those changes has a routed run yet, and each
of the misses above has its fix and record in runs/closure_*.rst. The
committed views stay route4's until a new layout passes through
``make handoff``.
