Steady source at LANES = 3, 4 and 5
===================================

The bench's steady run was built at each lane count on the RTL, bench and
case generator of commit a6ffddb, to test the bound of the specification's
section "Backlog under a steady source". The cases were generated for the
lane count and the lane-count check's top was used, as that check builds
it, with the steady run added::

    python3 model/gen_cases.py --lanes L --out CASES
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module lanes_tb -GLANES=L -Mdir OBJ -o sim \
      rtl/model/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_L.v rtl/*.sv \
      tb/qrd_bench.sv tests/lanes/lanes_tb.sv
    OBJ/sim +test=steady +casedir=CASES +period_ns=0.889

The case is the committed one's recipe: a changing channel of 1,024 pairs
(each H_new unrelated to H_prev) and then a static channel of 1,638 pairs,
registers at their reset values, output always ready, one pair offered
every 24.53 cycles. These runs are not part of any committed check; the
committed steady run is at LANES = 3 only, and the lane-count check does
not run it.

.. list-table:: Largest delay of a pair's beat 0 against its schedule, cycles
   :header-rows: 1

   * - LANES
     - D
     - changing channel
     - static channel
     - bound of the specification, changing / static
     - bench verdict
   * - 3
     - negative
     - 1 (pair 0)
     - 1 (pair 1024)
     - 300 / 200
     - BENCH PASS
   * - 4
     - 2,834
     - 3,064 (pair 683)
     - 167 (pair 1024)
     - 3,134 / 200
     - BENCH FAIL against the case's 3,034
   * - 5
     - negative
     - 1 (pair 0)
     - 1 (pair 1024)
     - 300 / 200
     - BENCH PASS

At LANES = 4 the exacts end at pair 614 and the worst pair is 683, 69
pairs later, 30 cycles over D + 200 and 70 cycles within D + 300. The
static symbol's first pair still waits 167 cycles, the changing symbol's
backlog not yet drained.

Weaknesses of the bench found here
----------------------------------

- The case generator adds 200 cycles to D for the changing channel
  (model/gen_cases.py, DELAY_MARGIN), not the specification's 300. At
  LANES = 3 this is the stricter figure; a steady run at LANES = 4 would
  fail on it, as above.
- The bench swaps the two bounds when the static symbol comes second,
  with ``bound = '{bound[1], bound[0]}``. Both Verilator 5.046 and Icarus
  assign it element by element, so both symbols get the changing
  channel's bound: 3,034 for the static channel at LANES = 4 in the run
  above. At LANES = 3 both bounds are 200 and the committed run is
  unaffected.

Neither is changed here; both are listed in the README's open items.
