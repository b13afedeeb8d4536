Mutants at a release
====================

At a release only the design's own bench counts (``signoff help
function``): the extra bench stall_gate_tb does not. The bars are 26 of
30 mutants over all modules and 14 of 20 in control logic.

Cause
-----

The own bench caught 25 of 30 over all modules on route4's RTL. Three of
the five survivors change only state that no port shows; the other two
were a clock gate's test enable and the sequencer's slot copy, which only
change clock activity inside the design.

What was done
-------------

- The bench's runs were brought up to the interface: bus data judged only
  while fft_out_valid is high, the ready run held to 20 to 30 % of cycles
  low (it reads 25.4 %), the workload run held to the 51.0 M pairs/s goal,
  and a run from random register values (``+verilator+rand+reset+2``),
  which passes once the SRAM wrapper's assertion waits for the core reset
  (commit fae952a).
- The stall-gate probe cannot move into the design's own bench: the
  design check refuses a ``bind`` there as reaching inside the design. It
  stays in the extra bench, which now also checks that every gate of the
  sequencer, the coefficient unit and the lanes clocks during a core
  reset.
- Each of the three survivors was worked through against the RTL to find
  a legal input sequence that shows it at the ports. None exists:

  - 5, ``sigma_hat_q[14]`` cleared in reset: sigma_hat is read only by the
    threshold's multiply, and the first symbol start after every core
    reset loads SIGMA_INIT before any threshold can run.
  - 32, ``drain_rows[64]`` stuck at 1: the bit is bit 0 of (x + 2) >> 2,
    which never carries into the kept bits.
  - 30, ``ready_pointer[0]`` stuck at 0: the pointer changes a pick only
    when the last granted context ties for furthest with another ready
    context. Write-back spacing, drains and loads at LANES = 3 always leave
    a grant between the rival becoming ready and that context becoming
    ready again, so the tie never forms. A copy of the sequencer that
    reported every tie saw 1,977 in 252 runs (the 12 bench runs and 240
    with random input gaps and output stalls), none with that context, and
    the mutant's port traces equalled the design's in 72 runs.

  ``signoff`` replaces a mutant that a proof shows to change no output;
  these three stayed undecided within its time and count as survivors.

Result
------

.. list-table::
   :header-rows: 1

   * - RTL
     - benches
     - all modules
     - control
   * - route4 (b128fee)
     - own and extra
     - 27 of 30
     - 17 of 20
   * - route4 (b128fee)
     - own only (release)
     - 25 of 30
     - 16 of 20
   * - 0ee8d1d
     - own and extra
     - 27 of 30
     - 20 of 20
   * - 0ee8d1d
     - own only (release)
     - 25 of 30
     - 17 of 20

The tool's own lines (``signoff run --only mutants -j 4`` on the merged
tree, 511 s)::

    PASS  mutants      2 of 2 items passed, 511 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 5 (all): rtl/qrd_budget.sv:755: u_budget.sigma_hat_q[14] stuck at 0 ...
            note: survivor 30 (all): rtl/qrd_sequencer.sv:926: u_sequencer.ready_pointer[0] stuck at 0 ...
            note: survivor 32 (all): rtl/qrd_sequencer.sv:245: u_sequencer.drain_rows[64] stuck at 1 ...
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

The whole check passes; a release run would read the first bar as missed
(25 of 30 against 26). Three well-founded attempts (a better bench, the
probe in the own bench, a directed search for each survivor) have not
closed it, so it stands as a release miss with this reason. The draw
and the RTL were not changed to remove a survivor.
