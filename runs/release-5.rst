Release 1.3: the 100 MHz grade beside the 85 MHz block
======================================================

Release 1.3 adds ``seabed_ofdm_100``, the 1.2 RTL on the released outline
with the core clock at 10.0 ns (specification, section Speed grade at
100 MHz), and keeps ``seabed_ofdm`` at 85 MHz as released. The grade's trial
at placement and its SRAM clock plan are in ``runs/grade-100-place.rst``,
its SRAM paths in ``runs/grade-100-macro-paths.rst``. This record covers the
grade's whole sign-off, the runs on a clean checkout for both
configurations, and what was seen on the way.

The grade's layout
------------------

``make GRADE=100 route gds views`` at commit 00f4790 (working tree) ran
every stage from the grade's synthesis to the checked views in about
four minutes: no global-route overflow, 0 router and 0 antenna violations,
and the ECO stage left the extracted layout unchanged (setup +0.572, hold
+0.101 ns in the flow's reading). ``make GRADE=100 signoff-timing`` gave
setup +0.637 and hold +0.063 ns in 7 min 52 s (run ``grade-100-timing``),
so no repair beyond the flow's own was needed. The routed picture is
``doc/layout_100.png``.

The grade's whole sign-off
--------------------------

``make GRADE=100 signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran on that
build (commit 0fccf28, run ``grade-100-signoff``) from 00:49 to 02:09 on
2026-12-22, beside the power fault of ``runs/faults-2.rst`` and the kit's
extra DRC rules. The whole run::

    SIGNOFF PASS seabed_ofdm_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``faults`` is not applicable outside a release run, and ``record`` wrote the
grade's 23 figures to ``runs/signoff.csv``. Its notes: the bench's runs
took 55 s (over the 40 s guideline), and the ``sdc`` check noted that the
grade's design file named ``constraints/func.sdc`` as the flow's SDC. That
entry of ``designs/seabed_ofdm_100.json`` now names the grade's own SDC
(commit 407c39e), and the release runs below were made after it.

The own checks and the pairing runs on the grade's final netlist::

    PASS  scan flush of build/seabed_ofdm_100/seabed_ofdm.v, 9 chains, 5 s
    PASS  8363 of 8387 flops behind a clock gate, 99.71 % (at least 90 %)
    xcheck on build/seabed_ofdm_100/seabed_ofdm.v: pass
    idle      PASS  2132.6-202130.0            20000   100.0%      0.3846   0.0860    0.0066    0.2920    0.0095
    siso4     PASS  1447530.0-3507530.0       206000   100.0%     11.6200   6.9800    1.1800    3.4600    1.7400
    workload  PASS  3144020.0-5204020.0       206000   100.0%     46.5700  27.2000    8.1700   11.2000   27.6000
    PASS  idle / full load 0.8 % (at most 15 %)
    PASS  siso4 / full load 25.0 % (at most 40 %)
    FLOORPLAN CHECK PASSED
    pairing on build/seabed_ofdm_100/seabed_ofdm.v ...: pass      (29 of 29)

The view check passed with 22 items, and ``make GRADE=100 reset-tree``
gave a core reset recovery slack of 6.000 ns at the slow corner and
removal slack of 0.400 ns or more at every corner, with the bound now at
10.0 ns.

The timing figures of the whole run, in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - setup, func
     - +0.637 (2048x64 read, ``u_chain1.u_buffer.u_buf1``)
     - +2.404
     - +3.010
   * - hold, func
     - +0.282
     - +0.168
     - +0.063
   * - setup and hold, shift
     - +25.822, +0.322
     - +26.449, +0.168
     - +26.814, +0.063
   * - port registers' clock arrival from the mean, core clock
     - 0.045
     - 0.082
     - 0.081

Clock slew 61 ps at most, IR drop 0.052 % (VDD) and 0.033 % (VSS), 38.58 mW
in the sign-off's own workload at the typical corner, 53,494 cells (57,761
with synthesis buffers).

A clean checkout
----------------

``git clone`` of the repository into ``/work/release5`` at commit 6ed5f5b,
with ``build`` a link to an empty folder under ``/var/cache``, rebuilt the
85 MHz block (``make route gds views``, 4 min 33 s) and then the grade
(``make GRADE=100 route gds views``, 4 min 26 s), both from the RTL. The
clone was then brought to commits b3708a1 and 9a5cead, which change no
input of either build (CI steps, run tables, the grade's design file), so
nothing was rebuilt.

* The 85 MHz build's synthesized netlist, final netlist and final DEF equal
  release 1.2's byte for byte (SHA-256, against the 1.2 build), and so do
  its flow SPEF and LEF abstract.
* The grade's synthesized netlist, final netlist, final DEF, flow SPEF, LEF
  abstract, maximum-RC SPEF and slow and fast Liberty views equal those of
  the working tree's build that the whole run judged.
* The GDS files differ in more than their date stamps (see below): KLayout's
  layout comparison reports a difference, also with cells matched by
  content. A name-blind signature (each cell's shapes by layer and its
  instances by their masters' signatures, hashed from the leaves up, in a
  script under ``/var/cache`` outside the project) is the same for both
  grade GDS files, and differs for the 85 MHz GDS. The 85 MHz GDS of the
  clone has the size of 1.2's.

``make signoff`` (85 MHz)
-------------------------

From 01:52 to 03:22 (89 min 45 s, six jobs, beside the grade's runs and the
extra DRC rules), on the clone at b3708a1::

    SIGNOFF PASS seabed_ofdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  scan flush of build/seabed_ofdm/seabed_ofdm.v, 9 chains, 9 s
    PASS  8363 of 8387 flops behind a clock gate, 99.71 % (at least 90 %)
    xcheck on build/seabed_ofdm/seabed_ofdm.v: pass
    idle      PASS  2132.6-237409.3            20000   100.0%      0.3234   0.0768    0.0066    0.2400    0.0095
    siso4     PASS  1553377.4-3976761.4       206000   100.0%      9.9300   5.9300    1.0300    2.9700    1.4800
    workload  PASS  3400007.8-5823391.8       206000   100.0%     40.0300  23.0000    7.1200    9.9100   23.5000
    PASS  idle / full load 0.8 % (at most 15 %)
    PASS  siso4 / full load 24.8 % (at most 40 %)
    FLOORPLAN CHECK PASSED

and 29 of 29 pairing runs pass on the final netlist. The ``record`` check
passed 25 of 25 figures against 1.2's rows: setup +1.907 ns, hold
+0.055 ns, 35.12 mW.

The release runs
----------------

``signoff run signoff/seabed_ofdm_100.toml --release -j 4`` on the clone
at 9a5cead, from 02:42:52 to 04:00:43 (78 min)::

    PASS  faults       8 of 8 items passed, 445 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS seabed_ofdm_100: 31 passed; not applicable: frozen, rebuilt, levels

``signoff run signoff/seabed_ofdm.toml --release -j 4`` on the same clone,
from 02:58:29 to 04:16:18 (78 min)::

    PASS  faults       8 of 8 items passed, 398 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS seabed_ofdm: 31 passed; not applicable: frozen, rebuilt, levels

At the release bars, by the design's bench alone:

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - 85 MHz
     - 100 MHz
   * - lines
     - 90 %
     - 100 % (1,585 of 1,585)
     - 100 % (1,585 of 1,585), at 10.0 ns
   * - branches
     - 90 %
     - 99.9 % (917 of 918)
     - 99.9 % (917 of 918)
   * - mutants over all modules
     - 26 of 30
     - 26 of 30 (survivors 2, 15, 23, 26)
     - 26 of 30 (the same survivors)
   * - mutants in control logic
     - 14 of 20
     - 17 of 20 (survivors 90, 92, 100)
     - 17 of 20 (the same survivors)
   * - faults
     - every entry caught
     - 8 of 8
     - 8 of 8, with the grade's build and ``make GRADE=100``
   * - bench processor time
     - about 40 s
     - 56 s
     - 57 s

The survivors are RTL mutants, the same in both draws, and ``make
mutant-proofs`` proves each to change no output (``tests/mutants/README.rst``).
The grade's faults found the core reset's bypass multiplexer by its
connection (``tests/faults/core_reset_mux.py``), and every fault printed
the words that its entry expects::

    scan_link_cut                'chain 4: 986 flops, 1050 bits checked, 514 wrong'
    clock_gates_bypassed         'FAIL  0 of 8387 flops behind a clock gate'
    core_reset_root_open         'xcheck on build/seabed_ofdm_100/seabed_ofdm.v: FAIL'
    xcheck_valid_unreset         'xcheck: FAIL'
    macro_turned_register_moved  'FLOORPLAN CHECK FAILED: 6'
    lef_pin_layer                'symbol_strobe on Metal4'
    resistive_reset_root         'FAIL  slow u_core_rst: recovery slack'
    pairing_dropped_tag          'pairing verilator discarded_partner_outstanding: FAIL'

The grade's own checks on the clean checkout
--------------------------------------------

``make GRADE=100 pairing-netlist`` on the clone: 29 of 29 pass (03:11 to
03:18). ``make GRADE=100
own-checks`` on the clone, from 03:22:43 to 04:36:38, gave the same figures
as the whole run's own checks::

    PASS  scan flush of build/seabed_ofdm_100/seabed_ofdm.v, 9 chains, 2 s
    PASS  8363 of 8387 flops behind a clock gate, 99.71 % (at least 90 %)
    xcheck on build/seabed_ofdm_100/seabed_ofdm.v: pass
    idle      PASS  2132.6-202130.0            20000   100.0%      0.3846   0.0860    0.0066    0.2920    0.0095
    siso4     PASS  1447530.0-3507530.0       206000   100.0%     11.6200   6.9800    1.1800    3.4600    1.7400
    workload  PASS  3144020.0-5204020.0       206000   100.0%     46.5700  27.2000    8.1700   11.2000   27.6000
    PASS  idle / full load 0.8 % (at most 15 %)
    PASS  siso4 / full load 25.0 % (at most 40 %)
    FLOORPLAN CHECK PASSED

The port registers' clock arrival is judged by the sign-off's ``clocks``
check (above), not by an own check.

Seen on the way
---------------

* The first grade release run was stopped by the kernel's out-of-memory
  killer at 02:37, 44 minutes in, after ``lvs`` had passed. Beside it ran
  the clean checkout's ``make signoff``, the extra DRC rules, the grade's
  own checks, and a second whole 85 MHz sign-off in the working tree that
  ``make -n signoff`` had started: the recipe's lines that call make run
  even under ``-n``. That run was stopped, and the release run started again at 02:42 and passed.
* The GDS that ``flow/gds.py`` writes names the subcells that the two SRAM
  layouts share in an order that varies from run to run: it copies the
  masters from a Python set, so which copy gets the ``$1`` suffix follows
  the interpreter's string hashing. The two grade builds differ so in
  their GDS. Their name-blind signatures are equal. The merge was left unchanged in this release,
  since both release runs judged GDS files written by it; sorting the
  masters would make it repeat.
* CI on a fresh clone of commit 353cea4 passed in 950 s (10 steps, 0
  failed) with an empty ``HOME``, from 04:18 to 04:34, beside the grade's
  own checks on the clone and the extra DRC rules; the grade's function step
  took 215 s beside the others.
* CI on the commit handed in first at this release failed after 936 s in
  its ``function`` step: the ``lock`` check found six files of
  ``tests/cases/siso4`` changed. The ``cases`` step, which runs beside it,
  wrote ``model/gen_cases.py``'s output over ``tests/cases`` while the lock
  check hashed them. Since commit a3b1d72 the step writes the regenerated
  cases into ``build/ci/cases`` and compares them with ``diff -r``, leaving
  the committed files untouched; on a copy with one altered file the step
  failed (exit 1). CI on a fresh clone of a3b1d72 with an empty ``HOME``
  passed, 10 steps and 0 failed, in 963 s (06:33 to 06:49 on 2026-12-22);
  on a fresh clone of df9c70f, on the machine that replaced that one, it
  passed in 565 s (08:28 to 08:37), 10 steps and 0 failed.
