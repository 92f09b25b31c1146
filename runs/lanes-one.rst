The bench at one lane
=====================

``LANES`` = 1 is inside the accepted range but had never been simulated,
and the sign-off's bench cannot override a parameter. ``make -f tools/sim.mk
sim-lanes1`` copies the RTL into the build folder, sets the top's ``LANES``
default to 1 there, and runs the bench with ``+lanes=1``, which gives it the
one-lane figures D = 8,320 and a pass budget of 8,296 cycles. The committed
RTL is not changed.

Eighteen runs were taken in Verilator and in the simulator: ``siso4``,
``idle``, ``latency``, ``strobe``, ``regs``, ``core_reset``,
``fabric_reset``, ``pilots``, ``errors``, ``mimo_align``, ``patterns``, the
six wake-up runs, and ``ten_passes``, a MIMO case with the iteration limit
at 10, the pass count that fits a symbol at one lane. The workload run was
left out, since its 16 passes do not fit a symbol at one lane. Every run
passed in both simulators; Verilator took 37.8 s for all of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Figures printed by the bench
   * - ``siso4``
     - pass_cycles 8,254, symbol_cycles 49,406, L 4 to 4, D 8,320 to 8,320
   * - ``ten_passes``
     - pass_cycles 8,254, symbol_cycles 98,942, L 4 to 4, D 8,320 to 8,320
   * - ``latency``
     - L 4 to 4, D 8,320 to 8,320
   * - every other run with releases
     - D 8,320 to 8,320

The bench rejects a mismatch: the one-lane RTL without ``+lanes=1`` fails on
PASS_MAX 8,254 and on D, and the two-lane RTL with it fails on D.

Weak points: in ``ten_passes`` the tenth pass starts before the strobe and
ends after it, so ten passes fit only because a strobe lets a running pass
finish; the bench's strobe period is 103,000 cycles against the symbol's
103,101. The lower bound of the pass-length check stays at 4,096 cycles at
one lane, which says little there. Mutants, coverage and gate-level runs
were not taken at one lane.
