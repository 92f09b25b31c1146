Release 1.5: four RTL defects mended, laid out again at both grades
===================================================================

Release 1.5 mends four defects of the 1.4 RTL and lays the block out again
from synthesis at both grades, with every signal pin at its 1.4 position.
This record covers the defects and their runs, the layouts, the runs with
``--record`` that renewed ``runs/signoff.csv``, the release runs on a clean
checkout, the own checks and pairing runs on both final netlists, and what
was not run.

Defects and their tests
-----------------------

Release 1.4 had four defects. Each now has a run in the project's own
benches that fails on the 1.4 RTL (commit 5558fce) and passes on the 1.5
RTL. Runs of the release pairing bench check only the ports, so they also
run on both final netlists.

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause in the 1.4 RTL
     - Run
     - On the 1.4 RTL
   * - an early last that the input skid buffer takes while the buffer
       holds a symbol is acted on one drain late
     - the fill control looked at a waiting sample only when it consumed
       it, after the drain (``symbol_buffer``, fill control)
     - ``skid_early_last_first``, ``skid_early_last_gap`` (pairing)
     - ``strobe 2: gi1 sent nothing, the specification asks A2``, sequence
       A0/A0 A1/- -/A2 A3/A3 A4/A4 A5/A5
   * - two IFFT symbols in a row without a last leave the antennas a
       symbol apart
     - the discard after a missing last ended only at the next last
       (``symbol_buffer``)
     - ``two_missing_lasts`` (pairing)
     - ``strobe 4: gi1 sent nothing, the specification asks A3``, sequence
       A0/A0 A1/A1 A2/A2 -/- -/A3 A5/A4 A6/A5 ... A10/A9 -/-
   * - ``carrier_break`` set by a pause of ``carrier0_ready`` between
       symbols
     - a stall counted while the next symbol was in the inserter, four
       edges before its carrier 0 was taken (``pilot_inserter``, errors)
     - ``carrier_pause`` and ``carrier_break_edges`` (pairing)
     - ``STATUS 0 reads 00000801 after six symbols, expected 800``
   * - a core reset changes the kernel macros' pins between clock edges
     - the macro input registers took the asynchronous core clear
       (``kernel_store``)
     - ``make kernel-reset`` (its own bench, RTL only)
     - ``chain 0 kern 0: A_MEN A_WEN A_REN A_ADDR changed at 93994.060 ns,
       A_CLK last rose at 93982.596 ns, core_rst_n 0``, 6 faults on each of
       the four macros

A sixth pairing run, ``skid_early_last_second``, puts chain 0's early last
on A2's sample 1. With the bench's IFFT the skid buffer took exactly one
sample behind every fill, in every timing tried (gaps at samples 0, 1, 100
and 8189 to 8191 of A1), so that last is taken only after A1's drain. The
run accepts the outcome that the edge of that take implies, and it passes
on both RTLs. No run brings an early last in as the second waiting sample,
so that path of the mend is reached by no run. ``carrier_break_edges``
holds ``carrier0_ready`` low for one edge after carrier 0 of A1 and before
carrier 8191 of A3 are taken, and each stall must set ``carrier_break``,
so the narrower window still catches a break at both of its ends. The
kernel reset bench watches the pins on the RTL only, without delays, so it
shows the pins moving between edges but not the word that a real macro
would then write; it never cuts a register-bus read of the kernel.

All 35 pairing runs (29 earlier and six new) pass on the 1.5 RTL in
Verilator and in the four-state simulator (``make pairing-four-state``),
``make kernel-reset`` passes (no fault in
13,335 to 13,338 pin changes a macro), and the design's bench passes its
24 runs in Verilator.

The mends, one commit each (04e2c66, 36cb28d, 69f4336, 2d2c4f1, 5741f0d):

* The fill control looks at the first two waiting samples while a symbol
  is held. An early last among them ends the IFFT symbol at that edge
  (symbol end, tag, ``ifft_last_early``), and the samples up to it are
  dropped. A sample of the next symbol behind the last waits for the drain.
* The discard after a missing last counts its samples and ends at a last or
  after 8,192 samples, as a symbol with a tag of its own. A run of 8,192
  samples without a last sets ``ifft_last_missing`` again.
* ``carrier_break`` counts a stall from the edge that takes a symbol's
  carrier 0 to the edge that takes its carrier 8191, found from registered
  copies of the output valid, last and ready.
* The kernel store's macro input registers and its fetch sequence have no
  asynchronous clear. They go idle on the core reset taken through a
  ``sync_cell`` (``u_store_run``), two edges after it is asserted, and a
  register-bus access is served only once that level is released. Between
  the reset's assertion and that edge, the decision to serve a waiting
  register-bus access can be caught by the clear of the logic around it.
  The macro address then follows the waiting request while no access is
  issued, and the write data and mask load with every write request, so
  such a decision can only read, or write the word and data that its own
  request carries, which the retry after the SLVERR rewrites. The first
  mend (2d2c4f1) left the fetch sequence on the asynchronous clear; 5741f0d
  closes that.

Nothing else at the ports
-------------------------

``make trace-compare`` with release 1.4 (commit 5558fce) as the reference
and the RTL of commit 961e760: every port at every edge of both clocks in
the twelve bench runs and the 29 pairing runs that 1.4 already had::

    trace compare: reference 5558fce (...) (25 files, sha256 df4bfffab7fd14c3) against rtl/ at 961e760
    (25 files, sha256 f7874bcdf1733405): 41 runs, 41 equal, 0 differ, 0 in error; 38873471 edges compared; PASS

The six pairing runs added with 1.5 are left out of the comparison
(``tests/trace/trace.mk``), because they drive the defects. The RTL after
961e760 is unchanged.

Pins
----

Release 1.4's pin placer spread each port group along its stretch from the
netlist, so a new synthesis would have moved the pins again: a first build
of the 1.5 RTL at 85 MHz moved 386 of the LEF's 403 pins against 1.4. The
pin stage now reads a list of every signal pin's layer and shape
(``flow/pins/``), written by ``make pin-list`` (``flow/pin_list.tcl``) from
each grade's 1.4 final database, rebuilt from commit 5558fce in a worktree
of its own. The stage fails on a port that the list lacks and on a listed
port that the netlist lacks. In the 1.5 LEF of both grades all 403 pins
have the direction, layer and rectangle of the 1.4 LEF; only the antenna
figures differ, since they follow the routing.

Layouts
-------

``make views`` and ``make GRADE=100 views`` from the RTL, on the working
tree at commit fea88fd, each about a minute (``CHECK VIEWS: PASS, 22
items``). Figures from ``scripts/area_report.py`` and the flow's final
report:

.. list-table::
   :header-rows: 1

   * - Figure
     - 85 MHz, 1.4
     - 85 MHz, 1.5
     - 100 MHz, 1.4
     - 100 MHz, 1.5
   * - logic cells, flops
     - 37,229, 7,403
     - 37,274, 7,413
     - 37,596, 7,403
     - 37,579, 7,413
   * - synthesis buffers
     - 2,871
     - 2,955
     - 2,396
     - 2,361
   * - placed standard cells
     - 50,586
     - 50,777
     - 50,424
     - 50,535
   * - standard-cell area, placed, without fill (um2)
     - 889,814
     - 893,825
     - 888,381
     - 889,765
   * - flow's setup and hold after the ECO stage (ns)
     - +2.330 and +0.058 (1.5 RTL, pins from the placer)
     - +2.251, +0.081
     - +0.494 and +0.088 (1.5 RTL, pins from the placer)
     - +0.578, +0.092

The 1.4 columns hold the 1.4 release figures, except the last row, which
is the first 1.5 build before the pin list. The kernel store and the
symbol buffer grew by a few cells each; the remaining differences follow
from synthesis and placement.

SRAM paths (``make macro-paths``, ``make GRADE=100 macro-paths``, slow
corner with maximum RC and fast corner with minimum RC): the SRAMs lead
their read-capture registers by 0.949 to 1.061 ns at the slow corner and
0.388 to 0.441 ns at the fast one at 85 MHz, and by 0.993 to 1.102 ns and
0.401 to 0.444 ns at 100 MHz. The worst read setup is +2.272 ns at 85 MHz
and +0.604 ns at 100 MHz, both on chain 0's ``buf1``.

Runs with ``--record``
----------------------

``signoff run CONFIG -j 4 --record --only`` with every check but lock,
mutants, coverage, faults, frozen, rebuilt, levels and record, side by
side on the working tree at fea88fd (05:42 to 06:46)::

    SIGNOFF PARTIAL seabed_ofdm (not signed off): 26 passed; not applicable: record; not run: lock, coverage, mutants, frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL seabed_ofdm_100 (not signed off): 26 passed; not applicable: record; not run: lock, coverage, mutants, frozen, rebuilt, levels, faults

They wrote both grades' rows of ``runs/signoff.csv`` (commit b82e48a).
A first pair of these runs on the layouts before the pin list was stopped
once the pin list was made, since its figures would not have been the
release's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 85 MHz, 1.4
     - 85 MHz, 1.5
     - 100 MHz, 1.4
     - 100 MHz, 1.5
   * - setup slack, func slow (ns)
     - +2.297
     - +2.313
     - +0.599
     - +0.631
   * - hold slack, fast (ns)
     - +0.067
     - +0.067
     - +0.077
     - +0.042
   * - power on the workload (mW)
     - 26.51
     - 26.76
     - 29.12
     - 29.22
   * - synthesized cells with buffers
     - 40,102
     - 40,231
     - 39,994
     - 39,942
   * - cell area (sign-off, um2)
     - 889,584
     - 893,171
     - 888,513
     - 889,493
   * - port skew, clock slew
     - 0.103 ns, 81 ps
     - 0.120 ns, 82 ps
     - 0.099 ns, 80 ps
     - 0.097 ns, 83 ps
   * - IR drop
     - 0.054 %
     - 0.042 %
     - 0.043 %
     - 0.045 %

The 100 MHz hold slack fell from +0.077 to +0.042 ns, at the fast corner in
both modes; the flow's own figure is +0.092 ns.

Release runs on a clean checkout
--------------------------------

``git clone`` of the repository into ``/work/rel7`` at commit d8abbe6 on
2026-12-23, with ``build`` a link to an empty folder under ``/var/cache``.
``make signoff SIGNOFF_FLAGS=--release`` and ``make GRADE=100 signoff
SIGNOFF_FLAGS=--release`` from 06:47 each built its grade from the RTL to
the checked views (``CHECK VIEWS: PASS, 22 items`` for both) and ran the
release run, the own checks and the pairing runs on the final netlist side
by side. Both GDS files equal those of the working tree's build (SHA-256
a8bcb601... at 85 MHz, 37aa752a... at 100 MHz), which the kit's extra DRC
rules check (``runs/drc-extra-6.rst``).

The 100 MHz grade passed, 06:47 to 08:24::

    PASS  mutants      2 of 2 items passed, 4571 s
    PASS  faults       8 of 8 items passed, 227 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS seabed_ofdm_100: 31 passed; not applicable: frozen, rebuilt, levels

The 85 MHz block failed two planted faults::

    ERROR faults       6 of 8 items passed, 234 s
            error core_reset_root_open: the fault's build failed, which is no catch (...): AttributeError: 'NoneType' object has no attribute 'end'
            error resistive_reset_root: the fault's build failed, which is no catch (...): 0 multiplexers take the synchronizer's output in build/seabed_ofdm/views/seabed_ofdm_max.spef
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL seabed_ofdm (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

Both faults find the core reset's scan bypass multiplexer by the
synchronizer's output on its A0 pin. The 1.5 synthesis at 85 MHz maps that
multiplexer with the inputs swapped and the select inverted (A0 takes the
buffered ``core_rst_n``, A1 the second stage, S the inverted
``scan_mode``), so neither build found it, and the open-root script went on
with empty arguments. ``tests/faults/core_reset_mux.py`` now takes the
synchronizer's output on A0 or A1, and ``open_core_reset.sh`` stops when
the finder fails (commit d92e81f). Planted by hand on the 85 MHz build, the
open root fails ``make xcheck-netlist`` (``xcheck on ...: FAIL``) and the
resistive root fails the reset tree (``FAIL  slow u_core_rst: recovery
slack -11.563 ns``). The clone was brought to d92e81f, which changes the two
fault scripts and no build input, and nothing was rebuilt.

``signoff run signoff/seabed_ofdm.toml --release -j 4 --out
build/signoff/release`` on the clone at d92e81f, from 08:25:15 to 09:33:43
(run ``release-7``)::

    PASS  coverage     12 of 12 items passed, 2070 s
    PASS  mutants      2 of 2 items passed, 3877 s
    PASS  faults       8 of 8 items passed, 232 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS seabed_ofdm: 31 passed; not applicable: frozen, rebuilt, levels

``record`` compared the 25 figures with the rows that the runs with
``--record`` wrote, and every one recurs: setup +2.313 and +0.631 ns, hold
+0.067 and +0.042 ns, 26.76 and 29.22 mW.

At the release bars, by the design's bench alone:

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - 85 MHz
     - 100 MHz
   * - lines
     - 90 %
     - 99.8 % (1,586 of 1,589)
     - 99.8 % (1,586 of 1,589), at 10.0 ns
   * - branches
     - 90 %
     - 99.5 % (916 of 921)
     - 99.5 % (916 of 921)
   * - mutants over all modules
     - 26 of 30
     - 26 of 30 (survivors 2, 14, 23, 26)
     - 26 of 30 (the same survivors)
   * - mutants in control logic
     - 14 of 20
     - 17 of 20 (survivors 90, 92, 101)
     - 17 of 20 (the same survivors)
   * - faults
     - every entry caught
     - 8 of 8 (second run)
     - 8 of 8
   * - bench processor time, twelve runs (the simulator's own count)
     - about 40 s
     - 41.6 s, 29.9 s (first and second run)
     - 40.8 s

The lines and branches that the bench misses are the cut of an early last
behind a held symbol (``symbol_buffer`` lines 190 to 192, and the branch
at 190), the second-sample pop of the skid buffer (the branch at 103), and
``reset_sync``'s scan bypass, missed in 1.4 too. The pairing runs reach the
cut; no run reaches the second-sample pop. The survivors are the mutations
of 1.4, numbered 15 and 100 there, and ``make mutant-proofs`` proves on the
1.5 text that each changes no output; every must-fail run fails
(``PASS  every proof holds and every must-fail run failed``). Its chain
harnesses for survivors 2 and 100 had to read ``sync_cell.v``, which the
kernel store now instantiates (commit d04daec).

The ``rtl`` check passes and notes ``not a full proof: 378 of 24743
compare points rest on 20000 random cycles`` (380 at 100 MHz), the lanes'
``p_power`` bits, as in 1.4.

Own checks and pairing runs on both final netlists, from the same ``make
signoff`` targets:

.. list-table::
   :header-rows: 1

   * - Check
     - 85 MHz
     - 100 MHz
   * - scan flush, 9 chains
     - pass (864 flops on chains 0 to 6)
     - pass
   * - flops behind clock gates
     - 7,389 of 7,413, 99.68 %
     - 7,389 of 7,413, 99.68 %
   * - four-state reset check on the netlist
     - pass
     - pass
   * - idle and SISO shares of full load
     - 1.1 % and 24.2 % (0.278 and 6.38 of 26.35 mW)
     - 1.1 % and 23.1 % (0.345 and 7.06 of 30.56 mW)
   * - floorplan check
     - ``FLOORPLAN CHECK PASSED``
     - ``FLOORPLAN CHECK PASSED``
   * - pairing runs on the final netlist
     - 35 of 35
     - 35 of 35

CI
--

CI on a fresh clone of commit d92e81f with an empty ``HOME`` passed in
545 s (08:25:48 to 08:34:53), 11 steps and 0 failed, beside the 85 MHz
release run and the extra DRC rules. The commits after it change documents
and run records only.

Not run
-------

* ``make trace-compare`` compared only the runs that 1.4 already had; the
  six new pairing runs differ from 1.4 by design.
* The design's bench gained no run: its twelve runs are all in use and near
  the sign-off's 40 s guideline, so the new runs stand in the pairing bench
  and the kernel reset bench, outside the sign-off's bench, coverage and
  mutants.
* The kernel reset bench runs on the RTL only, without delays and without
  the SRAM model's timing checks.
* The functional ECO targets were not run; the layout ran from synthesis.
* ID still reads 0x5EB00102.
