Area recovery at both grades: clock gates, lanes and the SRAM clock branch
==========================================================================

Release 1.4 recovers the area that ``runs/area-1.rst`` located, in three
steps, each judged at placement or global route before it went further: a
synthesis setting, a rewrite of the lane, and the 85 MHz block's SRAM clock
plan. The outline, macros, pin plan, grid, reset trees and both grades'
constraints are those of release 1.3; the pin positions inside each stretch
of edge follow the new synthesis (``runs/release-6.rst``, section Pins). Every figure below comes from builds
of this commit series on 2026-12-22 (``make route``, ``make GRADE=100
route``), read with ``scripts/area_report.py``, ``make macro-paths``,
``make path-classes`` and ``make signoff-timing``; the whole sign-off runs
are at the end.

The three steps
---------------

1. Clock gates from synthesis (commit e054369). Through the reset bypass,
   every clear is reached from the reset ports, whose ``set_max_delay``
   exceptions and the case analysis on ``scan_mode`` left synthesis unable
   to time it, and synthesis then kept every enable as a multiplexer at its
   flop. It now reads a copy of the constraints in which the reset ports are
   inputs of their clocks and ``scan_mode`` is free (``tools/README.rst``).
   On the 1.3 RTL this gave 1,431 inferred gates for 6,791 bits and 43,370
   logic cells at 85 MHz (43,447 at 100 MHz). Both grades routed clean on
   the first try: sign-off timing +1.863/+0.039 ns at 85 MHz and
   +0.599/+0.028 ns at 100 MHz (setup/hold).
2. Lanes (commit 3dfd780). Both products of each part of the kernel
   correction now land in one sum with the rounding constant, after the
   kernel value waits one more cycle in ``kernel_held``; the power is
   computed from ``s_sample`` in the stage that loads ``p_power``; the SRAM
   write takes ``s_sample`` and ``p_sample``, which hold the odd and even
   samples in the write cycle. The registers that go are the four 25-bit
   products, the 98 flops of partial squares and ``pair_low`` and
   ``pair_high``: 246 flops a lane. The pass controller's copy of alpha, the
   read-capture strips, the gate enables and every port register stay
   (design review AR-1), and the pass timeline is unchanged (AR-5).
3. SRAM clock branch at 85 MHz (commit 79aa931). The 85 MHz block takes the
   grade's plan, a twin of each SRAM unit gate above it and about 1.0 ns of
   lead (design review AR-4). The SRAM input hold cells fall from 361 to 3,
   and the margins it costs stay large (section SRAM paths).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 85 MHz, 1.2
     - 85 MHz, 1.4
     - 100 MHz, 1.3
     - 100 MHz, 1.4
   * - logic cells (synthesis, buffers and ties aside)
     - 52,928
     - 37,229
     - 53,494
     - 37,596
   * - lanes, each
     - 6,801 to 6,884
     - 4,108 to 4,207
     - 6,850 to 7,031
     - 4,153 to 4,279
   * - flops
     - 8,387
     - 7,403
     - 8,387
     - 7,403
   * - synthesis buffers
     - 4,728
     - 2,871
     - 4,265
     - 2,396
   * - placed standard cells
     - 66,740
     - 50,586
     - 66,859
     - 50,424
   * - standard-cell area, placed, without fill (um2)
     - 1,072,025
     - 889,814
     - 1,069,117
     - 888,381
   * - clock gates (RTL, inferred, SRAM branch)
     - 30
     - 1,250
     - 34
     - 1,250
   * - clock tree buffers and inverters
     - 1,484
     - 3,438
     - 1,550
     - 3,367
   * - hold cells of hold fixing, at SRAM inputs
     - 425, 302
     - 316, 3
     - 299, 0
     - 231, 1
   * - flow's setup and hold after the ECO stage (ns)
     - +1.888, +0.061
     - +2.309, +0.087
     - +0.572, +0.101
     - +0.535, +0.090

The 1.2 and 1.3 columns are the released layouts built again at commit
5f01558 (``runs/area-1.rst``). Each step on its own, at 85 MHz:

.. list-table::
   :header-rows: 1

   * - Build
     - Logic cells
     - Placed cells (the flow's count, with the SRAMs)
     - Setup, hold (flow, ns)
     - Sign-off timing (ns)
   * - release 1.2
     - 52,928
     - 66,748
     - +1.888, +0.061
     - +1.907, +0.055
   * - clock gates from synthesis
     - 43,370
     - 58,197
     - +1.854, +0.058
     - +1.863, +0.039
   * - and the lane rewrite, SRAMs on the unit gate
     - 37,229
     - 50,847
     - +1.895, +0.082
     - +1.889, +0.049
   * - and the SRAM clock branch
     - 37,229
     - 50,595
     - +2.309, +0.087
     - see the whole run below

At 100 MHz the same steps gave 43,447, 37,596 logic cells and 57,823,
50,433 placed cells (the flow counts the eight SRAMs and one antenna diode
with the cells), with sign-off timing +0.599/+0.028 ns after the first step
and +0.599/+0.077 ns after the second.

Inferred clock gates took the place of most enable multiplexers, and the
clock tree below them grew by 1,800 to 1,950 buffers and inverters at
each grade. That is the step's main layout cost, and the first step alone
still placed 8,551 fewer cells than 1.2 at 85 MHz. The other additions are much as in 1.3: placement
rebuffering (6,339 cells at 85 MHz, of them 935 on the tie net of the reset
pins and 1,490 on ``scan_en``), 1,412 tie cells at the SRAM test pins and
660 reset-tree buffers. These come from the flow's design-rule repair of
nets that the function fixes, and no setting was changed for them.

The routed layouts, 85 MHz and then 100 MHz (``make picture-routed``):

.. image:: area-2-layout.png
   :alt: Routed layout of the 85 MHz block, release 1.4

.. image:: area-2-layout_100.png
   :alt: Routed layout of the 100 MHz grade, release 1.4

The cells take a shorter stretch of the centre channel than in 1.2
(``doc/layout.png``) and start some 250 um further east. In both, the
channel's west end under the kernel SRAMs carries mostly wires.

Inside the lanes and correction units
-------------------------------------

.. list-table:: Lanes by kind, four lanes together, 85 MHz
   :header-rows: 1

   * - Kind
     - 1.2
     - 1.4
   * - kernel products and rounding
     - 9,515
     - 8,032
   * - subtract and saturate
     - 1,222
     - 1,104
   * - squares and power sum
     - 9,315
     - 3,975
   * - peak search
     - 832
     - 316
   * - sequence control
     - 649
     - 460
   * - sample and pipeline registers
     - 2,740
     - 1,663
   * - clock gates and their enables
     - 8
     - 665
   * - enable multiplexers
     - 3,096
     - 435
   * - total
     - 27,377
     - 16,650

The squares gain most: two 16-bit squares built by synthesis from
``s_i * s_i`` and their sum take less than half the cells of the four 16x8
partial products, their registers and the sum. The kernel sum saves less, since its products stay, and
only their registers and one carry-propagate adder in each part go.

The correction units keep their RTL. With clock gates they fall from 6,851
to 5,988 cells at 85 MHz (6,901 to 6,013 at 100 MHz), as their enable
multiplexers fall from 982 to 384.

Three attempts at the lanes
---------------------------

The aim is 4,200 cells a lane. Three different reductions of the lane were
measured, each with the lane synthesized alone at 10.0 ns and the same
settings (4,601 cells for the committed lane, by that count):

* The committed rewrite above: 4,108 to 4,207 cells a lane in the block at
  85 MHz, 4,153 to 4,279 at 100 MHz.
* The complex product in three multiplications, with ``alpha_i + alpha_q``
  and the kernel's sum and difference registered beside ``kernel_held``:
  4,626 cells, 25 more. Synthesis already builds each part's two products
  and the rounding as one tree of partial products, so the shared product
  saves nothing.
* The squares written out as folded partial products (each cross product
  once, and the sign folded in as ``v^2 + s(2v + 1)``): 5,108 cells, 507
  more, and 0.22 ns less slack by the estimate.

So the lanes stay at the committed rewrite. At 100 MHz three lanes lie 23
to 79 cells over 4,200. What limits them is the kernel sum and the two
squares (2,000 and 1,000 cells a lane), which synthesis builds as merged
trees already, and the 470 flops a lane that the unchanged pass timeline
needs.

Worst paths by class
--------------------

``make path-classes``, slow corner with the flow's extraction, worst setup
slack in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - 85 MHz, 1.2
     - 85 MHz, 1.4
     - 100 MHz, 1.3
     - 100 MHz, 1.4
   * - alpha transfer (pass controller to lanes)
     - 2.848
     - 2.530
     - 1.341
     - 0.927
   * - kernel stage (kernel register to sum)
     - 2.511
     - 2.455
     - 1.253
     - 0.920
   * - subtract and saturate
     - 2.938
     - 3.242
     - 2.099
     - 1.887
   * - power stage
     - 2.614
     - 2.324
     - 0.983
     - 1.097
   * - lanes to the peak merge
     - 2.772
     - 3.480
     - 1.137
     - 2.104
   * - correction unit
     - 2.567
     - 2.916
     - 1.402
     - 1.495
   * - SRAM read to capture strip
     - 1.888
     - 2.312
     - 0.572
     - 0.535

The alpha transfer and the kernel stage now carry the sum as well as the
products, and lose 0.3 to 0.4 ns at 100 MHz, but keep 0.9 ns. The SRAM read
gains 0.42 ns at 85 MHz from the earlier SRAM clock.

SRAM paths
----------

``make macro-paths`` on the final layouts (slow corner with maximum RC,
fast corner with minimum RC; setup and hold slack and the SRAM clock lead
in ns, worst of the eight SRAMs in each column):

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Read setup
     - Read hold
     - Write setup
     - Write hold
     - Lead
   * - 85 MHz, SRAMs on the unit gate
     - slow
     - 1.898
     - 6.554
     - 7.838
     - 0.218
     - 0.485 to 0.561
   * - 85 MHz, SRAMs on the unit gate
     - fast
     - 7.889
     - 2.374
     - 10.166
     - 0.064
     - 0.206 to 0.222
   * - 85 MHz, branch (released 1.4)
     - slow
     - 2.334
     - 6.031
     - 7.395
     - 0.203
     - 1.018 to 1.054
   * - 85 MHz, branch (released 1.4)
     - fast
     - 8.072
     - 2.154
     - 9.973
     - 0.066
     - 0.411 to 0.425
   * - 100 MHz
     - slow
     - 0.557
     - 5.885
     - 5.564
     - 0.239
     - 1.004 to 1.138
   * - 100 MHz
     - fast
     - 6.316
     - 2.134
     - 8.133
     - 0.090
     - 0.404 to 0.455

With the unit gate the 85 MHz layout held 361 hold cells at SRAM inputs
(of 581 from hold fixing); with the branch it holds 3 (of 316). Read hold
at the fast corner drops from 2.37 to 2.15 ns and input setup at the slow
corner from 7.84 to 7.40 ns, both far from zero, so the branch is kept and
the specification's lead for the 85 MHz block is now about 1.0 ns.

Function
--------

* ``make trace-compare``: the 1.3 RTL (9a5cead) against the rewritten RTL,
  every port at every edge of both clocks in the twelve bench runs and the
  29 pairing runs, 41 runs, 38,873,471 edges, all equal (17 min). The same
  comparison against the 1.3 RTL with one more register stage in front of a
  lane's peak search reports 8 runs different (``make
  trace-compare-fails``). Only the bench runs exercise the lanes; the
  pairing runs keep tone reservation off.
* ``make function-release`` (mutants and coverage from the design's bench
  alone): coverage 12 of 12 items, mutants 26 of 30 over all modules and 17
  of 20 over control, with the same survivors as 1.3 (2, 15, 23, 26 and
  control 90, 92, 100). ``make mutant-proofs`` passes on the new text, with
  the three lane patches drawn again; every must-fail run fails.
* Equivalence of each grade's stitched netlist to the RTL passes at every
  step.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` and ``make GRADE=100 signoff
SIGNOFF_FLAGS=--record`` ran side by side on these layouts (commit 2fb7cca,
from 15:45 and 15:55 to 17:21 on 2026-12-22; the commits after it up to
this record change report scripts and documents only)::

    SIGNOFF PASS seabed_ofdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS seabed_ofdm_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote both grades' figures to ``runs/signoff.csv``, and
``faults`` is planted only at a release. The own checks and the 29 pairing
runs on both final netlists passed. In ns and mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - 85 MHz, 1.2
     - 85 MHz, 1.4
     - 100 MHz, 1.3
     - 100 MHz, 1.4
   * - setup, hold (sign-off)
     - +1.907, +0.055
     - +2.297, +0.067
     - +0.637, +0.063
     - +0.599, +0.077
   * - full load, power shares check (cells)
     - 40.03
     - 25.97
     - 46.57
     - 30.35
   * - idle, SISO share of full load
     - 0.8 %, 24.8 %
     - 1.3 %, 23.5 %
     - 0.8 %, 25.0 %
     - 1.2 %, 23.7 %
   * - power in the sign-off's power check
     - 35.12
     - 26.51
     - 38.58
     - 29.12
   * - flops behind a clock gate
     - 8,363 of 8,387
     - 7,379 of 7,403
     - 8,363 of 8,387
     - 7,379 of 7,403

Full-load power falls by 35 % at both grades, as the inferred gates hold
still what no stage reads. The idle share rises a little because the full
load falls more than the idle power.

The two planted faults whose messages name the 1.3 counts were derived
again from these builds (commit dea6886): the cut scan link now reads
``chain 4: 863 flops, 927 bits checked, 444 wrong`` and the bypassed clock
gates ``FAIL  0 of 7403 flops behind a clock gate``, both seen failing with
these messages on both grades' final netlists, and both clean netlists
pass. No coverage exclusion lost its code: the correction unit's
saturation lines, the only exclusion in a rewritten area's neighbourhood,
are unchanged. The configurations differ from 1.3 in these two lines
alone::

    -says = "chain 4: 986 flops, 1050 bits checked, 514 wrong"
    +says = "chain 4: 863 flops, 927 bits checked, 444 wrong"
    -says = "FAIL  0 of 8387 flops behind a clock gate"
    +says = "FAIL  0 of 7403 flops behind a clock gate"

GDS written twice
-----------------

``flow/gds.py`` copied the SRAM and cell masters from a Python set, so two
merges of one DEF named the subcells that both SRAM layouts share in a
different order, and KLayout stamped each file with its time. The whole
runs above judged GDS files written that way: the clean checkout's 85 MHz
and 100 MHz GDS differ from the working tree's (SHA-256 47be4079 against
9d0a1723, and 24bd8fbc against 67cf5d45) while their netlists, DEF, SPEF
and LEF are equal. The script now copies the masters in name order and
writes no time stamps (commit 860e628), and two
merges of the 85 MHz final DEF gave byte-equal files (34 s each).

The release runs on a clean checkout, with GDS from the corrected merge,
are in ``runs/release-6.rst``, and the kit's extra DRC rules on both GDS
files in ``runs/drc-extra-5.rst``.

Outline at 52 %
---------------

By the floorplan's rule (core area = cells with scan twins plus macros over
0.52, height in whole rows of 3.78 um, width twice the height in whole
sites of 0.48 um), the 85 MHz synthesis (799,994 um2 of cells with scan
twins and 3,022,319 um2 of macros) would give 508 rows by 8,001 sites, a
core of 3,840.48 x 1,920.24 um and a die of 3,860.64 x 1,942.92 um
(7,500,915 um2), 4.5 % under the frozen die of 7,856,410 um2. The macros
hold 79 % of that area. The die stays as frozen, so by the same count the
1.4 synthesis starts at 49.5 % of the core, and the flow reads 51 % after
the layout's additions.
