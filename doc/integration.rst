Dojran-QRD integration notes
============================

dojran_qrd is one flat hard macro in ASAP7: a 4x4 MIMO channel QR
preprocessing engine on a 0.889 ns core clock (core_clk, port clk), with
an APB slave on its own 10 ns clock (apb_clk, port pclk), an input and an
output AXI4-Stream, and a 512-bit bus that passes through one flop stage.
These notes are for the team that places it in a chip. They give what the
top must provide and what the views do and do not model.

The views under views/ (LEF, SS and FF Liberty) are those of the release
1.1 build, the layout of commit 3138ab1 that ``make signoff`` built from a
clean clone; its verdicts and open items are in the README's
"Release 1.1" section and runs/release_1_1.rst. On that build the LEF
check passed and the Liberty check passed with the 12 listed misses of
tests/views/misses.txt, the 16 scan chains were traced at 1,000 and 1,001
flops with chain 6 the longer, and the pins keep their sides and layers.
The other figures in these notes (insertion delays, IR drop, sampled arcs,
the scan chains' end flops, the bus) were read on run route9 (commit
866753d) and on the release 1.0 build, which repeated route9's layout, and
were not read again on release 1.1's layout. Neither layout has a hold
ECO: the final stage reads the routed database directly.

Views
-----

``make handoff`` builds every view from the final database into
build/handoff. FINAL_RESULTS points it at another build's database, and
content stamps decide what is built again. HANDOFF_LAYOUT names the layout
in the headers of the views and must not contain a single quote. At
866753d the default name held one, and the step stopped at its first run.
The default is "the final database of the same build"; the views do not
name a run, and whether that build is signed off is in the README.

On route9 the steps ran at 4 threads while a sign-off run shared the
machine. The abstract took 20.5 s and extraction 78.1 s. The SS and FF
sessions took 121.3 s and 116.9 s, and the TT session, which writes only
the insertion figures, took 93.7 s. Together that is 7 min 11 s, and each
corner session peaked at about 2.5 GB.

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

Nothing else is committed. The views under views/ were built from
route9 and rebuilt byte for byte by the release build. Sign-off compares
the committed views with the built ones ([[rebuilt]]); on the release
build it passed 3 of 3.

Outline and pins
----------------

The outline is 279.396 x 198.720 um with its long edges north and south.
The block is placed R0, because its supply straps alternate VSS and VDD
from the west (below) and a mirrored copy would swap them against the
top's straps. Signal pins lie on M4 to M7, each one shape at the die
edge: 0.024 x 0.084 um on M4 and M5, 0.032 x 0.069 um on M6 and M7.
Route9's LEF:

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
     - M5 62, M7 70
     - x 37.2 to 69.1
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
     - M4 305, M6 208
     - y 84.4 to 114.3
   * - east
     - fft_out_data, fft_out_valid
     - 513
     - M4 306, M6 207
     - y 84.4 to 114.3

Note that pins have moved since route4's committed LEF, although every
port group keeps its edge. Of the 1,409 signal pins, 1,232 have a new
shape:

- every s_axis pin, and the group now spans x = 37.2 to 69.1 um
  (route4: 36.9 to 68.7 um),
- 1,025 of the 1,026 bus pins, and both bus groups now span y = 84.4 to
  114.3 um (route4: 84.4 to 101.5 um west, 84.4 to 99.4 um east),
- 75 of the 80 APB pins, which swapped among the same 80 positions.

The pins of clk, pclk, the resets, scan, m_axis and apb_penable are where
they were, and so are the supply pins. A top floorplanned on route4's LEF
must take the new positions.

The LEF obstructs every layer from M1 to M9 over the whole outline, so the
top routes nothing across the block and reaches each pin from outside its
edge.

Power grid
----------

The block's grid has M1 and M2 rails, M5 and M6 straps, M7 straps under
the M9 straps, an M8 mesh (1.6 um straps at a 21.6 um pitch for each net)
and M9 straps, which are the block's supply pins. In route9's LEF the M9
pins run north to south from y = 2.151 to 196.569 um, 1.6 um wide, 13 for
each net at a 21.6 um pitch:

- VSS at x = 5.36 + 21.6 k um (to 264.56),
- VDD at x = 8.56 + 21.6 k um (to 267.76), for k = 0 to 12.

These are the same as route4's. The top must give M9 straps of the same
width over each of these 26 pins, on the same x positions, so the block
is placed on the top's strap grid. M8 is obstructed inside the block, and
the top's M8 mesh stops at the outline. Note that the pins stop 2.151 um
short of the north and south edges while the LEF obstructs M9 up to them,
so a strap that joins a pin from outside crosses that strip. Either the
top allows it, or the grid stage extends the M9 straps to the outline. We
have not tried the latter.

Sign-off's static drop on route9 was 1.40 % on VDD and 1.47 % on VSS at
80.4 mW (the bench workload, with the SRAMs' power as stated), so the
top's grid may take up to 1.60 % on VDD and 1.53 % on VSS. The specification allows 3 % of the supply. Sign-off takes
each net as ideally supplied over its 13 M9 pin shapes, so its figures
are the block's own share, and the top's grid must hold the M9 pins
within the rest. That calls for feed points along the straps (bumps or
pad vias), as sign-off assumes them. A feed from the straps' ends alone
has not been analysed.

Clocks
------

The tree is built inside the block from the clk and pclk pins. In
function mode core_clk reaches 15,919 flops and the 8 SRAMs, and apb_clk
the 92 flops of the APB domain through the APB clock mux. Insertion delay
on route9 from the pin to each clock pin, rising edge, without the SDC's
derates:

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk flops, min / mean / max (ps)
     - core_clk SRAMs, min / mean / max (ps)
     - apb_clk flops, min / mean / max (ps)
   * - SS
     - 308.1 / 362.5 / 444.6
     - 264.0 / 321.1 / 370.7
     - 103.1 / 157.3 / 166.2
   * - TT
     - 234.7 / 274.9 / 333.1
     - 202.3 / 248.1 / 285.9
     - 76.5 / 116.2 / 123.1
   * - FF
     - 192.5 / 224.6 / 270.5
     - 167.0 / 206.3 / 237.6
     - 61.4 / 93.1 / 99.0

The timing views give the earliest and latest arrival over these pins as
min_clock_tree_path and max_clock_tree_path. On clk they are 255.5 and
444.6 ps at SS and 162.1 and 270.5 ps at FF, and on pclk 95.7 and
166.2 ps at SS and 58.2 and 99.0 ps at FF. The maxima equal the table's.
The table takes the latest arrival at each pin, so its minima lie 3.2 to
8.5 ps above the views'. In the SS view the clk pin presents 12.5 fF and
the pclk pin 4.8 fF. A top that balances its own flops to the block's
mean insertion sees the port budgets below as its own path delay.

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
  An access in flight is abandoned on the APB side. If its request had
  already crossed, the core still completes that one register access, so
  a write may or may not take effect. The core and the data path run on.

Scan
----

Scan is full scan in 16 chains of 1,000 or 1,001 flops (16,001 scan flops
in route9, all on the rising edge). Chain i runs from scan_in[i] (north)
to scan_out[i] (south). The 10 synchronizer flops are in no chain. These
are the two stages of each reset synchronizer and of the request,
acknowledge and core-alive synchronizers between the APB and core
domains.

Shift runs at 10 ns (100 MHz) on clk with scan_mode = 1 and scan_en = 1.
The APB clock mux then puts the APB flops on clk and every clock gate is
forced open. The tester must hold rst_n and presetn high, since in shift
the synchronizers pass their ports straight through. The shift SDC
constrains this mode. Capture has no constraints of its own yet.

The scan flop (SDFHx1) has only a QN output, so each stage inverts. A
chain of even length gives back what went in, and a chain of odd length
its complement. In route9 that is:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - scan_out against scan_in
   * - 0 to 5, 7 to 15
     - 1,000
     - true
   * - 6
     - 1,001
     - inverted

A chain's latency is its flop count in shift cycles. The shift simulation
of route9's final netlist (tests/scan_shift) passed all 16 chains on these
lengths and polarities (1,201 bits shifted), and its self-test failed on
a netlist with chain 5 broken, as it must. The chains are stitched by
placement, so a new layout brings new lengths. This table holds for
route9 and for the release build, whose shift simulation read the same
lengths and polarities.

Pass-through bus
----------------

fft_in_data and fft_in_valid reach fft_out_data and fft_out_valid one
core_clk cycle later, each bit through exactly one flop (route9's bus
check: 513 of 513, and its self-test caught two swapped bits). Since
commit 0ee8d1d the data flops are on the free-running clock and load on
every cycle, so fft_out_data follows fft_in_data one cycle later whether
or not the word is valid. Only fft_out_valid marks a word, and it clears
on the core reset. The data flops have no reset.

The flow places the bus stage in a 16 um wide region at mid-width, x =
131.7 to 147.7 um and y = 84.4 to 114.4 um, level with the bus pins, so
the bus runs about half the width in and half out. In route9 the 513
flops have their origins at x = 131.8 to 143.5 um. The port wires are
still long. In the SS view the fft_in pins present up to 42.0 fF and the
fft_out pins 12.7 to 45.6 fF.

Timing views
------------

Each view is written in a session with only its corner's libraries, from
the function-mode SDC with two changes. The clock ports have no driving
cell, which write_timing_model would count into every arc, and the
outputs have no load. write_timing_model sets port loads aside itself,
but only after OpenSTA has reduced the port nets with them, so in a first
trial on route4 the SDC's 5 fF stayed in every clock-to-output arc and the
top's load came on top (2 to 8 ps too late at SS). Setup and hold arcs
are scalars relative to the edge at the clk or pclk pin, and the
clock-to-output arcs are tables over the load.

Sampled arcs of route9's views, the larger of the rising and falling input
or output:

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - SS (ps)
     - FF (ps)
   * - s_axis_tdata[0]
     - setup / hold
     - -182.6 / 226.4
     - -137.0 / 161.8
   * - m_axis_tready
     - setup / hold
     - -38.5 / 206.1
     - -44.5 / 138.0
   * - fft_in_data[0]
     - setup / hold
     - -203.9 / 244.1
     - -122.1 / 145.2
   * - apb_pwdata[31]
     - setup / hold
     - 24.4 / 19.4
     - -1.7 / 25.2
   * - s_axis_tready
     - clock to output at 5 fF
     - 692.6
     - 412.8
   * - m_axis_tvalid
     - clock to output at 5 fF
     - 757.0
     - 447.9
   * - fft_out_data[0]
     - clock to output at 5 fF
     - 560.0
     - 340.8
   * - apb_prdata[0]
     - clock to output at 5 fF
     - 305.4
     - 172.6

The core_clk hold arcs are large and its setup arcs negative because the
block's flops see the clock edge 308 to 445 ps after the pin at SS.

``make -C flow check-views`` compares each view with OpenSTA timing of the
whole layout at its corner (the same SDC and SPEF, no derates, 5 fF on
the outputs). It takes setup and hold of 17 inputs, clock-to-output of 15
outputs and the insertion of both clocks, 102 figures a corner, and
allows 1 % or 2 ps. A figure outside that must be listed in
tests/views/misses.txt, and a listed figure that agrees fails the check
too. Each check then runs on damaged copies, which it must fail. The
Liberty copies have one setup arc or one clock-to-output table moved by
10 ps, and the LEF copies one pin moved or put on another layer.

At 6213432 the list still held route4's 13 misses, all on m_axis outputs,
and the Liberty check failed at both corners (6 unlisted misses and 4
listed figures agreeing at SS, 10 and 9 at FF). Commit 3e74fc5 lists
route9's 16 misses instead, and on it ``make check-views`` passed on
route9's views:

- The LEF check passed (size, 1,409 signal pins on their edges and
  layers, supply pins on M9, M1 to M9 obstructed) and failed both damaged
  copies.
- The Liberty check passed 96 of 102 figures at SS and 92 of 102 at FF,
  the rest being the listed misses. Each damaged copy failed with exactly
  one unlisted miss.
- Setup, hold and insertion agreed to 0.01 ps at both corners.
- On the outputs that are not listed, clock to output agreed within
  5.4 ps at SS and 4.3 ps at FF, the view always the earlier.

The listed misses, each rising and falling:

.. list-table::
   :header-rows: 1

   * - corner
     - outputs
     - view early by (ps)
   * - SS
     - fft_out_data[0], fft_out_data[511]
     - 6.0 to 7.8
   * - SS
     - apb_prdata[0]
     - 4.5 to 4.8
   * - FF
     - fft_out_data[0], fft_out_data[219], fft_out_data[511], fft_out_valid
     - 6.1 to 9.0
   * - FF
     - apb_prdata[0]
     - 5.7 to 5.8

Every miss is on an output with a long port wire. In the SS view the
sampled fft_out pins and fft_out_valid present 25.2 to 32.2 fF and
apb_prdata[0] 12.9 fF, while the m_axis outputs of route4's list now
present 5.4 to 10.4 fF and agree. 564 outputs present over 10 fF (every
fft_out_data bit, fft_out_valid, 49 m_axis_tdata bits and 2 apb_prdata
bits), so the unsampled ones among them are likely to read early too.

What the views do not model:

- Derates. write_timing_model drops them, so neither the 5 % on-chip
  variation nor the 10 % on the SRAM is in the views. The top applies its
  own.
- Hold on outputs. Each output has one clock-to-output arc, its latest
  path. On route9's sampled outputs the earliest path is earlier than that
  arc by 9.9 to 16.3 ps at SS (0.4 to 6.3 ps at FF) on fft_out,
  apb_prdata and apb_pslverr, by 57.2 to 224.0 ps at SS (24.9 to 124.7 ps
  at FF) on m_axis_tdata, m_axis_tlast and m_axis_tuser, and by 66.3 to
  129.7 ps at SS (34.2 to 74.8 ps at FF) on s_axis_tready, m_axis_tvalid
  and apb_pready. A top that checks hold on these outputs from the FF view
  is optimistic by that much, so hold from these outputs should be timed
  flat, with the netlist and SPEF.
- The inputs' driver. The data inputs keep the SDC's BUFx4, so its delay
  into the block's input net sits inside each setup and hold arc, and the
  top adds its own driver. On route9, from the port edge to the first cell
  pin, the BUFx4 and the port wire take 1.2 to 74.1 ps at SS on the
  sampled inputs (fft_in_data[0] most). The hold arcs are optimistic by
  the driver's part of that, which we have not separated.
- Shift mode. The views are function mode only, and shift is timed from
  the shift SDC.

Note also that the SDCs source sign-off's helper for the mean clock
arrival (/opt/signoff/sdc.tcl), and that the Liberty writer leaves the
cell's area attribute without a semicolon. OpenROAD reads route9's two
views and its LEF, after the ASAP7 technology LEF, without a warning.
Other readers have not been tried.

The SRAM's typical view
-----------------------

fakeram7_64x256 has only a typical view, which every corner reads with a
10 % derate either way. These figures rest on it:

- Sign-off's setup and hold at SS and FF on paths into and out of the 8
  SRAMs (route4's worst misses were not on them).
- The SRAM column of the insertion table, whose clock pin load comes from
  that view.
- The drop and power figures, which take 2.5 mW for each SRAM as given.

No sampled input path ends at an SRAM, and the views carry no SRAM
derate.

Open items
----------

From the release 1.1 build (layout of commit 3138ab1):

- Size: 139,084 placed cells against the ceiling of 102,000.
- The own clock check reads 64.5 ps of clock-pin slew at TT against 60 on
  one sequencer flop (leaf net clknet_2_1__leaf_u_sequencer/control_clk).
- The design's own bench catches 24 of 30 mutants against 26 at a
  release.
- Detailed routing peaks at 47.7 GB, above the aim of about 40 GB; a
  machine of this kind without swap may not hold the rebuild
  (runs/closure_runtime.rst).
- The hold ECO (``make -C flow eco``) has never finished its detailed
  routing on this block and is not part of ``make signoff``. The final
  stage mends hold by swapping cells to RVT, which needs no new routing.
- The flow's own timing finds no parasitics for two clock nets that the
  tree stage cloned (STA-1650 on route9's clone_1_u_sequencer/u_pair_gate/u_icg
  and clonenet_1_u_sequencer/pair_clk); sign-off extracts the layout
  itself.
- DRC: the deck does not cover the whole die, and markers in rules that
  stock blocks also break are not judged (runs/release_1_1.rst).

From the views:

- The 12 listed clock-to-output misses on fft_out, where the views read
  4 to 11 ps early, and the other outputs over
  10 fF, which are likely to read early too.
- One clock-to-output arc per output, so hold on outputs needs flat
  timing.
- The BUFx4 inside the input arcs, and no derates.
- The M9 pins stop 2.151 um inside the outline under a full M9
  obstruction.
- No capture-mode constraints and no views of shift.

Route9 is built from commit 866753d, so it includes the RTL and flow
changes made since route4 (among them the output queue and the port
registers on the free-running clock, commits ab5fbaf and 0ee8d1d, and the
bus stage's region), but it was finished without the hold ECO stage.
