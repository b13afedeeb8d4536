Dojran-QRD interface
====================

This is what an integrator and a testbench see of ``dojran_qrd``: its ports,
the beat formats of both streams, the register map, and the outcome wherever
two requests can meet. Behaviour behind the ports is in the Dojran-QRD
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk
     - in
     - 1
     -
     - north
     - core_clk, 0.889 ns
   * - rst_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - pclk
     - in
     - 1
     -
     - north
     - apb_clk, 10 ns, asynchronous to clk
   * - presetn
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - s_axis_tdata
     - in
     - 128
     - clk
     - north
     - input beat
   * - s_axis_tvalid
     - in
     - 1
     - clk
     - north
     - beat valid
   * - s_axis_tlast
     - in
     - 1
     - clk
     - north
     - last beat of a pair (beat 8)
   * - s_axis_tuser
     - in
     - 1
     - clk
     - north
     - beat 0 of the first pair of a symbol
   * - s_axis_tready
     - out
     - 1
     - clk
     - north
     - beat accepted when valid and ready are both high
   * - m_axis_tdata
     - out
     - 128
     - clk
     - south
     - result beat
   * - m_axis_tvalid
     - out
     - 1
     - clk
     - south
     - beat valid
   * - m_axis_tlast
     - out
     - 1
     - clk
     - south
     - beat 5 of a result set
   * - m_axis_tuser
     - out
     - 1
     - clk
     - south
     - beat 0 of the result of a symbol's first pair
   * - m_axis_tready
     - in
     - 1
     - clk
     - south
     - downstream ready
   * - fft_in_data
     - in
     - 512
     - clk
     - west
     - pass-through bus
   * - fft_in_valid
     - in
     - 1
     - clk
     - west
     - pass-through valid
   * - fft_out_data
     - out
     - 512
     - clk
     - east
     - fft_in_data one cycle later, on every cycle
   * - fft_out_valid
     - out
     - 1
     - clk
     - east
     - fft_in_valid one cycle later, low in a core reset
   * - apb_paddr
     - in
     - 12
     - pclk
     - north
     - byte address
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - north
     - APB controls
   * - apb_pwdata
     - in
     - 32
     - pclk
     - north
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - north
     - read data, valid with apb_pready
   * - apb_pready
     - out
     - 1
     - pclk
     - north
     - end of the access phase
   * - apb_pslverr
     - out
     - 1
     - pclk
     - north
     - error response, valid with apb_pready
   * - scan_mode
     - in
     - 1
     -
     - north
     - test mode: APB domain on clk, resets held by their ports
   * - scan_en
     - in
     - 1
     -
     - north
     - scan shift enable, also the clock gates' test enable
   * - scan_in
     - in
     - 16
     -
     - north
     - chain inputs
   * - scan_out
     - out
     - 16
     -
     - south
     - chain outputs (low until the chains are stitched)

Input stream
------------

A pair is nine beats on s_axis, a transfer happening on every clk edge with
s_axis_tvalid and s_axis_tready both high.

.. list-table::
   :header-rows: 1

   * - beats
     - content
   * - 0 to 2
     - H_new
   * - 3 to 5
     - H_prev
   * - 6 to 8
     - Q_prev

Each matrix is a 384-bit vector V of 16 entries, entry 4i + j (row i,
column j) at V[24(4i + j) +: 24] as {im[11:0], re[11:0]}; beat b of the
matrix carries V[128b +: 128]. Entries 5 and 10 straddle a beat boundary.

- s_axis_tuser is set on beat 0 of the first pair of a symbol and low on
  every other beat.
- s_axis_tlast is set on beat 8 and low on every other beat.
- After a core reset, beats are discarded until one with s_axis_tuser set,
  which is taken as beat 0.
- A beat with s_axis_tuser set always starts a new pair at beat 0; a
  partial pair before it is dropped.
- s_axis_tlast on a beat before beat 8 drops the partial pair, and the next
  beat is beat 0. Beat 8 without s_axis_tlast drops the pair, and beats are
  discarded up to and including the next beat with s_axis_tlast.
- Every dropped pair counts once in DROPPED. Beats discarded before the
  first s_axis_tuser after a reset are not counted, and a beat with
  s_axis_tuser that ends a discard adds no second count.
- A beat with both s_axis_tuser and s_axis_tlast in mid-pair drops two
  pairs: the partial one, and the new one that it starts and ends at beat 0.
- s_axis_tready is high while beats are being discarded.

Output stream
-------------

A result set is six beats on m_axis, in the order of the pairs' input.

.. list-table::
   :header-rows: 1

   * - beats
     - content
   * - 0 to 2
     - Q, a 384-bit vector as on the input, entries 12-bit
   * - 3 to 5
     - R and the header, a 384-bit vector H

R is 10 complex 14-bit entries, the upper triangle in row order: (0,0),
(0,1), (0,2), (0,3), (1,1), (1,2), (1,3), (2,2), (2,3), (3,3). Entry m is
at H[28m +: 28] as {im[13:0], re[13:0]}. After an exact the diagonal is
real and non-negative; after an update it is complex.

.. list-table:: Header bits
   :header-rows: 1

   * - bits
     - field
   * - H[280]
     - 1 for an exact, 0 for an update
   * - H[281]
     - the pair started a symbol
   * - H[292:282]
     - pair index within its symbol
   * - H[383:293]
     - zero

m_axis_tuser is set on beat 0 of a set whose H[281] is set, and
m_axis_tlast on beat 5. m_axis_tdata, m_axis_tlast and m_axis_tuser hold
while m_axis_tvalid is high and m_axis_tready is low. While m_axis_tvalid
is low they carry no beat and are not defined, except that m_axis_tlast
and m_axis_tuser are never unknown after a core reset.

Pass-through bus
----------------

fft_out_valid and fft_out_data are fft_in_valid and fft_in_data
registered at each clk edge, so a valid word has a latency of exactly one
cycle. The data flops have no enable and load at every edge, so
fft_out_data follows fft_in_data whether or not fft_in_valid is high. It is
defined only while fft_out_valid is high, and it is not reset.

fft_out_valid is low after every clk edge from the first one at which
rst_n is low through the second edge after rst_n rises. From the third
edge on it follows fft_in_valid again. A word offered at an edge in that
span is dropped. A word taken at the last edge before rst_n falls is still
presented for one cycle. An rst_n transition within a setup time of a clk
edge may act one edge later.

Registers
---------

The APB slave works on pclk with a 12-bit byte address. Accesses must be
word aligned; paddr[1:0] other than 0 completes with apb_pslverr. Every
access waits for the core domain and takes a few pclk cycles (6 with clk
at 0.889 ns, at most 10 when a core reset asserts during the access, or
when rst_n or presetn rose less than three pclk cycles before it);
apb_pready ends it, with apb_prdata for a read.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits and function
   * - 0x000
     - ID
     - RO
     - 0x51524401
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] RELOAD: load theta, mu^ and sigma^ from the INIT registers at
       the next symbol start; reads 1 until that symbol start clears it,
       and writing 0 before that start cancels it
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] engine busy, [14:8] committed pairs in the input buffer,
       [22:16] reserved output slots. The engine is busy while a dispatched
       pair has not yet been written to the output buffer. Pairs and sets
       waiting in the buffers do not count, so with 64 pairs in the input
       buffer and 64 sets in the output buffer STATUS reads 0x00404000.
   * - 0x00C
     - LANES
     - RO
     - LANES
     - [2:0] lane count
   * - 0x010
     - CYCLES_PER_PAIR
     - RW
     - 22
     - [5:0] CPP
   * - 0x014
     - PAIRS_PER_SYMBOL
     - RW
     - 1638
     - [10:0] NP, 1 or more
   * - 0x018
     - WINDOW_PER_PAIR
     - RW
     - 392
     - [9:0] WPP, cycles per pair in sixteenths
   * - 0x01C
     - ALLOWANCE
     - RW
     - 1536
     - [15:0] A, cycles
   * - 0x020
     - THETA_INIT
     - RW
     - 256
     - [15:0] initial theta, es units
   * - 0x024
     - MU_INIT
     - RW
     - 256
     - [15:0] initial mu^
   * - 0x028
     - SIGMA_INIT
     - RW
     - 128
     - [15:0] initial sigma^
   * - 0x02C
     - BETA
     - RW
     - 128
     - [8:0] forgetting factor in 256ths, 0 to 256
   * - 0x040
     - PAIRS_IN
     - RO
     - 0
     - committed pairs
   * - 0x044
     - EXACT_COUNT
     - RO
     - 0
     - pairs decided exact
   * - 0x048
     - UPDATE_COUNT
     - RO
     - 0
     - pairs decided update
   * - 0x04C
     - OVERFLOW_COUNT
     - RO
     - 0
     - pairs decided in the overflow state
   * - 0x050
     - EXHAUST_COUNT
     - RO
     - 0
     - pairs decided in the exhaustion state or past NP
   * - 0x054
     - THETA
     - RO
     - 0
     - [15:0] theta in use
   * - 0x058
     - DROPPED
     - RO
     - 0
     - pairs dropped by the input rules
   * - 0x05C
     - SYMBOLS
     - RO
     - 0
     - symbol starts seen
   * - 0x060
     - PAIRS_OUT
     - RO
     - 0
     - result sets sent

Counters are 32 bits and wrap. Writes to RO registers and accesses to
offsets not listed complete with apb_pslverr = 1 and change nothing; a read
with an error returns 0. RW fields read back as written, other bits as 0.
Configuration registers are latched by the budget unit at each symbol start,
so a write during a symbol acts from the next one.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB read of a counter in the cycle it counts
     - either value; the order is free
   * - write of CTRL.RELOAD and a symbol start in the same core cycle
     - the reload acts at the following symbol start
   * - APB write of a configuration register during a symbol
     - the new value acts from the next symbol start
   * - APB access while the core is in reset, or when the core reset
       asserts during it
     - apb_pslverr = 1, apb_prdata = 0, and no effect. An access completes
       normally if rst_n rose before the end of its setup phase, and fails
       as above if rst_n is still low one pclk cycle later. In between,
       either outcome can occur.
   * - presetn during an access
     - the access is abandoned; a write whose request had reached the core
       may or may not take effect
   * - a beat offered while rst_n is low or in the cycle it falls
     - not accepted: s_axis_tready is low
   * - m_axis_tready while rst_n is low
     - ignored: m_axis_tvalid is low
   * - fft_in_valid high at an edge while rst_n is low, or at the first
       two edges after rst_n rises
     - the word is dropped and fft_out_valid is low in the next cycle
   * - input-buffer write and dispatch read of the same SRAM
     - the write goes first and the read waits one cycle
   * - output-buffer write and packer read of the same SRAM
     - the write goes first and the read waits one cycle
   * - working-buffer write-back and a read of the same SRAM
     - the write-back goes first; a read and a write never share a cycle
   * - two results finishing in the same cycle
     - both are kept; they leave in input order
   * - an update and exact steps waiting for the lanes
     - the steps go first, and the update, with every result behind it,
       can wait until all 64 output slots are reserved
