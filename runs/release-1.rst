Release 1.0
===========

``make signoff`` ran on a fresh clone of commit e283edf (release 1.0), with
``build`` a link to an empty folder under ``/var/cache``. It rebuilt every
stage from the RTL to the GDS and the hand-off views (the view check passed
22 items), then ran the whole sign-off at four jobs in 46 minutes. The
sign-off ends open, with the mutants check its only open item::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     12 of 12 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF OPEN seabed_ofdm (not signed off): 29 passed; open: mutants;
      not applicable: frozen, rebuilt, levels, faults

Mutants over all modules read 25 of 30 against 26, control 15 of 20
(``runs/mutants-2.rst``). ``signoff run --release`` on the same build fails
on that open item alone, as a release allows none; it leaves out the kit's
extra DRC rules, as at every release over 10,000 cells::

    FAIL  mutants      1 of 2 items passed
    SIGNOFF FAIL seabed_ofdm (not signed off): 29 passed; failed: mutants;
      not applicable: frozen, rebuilt, levels, faults

The project's own checks on the final netlist of this build::

    PASS  scan flush of build/seabed_ofdm/seabed_ofdm.v, 9 chains, 1 s
    PASS  8275 of 8299 flops behind a clock gate, 99.71 % (at least 90 %)
    xcheck on build/seabed_ofdm/seabed_ofdm.v: pass
    run       bench window ns                 cycles     pins    cells mW   seq mW   comb mW  clock mW   SRAM mW
    idle      PASS  2132.6-237409.3            20000   100.0%      0.2859   0.0767    0.0063    0.2030    0.0095
    siso4     PASS  1553377.4-3976761.4       206000   100.0%      9.6500   5.7600    1.0400    2.8500    1.4800
    workload  PASS  3400007.8-5823391.8       206000   100.0%     39.5200  22.7000    7.1900    9.6300   23.5000
    PASS  idle / full load 0.7 % (at most 15 %)
    PASS  siso4 / full load 24.4 % (at most 40 %)

``make signoff`` exited 0 after 100 minutes, most of the rest in the power
runs' activity simulation. An earlier clean checkout (commit 4b23259, which
differs from e283edf only in ``runs/signoff.csv``) built the same final
netlist, DEF and SPEF byte for byte and gave the same shares; its whole
sign-off failed only on the record check, since the bench's new latency
figures were not yet in ``runs/signoff.csv``, which e283edf adds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, func, slow / typical / fast
     - 1.926 / 3.112 / 3.744 ns
   * - hold WNS, func, fast
     - 0.051 ns
   * - setup and hold WNS, shift
     - 25.763 ns (slow), 0.057 ns (fast)
   * - clock skew, skew at port registers, clock slew
     - 0.142 ns, 0.090 ns, 75 ps
   * - logic cells, with synthesis buffers, placed
     - 52,595, 57,306, 66,251
   * - cell area, die area
     - 1,051,786 um2, 7,856,410 um2 (core 3,931.2 x 1,965.6 um)
   * - power on the workload, typical corner (sign-off's own check)
     - 34.8 mW, 9.4 mW of it in the SRAMs
   * - static IR drop
     - 0.041 % (0.49 mV)
   * - wire length
     - 4.24 m, Metal2 to Metal5
   * - DRC markers, LVS, antenna, router
     - 0, clean, 0, 0
   * - lines, branches covered
     - 100 %, 99.9 %

L and D in every bench run of the release, from the FIGURE lines that each
run printed:

======== ===== ========= ======== ========== ===========
Design   Runs  Cells     L        Releases   D
======== ===== ========= ======== ========== ===========
RTL      12    457,607   4 to 4   36         4,224
synth    48    1,830,428 4 to 4   144        4,224
final    48    1,830,428 4 to 4   144        4,224
======== ===== ========= ======== ========== ===========

The layout of this build is the one measured before: its final DEF is byte
for byte that of the earlier clean run of 4b23259 and of the working build,
whose GDS went to the extra DRC rules (``runs/drc-extra-1.rst``).

Not checked here: the kit's extra DRC rules (they did not finish, see that
record), metal density (no fill is drawn), the stricter antenna deck for the
SRAM pins, and IR drop from the chip's real supply points.
