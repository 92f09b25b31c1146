Release 1.4: both grades from a clean checkout at the release bars
==================================================================

Release 1.4 is the area recovery of ``runs/area-1.rst`` and
``runs/area-2.rst`` at both grades: the same function at every port, cycle
for cycle, in 37,229 logic cells at 85 MHz and 37,596 at 100 MHz. This
record covers the runs on a clean checkout: the build from the RTL, the
release runs of both configurations, the own checks and the pairing runs on
both final netlists, the differences of the configurations from 1.3, and
what was seen on the way. The SRAM paths are in ``runs/macro-paths-1.4.rst``
and the kit's extra DRC rules in ``runs/drc-extra-5.rst``, both on the same
GDS files.

A clean checkout
----------------

``git clone`` of the repository into ``/work/rel6`` at commit bbbcdbd on
2026-12-22, with ``build`` a link to an empty folder under ``/var/cache``.
``make signoff SIGNOFF_FLAGS=--release`` (from 17:45:38) and ``make
GRADE=100 signoff SIGNOFF_FLAGS=--release`` (from 17:46:08) each built its
grade from the RTL to the checked views, about a minute and a half each
(``CHECK VIEWS: PASS, 22 items`` for both), and then ran the whole release
run, the own checks and the pairing runs on the final netlist side by side,
until 19:06. Beside them ran the kit's extra DRC rules on the working
tree's builds.

Every built file compared equals the working tree's build of the same
commit (SHA-256): for each grade the synthesized netlist, the final netlist
and DEF, the flow's SPEF, the GDS, the LEF abstract, the minimum- and
maximum-RC SPEF, the three Liberty views and the functional SDC. The GDS
merge now repeats byte for byte (commit 860e628), so the extra DRC rules
and the SRAM path reports judged the same bytes as the release runs.

First release runs, at bbbcdbd
------------------------------

::

    PASS  faults       8 of 8 items passed, 225 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS seabed_ofdm: 31 passed; not applicable: frozen, rebuilt, levels

    ERROR faults       7 of 8 items passed, 217 s
            error lef_pin_layer: the fault's build failed, which is no catch (...): no output
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL seabed_ofdm_100 (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

The fault ``lef_pin_layer`` moves ``symbol_strobe``'s pin shape to another
layer in the LEF abstract. Its script replaced Metal2 by Metal4 and refused
when nothing changed. In the 100 MHz grade's 1.4 layout the pin placer put
``symbol_strobe`` on Metal4 (at x = 1,644.86 um, against Metal2 at
1,645.82 um in the 85 MHz layout), so the build refused and the fault was
not planted. The script now moves the shape from Metal2 or Metal4 to
Metal5, which the pin placer never uses, and both configurations expect
``symbol_strobe on Metal5`` (commit 5558fce). ``make check-views-fails``
uses the same script, and fails six items at both grades with ``symbol_strobe
on Metal5 at (...) has no pin shape in the GDS`` among them; on a LEF whose
pin is already on Metal5 the script prints why and exits 1.

The pin's move to Metal4 is one case of a wider finding (section Pins).

Release runs, at 5558fce
------------------------

The clone was brought to commit 5558fce, which changes the fault's script,
the two configurations' expected message, ``check-views-fails`` and a
document; no build input changed and nothing was rebuilt.

``signoff run signoff/seabed_ofdm.toml --release -j 4 --out
build/signoff/release`` from 19:33:16 to 20:45:28 (72 min), and ``signoff
run signoff/seabed_ofdm_100.toml --release -j 4 --out
build/signoff/seabed_ofdm_100/release`` from 19:32:56 to 20:47:44 (75 min),
side by side on the clone (run ``release-6``)::

    PASS  mutants      2 of 2 items passed, 4239 s
    PASS  faults       8 of 8 items passed, 243 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS seabed_ofdm: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  mutants      2 of 2 items passed, 4074 s
    PASS  faults       8 of 8 items passed, 251 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS seabed_ofdm_100: 31 passed; not applicable: frozen, rebuilt, levels

``record`` compared each grade's 25 figures with its rows of
``runs/signoff.csv``, written by the whole runs of ``runs/area-2.rst``, and
every figure of the first runs above recurs: setup +2.297 and +0.599 ns,
hold +0.067 and +0.077 ns, 26.51 and 29.12 mW.

At the release bars, by the design's bench alone (both runs):

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - 85 MHz
     - 100 MHz
   * - lines
     - 90 %
     - 100 % (1,573 of 1,573)
     - 100 % (1,573 of 1,573), at 10.0 ns
   * - branches
     - 90 %
     - 99.9 % (913 of 914)
     - 99.9 % (913 of 914)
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
     - 8 of 8
   * - bench processor time, twelve runs (the simulator's own count, first
       and second run)
     - about 40 s
     - 36.0 s, 37.0 s
     - 37.4 s, 30.5 s

The survivors are those of 1.3, and ``make mutant-proofs`` proves those
that change no output on the 1.4 text (``runs/area-2.rst``). The faults
printed the words that their entries expect::

    xcheck_valid_unreset         'xcheck: FAIL'
    scan_link_cut                'chain 4: 863 flops, 927 bits checked, 444 wrong'
    core_reset_root_open         'xcheck on build/seabed_ofdm/seabed_ofdm.v: FAIL'  (the grade: build/seabed_ofdm_100/...)
    clock_gates_bypassed         'FAIL  0 of 7403 flops behind a clock gate'
    lef_pin_layer                'symbol_strobe on Metal5'
    macro_turned_register_moved  'FLOORPLAN CHECK FAILED: 6'
    resistive_reset_root         'FAIL  slow u_core_rst: recovery slack'
    pairing_dropped_tag          'pairing verilator discarded_partner_outstanding: FAIL'

The own checks and the pairing runs
-----------------------------------

``make signoff`` ran them on the clone at bbbcdbd beside the first release
runs, on the same final netlists and layouts. 85 MHz::

    PASS  scan flush of build/seabed_ofdm/seabed_ofdm.v, 9 chains, 3 s
    PASS  7379 of 7403 flops behind a clock gate, 99.68 % (at least 90 %)
    xcheck on build/seabed_ofdm/seabed_ofdm.v: pass
    idle      PASS  2132.6-237409.3            20000   100.0%      0.3307   0.0761    0.0046    0.2500    0.0095
    siso4     PASS  1553377.4-3976761.4       206000   100.0%      6.1060   2.6400    0.7260    2.7400    1.4800
    workload  PASS  3400007.8-5823391.8       206000   100.0%     25.9700  12.0000    4.8600    9.1100   23.5000
    PASS  idle / full load 1.3 % (at most 15 %)
    PASS  siso4 / full load 23.5 % (at most 40 %)
    FLOORPLAN CHECK PASSED

100 MHz::

    PASS  scan flush of build/seabed_ofdm_100/seabed_ofdm.v, 9 chains, 4 s
    PASS  7379 of 7403 flops behind a clock gate, 99.68 % (at least 90 %)
    xcheck on build/seabed_ofdm_100/seabed_ofdm.v: pass
    idle      PASS  2132.6-202130.0            20000   100.0%      0.3540   0.0854    0.0046    0.2640    0.0095
    siso4     PASS  1447530.0-3507530.0       206000   100.0%      7.1990   3.1200    0.8090    3.2700    1.7400
    workload  PASS  3144020.0-5204020.0       206000   100.0%     30.3500  14.2000    5.5500   10.6000   27.6000
    PASS  idle / full load 1.2 % (at most 15 %)
    PASS  siso4 / full load 23.7 % (at most 40 %)
    FLOORPLAN CHECK PASSED

The pairing runs on each grade's final netlist: 29 of 29 pass. Power in mW
at the typical corner from the bench's activity; the columns after the
total are the internal, switching, leakage and clock shares as the power
shares check prints them.

Timing and layout
-----------------

The whole release runs' figures, in ns (the slow corner reads the maximum
RC, the fast corner the minimum):

.. list-table::
   :header-rows: 1

   * - Check
     - 85 MHz slow, typical, fast
     - 100 MHz slow, typical, fast
   * - setup, func
     - +2.297, +3.577, +4.081
     - +0.599, +2.358, +3.075
   * - hold, func
     - +0.228, +0.156, +0.067
     - +0.262, +0.165, +0.077
   * - setup, shift (25 MHz)
     - +25.700, +26.363, +26.748
     - +25.626, +26.343, +26.756
   * - hold, shift
     - +0.331, +0.179, +0.067
     - +0.298, +0.165, +0.077
   * - core port registers' clock arrival, farthest from the mean
     - 0.103, 0.085, 0.073
     - 0.099, 0.066, 0.067

The 85 MHz block's worst setup path is a lane's power stage
(``u_chain0.g_lane1.u_lane1.s_sample[3]`` to ``p_power[31]``), the grade's
the 2048x64 read into ``u_chain0.u_buffer.capture1``. Worst clock slew
80.9 ps and 79.9 ps (at most 150), static IR drop 0.054 % and 0.043 % on VDD
(at most 3 %), 26.51 mW and 29.12 mW in the sign-off's power check. DRC
(590 rules), LVS, antennas and routing are clean at both grades: 0
markers, 0 opens and shorts, 0 antenna nets, 0 router violations, no net
above Metal5.

The configurations against release 1.3
--------------------------------------

``git diff 9a5cead`` of both sign-off configurations at the release commit
(the design files, constraints, bench, cases and pairing runs are
unchanged and locked)::

    diff --git a/signoff/seabed_ofdm.toml b/signoff/seabed_ofdm.toml
    index 5574b5e..8db611b 100644
    --- a/signoff/seabed_ofdm.toml
    +++ b/signoff/seabed_ofdm.toml
    @@ -209,7 +209,7 @@ plusargs = ["+test=late_start", "+test=late_mimo", "+test=late_partner", "+test=
     name = "scan_link_cut"
     build = "sh tests/faults/cut_scan_link.sh build/seabed_ofdm/seabed_ofdm.v build/seabed_ofdm/reports/scan_chains.txt"
     command = "make scan-flush NETLIST=build/seabed_ofdm/seabed_ofdm.v THREADS=1"
    -says = "chain 4: 986 flops, 1050 bits checked, 514 wrong"
    +says = "chain 4: 863 flops, 927 bits checked, 444 wrong"
     needs = ["build/seabed_ofdm/seabed_ofdm.v"]
     release = true
     
    @@ -217,7 +217,7 @@ release = true
     name = "clock_gates_bypassed"
     build = "sh tests/faults/bypass_clock_gates.sh build/seabed_ofdm/seabed_ofdm.v"
     command = "make gating-ratio NETLIST=build/seabed_ofdm/seabed_ofdm.v THREADS=1"
    -says = "FAIL  0 of 8387 flops behind a clock gate"
    +says = "FAIL  0 of 7403 flops behind a clock gate"
     needs = ["build/seabed_ofdm/seabed_ofdm.v"]
     release = true
     
    @@ -247,7 +247,7 @@ release = true
     name = "lef_pin_layer"
     build = "sh tests/faults/lef_pin_layer.sh build/seabed_ofdm/views/seabed_ofdm.lef"
     command = "make check-views"
    -says = "symbol_strobe on Metal4"
    +says = "symbol_strobe on Metal5"
     needs = ["build/seabed_ofdm/seabed_ofdm.gds", "build/seabed_ofdm/views/seabed_ofdm.v", "build/seabed_ofdm/views/seabed_ofdm_pg.v",
              "build/seabed_ofdm/views/seabed_ofdm_min.spef", "build/seabed_ofdm/views/seabed_ofdm_typ.spef",
              "build/seabed_ofdm/views/seabed_ofdm_max.spef", "build/seabed_ofdm/views/seabed_ofdm_slow.lib",
    diff --git a/signoff/seabed_ofdm_100.toml b/signoff/seabed_ofdm_100.toml
    index 2fa5023..704f5b7 100644
    --- a/signoff/seabed_ofdm_100.toml
    +++ b/signoff/seabed_ofdm_100.toml
    @@ -1,5 +1,5 @@
     # The 100 MHz speed grade: the released RTL, bench and floorplan with the core clock at 10.0 ns
    -# (architecture, section Speed grade at 100 MHz). Its function settings are the 85 MHz block's.
    +# (specification, section Speed grade at 100 MHz). Its function settings are the 85 MHz block's.
     include = "signoff/seabed_ofdm_100.limits.toml"
     design = "designs/seabed_ofdm_100.json"
     
    @@ -211,7 +211,7 @@ plusargs = ["+test=late_start", "+test=late_mimo", "+test=late_partner", "+test=
     name = "scan_link_cut"
     build = "sh tests/faults/cut_scan_link.sh build/seabed_ofdm_100/seabed_ofdm.v build/seabed_ofdm_100/reports/scan_chains.txt"
     command = "make GRADE=100 scan-flush NETLIST=build/seabed_ofdm_100/seabed_ofdm.v THREADS=1"
    -says = "chain 4: 986 flops, 1050 bits checked, 514 wrong"
    +says = "chain 4: 863 flops, 927 bits checked, 444 wrong"
     needs = ["build/seabed_ofdm_100/seabed_ofdm.v"]
     release = true
     
    @@ -219,7 +219,7 @@ release = true
     name = "clock_gates_bypassed"
     build = "sh tests/faults/bypass_clock_gates.sh build/seabed_ofdm_100/seabed_ofdm.v"
     command = "make GRADE=100 gating-ratio NETLIST=build/seabed_ofdm_100/seabed_ofdm.v THREADS=1"
    -says = "FAIL  0 of 8387 flops behind a clock gate"
    +says = "FAIL  0 of 7403 flops behind a clock gate"
     needs = ["build/seabed_ofdm_100/seabed_ofdm.v"]
     release = true
     
    @@ -249,7 +249,7 @@ release = true
     name = "lef_pin_layer"
     build = "sh tests/faults/lef_pin_layer.sh build/seabed_ofdm_100/views/seabed_ofdm.lef"
     command = "make GRADE=100 check-views"
    -says = "symbol_strobe on Metal4"
    +says = "symbol_strobe on Metal5"
     needs = ["build/seabed_ofdm_100/seabed_ofdm.gds", "build/seabed_ofdm_100/views/seabed_ofdm.v", "build/seabed_ofdm_100/views/seabed_ofdm_pg.v",
              "build/seabed_ofdm_100/views/seabed_ofdm_min.spef", "build/seabed_ofdm_100/views/seabed_ofdm_typ.spef",
              "build/seabed_ofdm_100/views/seabed_ofdm_max.spef", "build/seabed_ofdm_100/views/seabed_ofdm_slow.lib",

The scan and clock-gate entries were derived again from the 1.4 build
(``runs/area-2.rst``), and the third is the pin-layer fault above. The
100 MHz file's comment names the specification for the architecture.

Pins
----

The pin plan (specification, section Floorplan) fixes each port group's
edge, its stretch of that edge and the layers by edge; the pin placer then
spreads each group along its stretch from the netlist it is given. With the
1.4 synthesis the positions inside each stretch moved. Against release
1.2 (the 85 MHz layout at commit 9a5cead, rebuilt here to its pin stage),
377 of the 85 MHz block's 401 signal pins moved along their edge, by 15 um
at the median and 131 um at most, and 51 north and south pins changed
between Metal2 and Metal4. Against release 1.3 the grade's pins moved in
383 cases (134 um at most), 52 of them changing layer; the two 1.3 grades
already differed in 380 pins. A chip routed to an earlier abstract must be
connected again from the 1.4 LEF (integration notes, section Release 1.4
and what changed for the chip). Fixing the pins at the released positions
would take a pin list written from the released DEF and read by the pin
stage; it was not done in this release.

Seen on the way
---------------

* The sign-off's ``rtl`` check, which compares the RTL with the final
  netlist, passes, but notes ``not a full proof: 380 of 24713 compare
  points rest on 20000 random cycles`` (379 at 100 MHz in the second
  run) at both grades: the lanes' power
  registers (``p_power``), whose squares the lane rewrite now computes from
  ``s_sample``. The project's equivalence check of each stitched netlist
  against the RTL passes (``make equivalence``, in CI).
* The kit's extra DRC rules ran beside these runs on the working tree's
  builds of bbbcdbd, whose GDS files equal the clone's
  (``runs/drc-extra-5.rst``).

CI
--

CI on a fresh clone of commit 6b8c584 with an empty ``HOME`` passed in
597 s, 10 steps and 0 failed (20:34 to 20:44), beside the two release runs.
The commits after it change documents and run records only.
