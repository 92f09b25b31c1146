Release 1.2
===========

``make signoff`` ran on a fresh clone of commit 136b4eb, with ``build`` a
link to an empty folder under ``/var/cache``, from 14:50 to 16:47
(117 minutes). It rebuilt every stage from the RTL to the GDS and the
hand-off views (the view check passed 22 items), then ran the whole
sign-off at four jobs, the project's own checks on the final netlist and
layout, and the 29 pairing runs on the final netlist, side by side.

Release 1.2 is the symbol-pairing revision of the RTL (the specification,
sections Symbol pairing and Late-symbol flag), laid out again from
synthesis on the floorplan, pins, outline, reset trees and clock plan of
1.0.1, with the same constraints and synthesis script.

Sign-off
--------

::

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      12 of 12 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     12 of 12 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS seabed_ofdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The mutants check's notes name the survivors: 2, 15, 23 and 26 over all
modules, which ``make mutant-proofs`` proves to change no output, and 90,
92, 100, 101 and 106 in control logic. 101 and 106 are caught by the
pairing runs ``discarded_partner_outstanding`` and
``misplaced_first_chain1`` (``make pairing-mutants``), which the sign-off's
bench does not hold; 90, 92 and 100 have no better test
(``tests/mutants/README.rst``). The clean clone has no locked folder beside
it, so the lock check is not applicable there; ``signoff lock`` in the
working tree passes.

Every figure in the run's ``report.json`` equals that of run ``full12``
below, but the bench's processor time: 50.9 s here against 37.4 s there and
the guideline of 40 s. The machine ran the kit's extra DRC rules and the own
checks' activity simulations beside this run.

The same sign-off with ``--record`` had run in the working tree at commit
bccbabb (RTL, constraints and scripts as in 136b4eb; run ``full12``) with
SIGNOFF PASS, 29 checks, and wrote ``runs/signoff.csv``.

Own checks
----------

On the final netlist and layout every own check passed::

    PASS  scan flush of build/seabed_ofdm/seabed_ofdm.v, 9 chains, 4 s
    PASS  8363 of 8387 flops behind a clock gate, 99.71 % (at least 90 %)
    xcheck on build/seabed_ofdm/seabed_ofdm.v: pass
    idle      PASS  2132.6-237409.3            20000   100.0%      0.3234   0.0768    0.0066    0.2400    0.0095
    siso4     PASS  1553377.4-3976761.4       206000   100.0%      9.9300   5.9300    1.0300    2.9700    1.4800
    workload  PASS  3400007.8-5823391.8       206000   100.0%     40.0300  23.0000    7.1200    9.9100   23.5000
    PASS  idle / full load 0.8 % (at most 15 %)
    PASS  siso4 / full load 24.8 % (at most 40 %)
    FLOORPLAN CHECK PASSED

The power lines give the window in ns, the cycles, the share of pins
annotated, then the standard cells' total, sequential, combinational and
clock-tree power and the SRAMs' power, in mW, at the typical corner.

Pairing on the final netlist
----------------------------

All 29 pairing runs passed on ``build/seabed_ofdm/seabed_ofdm.v`` in four
states with the cells' models and no delays, L = 4 for every cell and
D = 4,224 for every release (``make pairing-netlist``).

Same database
-------------

The clean clone's ``final.def`` and final netlist equal the working tree's
byte for byte (SHA-256 966b9ae0... and 97d6e301...). The two GDS files have
the same records but for the date stamps of the library and its structures
(compared record by record), so the kit's extra DRC rules, started on the
working tree's GDS (``runs/drc-extra-3.rst``), judge the same layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``release-2``)
     - 1.2
   * - setup WNS, func, slow / typical / fast
     - 1.901 / 3.235 / 3.821 ns
     - 1.907 / 3.331 / 3.884 ns
   * - hold WNS, fast
     - 0.049 ns
     - 0.055 ns
   * - shift, setup (slow) and hold (fast)
     - 25.658 / 0.049 ns
     - 25.696 / 0.069 ns
   * - port skew, clock slew, clock skew
     - 0.114 ns, 90 ps, 0.172 ns
     - 0.078 ns, 74 ps, 0.126 ns
   * - logic cells, with synthesis buffers, placed
     - 52,719, 57,349, 66,313
     - 52,928, 57,658, 66,740
   * - registers
     - 8,303
     - 8,387
   * - wire length
     - 4.30 m
     - 4.33 m
   * - static IR drop, VDD
     - 0.045 %
     - 0.059 %
   * - power on the workload (the sign-off's power check)
     - 34.74 mW
     - 35.12 mW
   * - idle and SISO shares of full load (own check)
     - 0.6 % and 24.2 % of 39.40 mW
     - 0.8 % and 24.8 % of 40.03 mW
   * - flops behind a clock gate
     - 99.71 % (8,279 of 8,303)
     - 99.71 % (8,363 of 8,387)
   * - mutants, all and control
     - 25 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - L and D in every bench, gate-level and pairing run
     - 4 and 4,224
     - 4 and 4,224

The new tag queues take 149 and 146 cells, and the pass controllers
1,237 and 1,234.

Not run in this run: the kit's extra DRC rules (``drc-extra-3``), the mutant
proofs, ``make pairing-mutants``, the pairing runs on the RTL, and
``signoff run --release``. In the working tree on the same RTL and tests,
``make mutant-proofs`` passed (survivors 2, 22 and 25 of the 1.0 numbering,
now 2, 23 and 26, proven by k-induction, and every must-fail run failing),
the equivalence checker proved survivor 15 equal from reset and found the
difference of ``caught7``,
``make pairing-mutants`` caught control survivors 101 and 106, and all 29
pairing runs passed in Verilator (``make pairing``) and in the simulator
(``make pairing-four-state``). ``signoff run --release`` was not run.

CI
--

``.ci/run`` on a fresh clone of commit 4b9a400 passed every step in 922 s
with an empty ``HOME``, the function checks (bench, coverage and mutants,
at twelve jobs) taking 919 s beside the other steps, the pairing runs 251 s
of those. Run on commit 84a0705, with the steps in order, it had passed in
1,552 s, over the 20-minute limit.
