Releases 1.0.1 and 1.1
======================

``make signoff`` ran on a fresh clone of commit c501c75, with ``build`` a
link to an empty folder under ``/var/cache``. A first attempt on the clone
of commit 9ba82e0 built release 1.0.1 from the RTL to the GDS and its views
and then stopped, because the sign-off target named the ECO's GDS through a
variable that was set further down the Makefile. Commit c501c75 moves that
variable up and changes nothing else; the run went on in the same clone and
build folder, built the ECO (release 1.1) and its views (the view check
passed 22 items on each), and ran the two sign-off configurations and the
own checks of both netlists side by side, from 09:43 to 10:42.

The database of 1.0.1 is byte for byte the one of the working tree and of
the clean checkout of commit 994119e (``final.def`` SHA-256 7c17fc9a...), and
the ECO's is the working tree's (``b7056bb7...`` before the register names
were escaped, the same edit since).

Release 1.0.1 (``signoff/seabed_ofdm.toml``)
--------------------------------------------

::

    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     12 of 12 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    PASS  record       25 of 25 items passed
    SIGNOFF OPEN seabed_ofdm (not signed off): 28 passed; open: mutants;
      not applicable: lock, frozen, rebuilt, levels, faults

The clean clone has no locked folder beside it, so the lock check is not
applicable there; ``signoff lock`` in the working tree passes.

Release 1.1 (``signoff/seabed_ofdm_eco1.toml``)
-----------------------------------------------

::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 17 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        39 of 39 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     12 of 12 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  goals        8 of 8 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF OPEN seabed_ofdm_eco1 (not signed off): 29 passed; open: mutants;
      not applicable: lock, rebuilt, levels, faults

The ECO's figures: cells added 55, removed 17, resized 0, moved 0, nets
rerouted 188, against goals of 52 to 60, 0 and at most 230.

Own checks
----------

On the 1.0.1 netlist every own check passed::

    PASS  scan flush of build/seabed_ofdm/seabed_ofdm.v, 9 chains, 4 s
    PASS  8275 of 8299 flops behind a clock gate, 99.71 % (at least 90 %)
    xcheck on build/seabed_ofdm/seabed_ofdm.v: pass
    idle      PASS  2132.6-237409.3            20000   100.0%      0.2442 mW
    siso4     PASS  1553377.4-3976761.4       206000   100.0%      9.5500 mW
    workload  PASS  3400007.8-5823391.8       206000   100.0%     39.3900 mW
    PASS  idle / full load 0.6 % (at most 15 %)
    PASS  siso4 / full load 24.2 % (at most 40 %)

On the 1.1 netlist, with the patched bench, the same checks passed (scan
flush through all nine chains, 974 to 976 flops on the core chains; 8,279 of
8,303 flops gated, 99.71 %; four-state check; idle 0.245 mW, 0.6 %, and SISO
9.55 mW, 24.2 %, of 39.40 mW). The floorplan check on the ECO's routed
layout failed::

    FAIL  chain 0 reaches scan_out[0] 0 scan inputs after 156 flops
    ...
    FAIL  4655 scan flops on no chain
    FLOORPLAN CHECK FAILED: 8

It traced chains through buffers only, which suits the placed layout it was
written for, while the routed layout has inverter pairs on some scan links
(the scan flush, on the gates, had just passed). The check now follows
inverter pairs as well and passes on the same build, and it still fails on
the spoiled layout of ``make check-floorplan-fails``. So ``make signoff``
exited 2 on commit c501c75, on that check alone (fixed in commit 52c7542).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1
   * - setup WNS, func, slow / typical / fast
     - 1.901 / 3.235 / 3.822 ns
     - 1.901 / 3.235 / 3.821 ns
   * - hold WNS, fast
     - 0.048 ns
     - 0.049 ns
   * - shift, setup (slow) and hold (fast)
     - 25.658 / 0.048 ns
     - 25.658 / 0.049 ns
   * - port skew, clock slew, clock skew
     - 0.114 ns, 75 ps, 0.173 ns
     - 0.114 ns, 90 ps, 0.172 ns
   * - logic cells, with synthesis buffers, placed
     - 52,595, 57,306, 66,275
     - 52,719, 57,349, 66,313
   * - power on the workload (the sign-off's power check)
     - 34.73 mW
     - 34.74 mW
   * - L and D in every bench and gate-level run
     - 4 and 4,224
     - 4 and 4,224

Not run in this run: the kit's extra DRC rules (``drc-extra-2``), the
mutant proofs (``make mutant-proofs``, ``mutants-3``), the release-pairing
probes (``make probes``, 11 of 18 fail), and ``signoff run --release``.
