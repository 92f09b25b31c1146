Release 1.2 at the release bars
===============================

Release 1.2 was signed off by ``make signoff`` (``runs/release-3.rst``),
whose coverage and mutants checks also count the wake-up and late-symbol
benches. A hand-off is judged at the release bars, where nothing may be
open and only the design's own bench (design.json, at most twelve runs)
counts. This record covers the release run, the changes to the bench and
the checks that it needed, and the final runs on a clean checkout. The RTL,
constraints, synthesis script and layout scripts are those of 136b4eb.

The release run, read first
---------------------------

``signoff run signoff/seabed_ofdm.toml --release`` ran first on the 1.2
database in the working tree (commit 97cb6db, run ``release0``, six jobs,
beside the kit's extra DRC rules). It gave SIGNOFF PASS with 30 checks, and
``faults`` not applicable, since no fault was listed. It held nothing
against the release. Its notes were these:

* The bench's twelve runs took 47 s, and the sign-off warns above 40 s.
* Coverage by the design's bench alone was 100 % of lines and 99.9 % of
  branches. Mutants by the design's bench alone were 26 of 30 over all
  modules and 15 of 20 in control logic, with survivors 2, 15, 23 and 26,
  and 90, 92, 100, 101 and 106.
* The kit's extra DRC rules are left out of a release of over 10,000 cells.
* The own checks had never been planted with a fault by the sign-off.

So the bars were met before any change. The work below closes what the run
listed as survivors and what it could not see.

Changes
-------

* The bench runs several cases in one run (``+test=a+b``). Between two cases
  both resets are asserted, the stream agents, strobe list, AXI knobs,
  CONTROL shadow and port watch are cleared, and the next case starts with
  its own power-up. The SRAMs keep their contents and the cycle count runs
  on. The six wake-up cases, the six late-symbol cases and two new pairing
  cases now run inside the twelve runs of design.json. The wake-up and
  late-symbol benches and ``tests/pairing`` stay in CI and in ``make
  signoff`` with all their runs.
* Control survivors 101 and 106 are caught by the bench cases
  ``case_discarded_partner_outstanding`` and ``case_misplaced_first_chain1``
  (``tb/pairing_cases.svh``), written from the pairing runs that caught them.
  ``make bench-pairing-mutants`` shows each failing on its mutant and
  passing on the RTL.
* Control survivors 90, 92 and 100 change no port or register that the
  specification defines. ``make mutant-proofs`` now proves each by
  k-induction, with a must-fail run on an output-changing mutation beside
  each proof (``tests/mutants/README.rst``). The proofs of survivors 23 and
  26 (harnesses ``mutant22`` and ``mutant25``) now leave the SRAM reads free
  instead of tying them to zero.
* Eight ``[[fault]]`` entries with ``release = true`` plant a fault for the
  scan flush, the gated-flop count, both four-state reset checks, the
  floorplan check, the view check, the reset-tree check and the pairing
  judge. The power-shares check takes over an hour on a clean netlist, so
  its fault is recorded once in ``runs/faults-1.rst`` instead.
* The reset-tree check could not fail: its status was that of ``tee``. It
  now fails on negative recovery or removal slack, or on a clear with no
  timed path, at any corner.

Final runs
----------

``make signoff`` ran on a fresh clone of commit 6b556bc beside the working
tree, with ``build`` a link to an empty folder under ``/var/cache``, from
20:21 on. It rebuilt every stage from the RTL to the GDS and the hand-off
views (view check PASS, 22 items) in 10 minutes. As soon as the GDS and the
views were there, ``signoff run signoff/seabed_ofdm.toml --release -j 6``
started on that same build, from 20:32 to 21:36 (64 minutes), beside the
rest of ``make signoff``. The chained runs are seen to fail where they
should: the release run's draw has control mutants 101 and 106 caught in
the second case of their runs.

The release run::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  grid         7 of 7 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      12 of 12 items passed
    PASS  coverage     12 of 12 items passed
    PASS  power        4 of 4 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS seabed_ofdm: 31 passed; not applicable: frozen, rebuilt, levels

At the release bars the design's bench alone gives:

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Release run
   * - lines
     - 90 %
     - 100 % (1,585 of 1,585)
   * - branches
     - 90 %
     - 99.9 % (917 of 918; not the scan-mode arm of the
       reset synchronizer's output, ``reset_sync.v`` line 23)
   * - mutants over all modules
     - 26 of 30
     - 26 of 30; survivors 2, 15, 23 and 26, each proven by ``make
       mutant-proofs`` or the equivalence checker (15); 11 and 16 proven
       equivalent and 17 set aside by the sign-off
   * - mutants in control logic
     - 14 of 20
     - 17 of 20; 101 and 106 caught by the pairing cases, survivors 90, 92
       and 100 proven
   * - faults
     - every entry caught
     - 8 of 8, 493 s

The twelve runs took 57.7 s of processor time in the release run, with
the machine loaded by the whole sign-off and the DRC runs beside it:

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
   * - ``regs``
     - 8.3
   * - ``workload``
     - 6.6
   * - ``mimo_align+misplaced_first_chain1``
     - 6.6
   * - ``siso4+late_start+late_mimo``
     - 5.7
   * - ``fabric_reset+wake_reset``
     - 5.4
   * - ``core_reset+late_reset``
     - 5.2
   * - ``idle+wake_together+wake_alone+wake_axi``
     - 4.3
   * - ``latency+wake_window``
     - 4.3
   * - ``strobe+late_clear``
     - 4.1
   * - ``pilots+wake_mimo+late_partner``
     - 3.2
   * - ``patterns+discarded_partner_outstanding``
     - 2.3
   * - ``errors+late_disable``
     - 1.9

That is over the sign-off's guideline of 40 s. The wake-up and late-symbol
cases add about 17 s, the pairing cases about 3 s, and no case was dropped
or shortened to save time.

Same layout as 1.2
------------------

The clean build's synthesized netlist, final netlist, final DEF, SPEF and
LEF equal those of the 1.2 build in the working tree byte for byte (SHA-256).
The GDS files differ in 2,736 bytes, the date stamps of the library and its
structures; KLayout's layout comparison finds their content identical. The
routed picture in ``doc/layout.png`` therefore stands for this build too.

``make signoff``
----------------

``make signoff`` ran twice in the same clone. The first call, from 20:21,
built everything, and its own checks and the 29 pairing runs on the final
netlist passed, but the kernel's out-of-memory killer stopped its whole
sign-off (6.9 GB) at 21:40, when CI started beside it, the release run, the
DRC runs and the own checks' activity runs (exit 2 after 5,396 s). The
second call, from 21:52 to 23:12 (80 minutes), found every stage's inputs
unchanged and rebuilt nothing but the view check, then ran the whole
sign-off at four jobs, the own checks and the pairing runs again::

    SIGNOFF PASS seabed_ofdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  scan flush of build/seabed_ofdm/seabed_ofdm.v, 9 chains, 3 s
    PASS  8363 of 8387 flops behind a clock gate, 99.71 % (at least 90 %)
    xcheck on build/seabed_ofdm/seabed_ofdm.v: pass
    idle      PASS  2132.6-237409.3            20000   100.0%      0.3234 ...
    siso4     PASS  1553377.4-3976761.4       206000   100.0%      9.9300 ...
    workload  PASS  3400007.8-5823391.8       206000   100.0%     40.0300 ...
    PASS  idle / full load 0.8 % (at most 15 %)
    PASS  siso4 / full load 24.8 % (at most 40 %)
    FLOORPLAN CHECK PASSED
    CHECK VIEWS: PASS, 22 items

and all 29 pairing runs passed on the final netlist. Without ``--release``
the coverage and mutants checks also count the wake-up and late-symbol
benches; their notes give the same figures by the design's bench alone as
the release run. The record check passed against ``runs/signoff.csv``,
whose figures this build repeats, so the file was not written again.

CI (``.ci/run``) on a fresh clone of commit 4381b8f, with an empty
``HOME``, passed its nine steps in 875 s while the sign-off and the DRC
runs loaded the machine. Its function step, which now builds and runs the
larger bench, took 873 s beside the other steps.

``signoff lock`` in the working tree passes, and ``signoff/pending`` is
empty.

Not run or not met
------------------

* ``signoff run --release`` leaves the kit's extra DRC rules out for a
  block of over 10,000 cells. ``make drc-extra`` ran them separately on
  this GDS and found no marker in 862 rules (``runs/drc-extra-3.rst``).
* The bench's processor time is over 40 s, as above. No run was shortened
  by an earlier strobe and a lower iteration limit, which the specification
  allows; that is where its time can be cut next.
* The power shares have no fault in the configuration (``runs/faults-1.rst``),
  and their limits have never been seen failing on a planted fault.
* Two fault scripts name nets of the 1.2 netlist (the core reset's bypass
  mux and the reset root's net). After a new synthesis they stop with an
  error, which fails the faults check, rather than plant nothing.
* ``make bench-pairing-mutants`` calls make from its recipe, so ``make -n``
  runs it too and empties its build folder.
