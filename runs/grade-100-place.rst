The 100 MHz grade: trial at placement and the SRAM clock plan
=============================================================

The first runs of ``seabed_ofdm_100`` (specification, section Speed grade at
100 MHz; design review, GR-1 and GR-2): the 1.2 RTL synthesized with the
grade's constraints, placed on the released floorplan, and read by class of
path before the clock plan was chosen. Commit 00f4790 holds the scripts;
the trials of the tree stage ran from its placed database with the
settings named below. Figures are at the slow corner (1.08 V, 125 C) unless
a row says otherwise, with scan flops, clock gates, 5 % OCV and the
specification's uncertainty in.

Synthesis
---------

``make GRADE=100 synth``, the released synthesis script with the grade's
SDC: 53,494 cells against 1.2's 52,928 (+566), the same 8,387 flops, 4,265
synthesis buffers against 4,728, and 865,256 um2 of standard cells against
867,087. The growth is in the lanes, the correction units and the chains'
own logic (``build/seabed_ofdm_100/synth/units.txt``):

.. list-table:: Cells by unit, chain 0 (chain 1 alike)
   :header-rows: 1

   * - Unit
     - 85 MHz (1.2)
     - 100 MHz grade
   * - lane 0, lane 1
     - 6,874, 6,801
     - 6,984, 7,031
   * - correction unit
     - 3,420
     - 3,454
   * - symbol buffer
     - 2,821
     - 2,809
   * - kernel store
     - 1,444
     - 1,469
   * - pass controller
     - 1,237
     - 1,232
   * - pilot inserter
     - 1,865
     - 1,859
   * - chain's own logic
     - 376
     - 439

Placement, by class of path
---------------------------

``make GRADE=100 place``, then ``scripts/path_classes.tcl`` on
``8_detail_place.def`` with placement estimates and ideal clocks (worst
setup and hold slack in ns, before any repair of setup or hold):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup
     - Hold
     - Worst setup path
   * - 2048x64 read
     - -0.394
     - 8.737
     - ``u_chain1.u_buffer.u_buf0.u_macro/A_DOUT[16]`` to ``capture0[16]``
   * - 1024x64 read
     - 1.330
     - 7.120
     - ``u_chain1.u_kernel.u_kern1`` to ``capture1[63]``
   * - leaving the buffer's capture strip
     - 3.203
     - 0.504
     - ``u_chain0.u_buffer.capture0[56]`` to ``scan_out[4]``
   * - leaving the kernel's capture strip
     - 3.556
     - 0.583
     - ``u_chain0.u_kernel.capture1[56]`` to ``scan_out[2]``
   * - into the lanes (scale and subtract)
     - 0.801
     - 0.359
     - ``u_chain1.u_lane0.kernel_value[13]`` to ``product_iq[23]``
   * - into the correction unit (recurrence step)
     - 0.837
     - 0.482
     - ``u_chain1.u_corr.peak_q_bits[1]`` to ``product_q[23]``
   * - from the pass controller
     - 1.073
     - 0.395
     - ``u_chain0.u_pass.alpha_q[6]`` to ``u_lane0.product_qi[23]``
   * - chain and unit gate enables
     - 5.412
     - 0.244
     - ``u_chain1.u_buffer.err_last_missing`` to ``u_core_gate.u_cell/GATE``
   * - from ``carrier<N>_ready``
     - 5.069
     - 0.160
     - ``carrier0_ready`` to ``u_chain0.u_pilot.skid_full``
   * - from ``gi<N>_ready`` (hold select)
     - 1.707
     - 0.510
     - ``gi0_ready`` to ``u_chain0.u_buffer.spare_data[13]``
   * - from the IFFT ports
     - 0.984
     - 0.208
     - ``ifft0_valid`` to ``u_chain0.u_buffer.ready``
   * - core to fabric, fabric to core (10.0 ns bounds)
     - 7.585, 8.364
     - (no hold check)
     - ``u_sync.reply_error`` to ``u_axi.rdata[23]``
   * - core reset recovery (10.0 ns bound)
     - 8.265
     - (no hold check)
     - ``core_rst_n`` to ``u_core_rst.second_stage``

Report lines (``build/seabed_ofdm_100/reports/timing_func.txt``)::

    MODE func, slow corner 1p08V 125C, placed, ideal clocks
    worst slack max -0.395
    tns max -64.430
    u_chain1.u_buffer.capture0[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.328    9.723   -0.395 (VIOLATED)
    u_chain0.u_buffer.capture0[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.327    9.705   -0.378 (VIOLATED)

Only the 2048x64 reads miss, and they carry the whole negative total. The
paths that leave the capture strips have over 3 ns, the lanes, the
correction unit and the pass controller 0.8 to 1.1 ns, and the clock-gate
enables over 5 ns. So either source of the extra advance that GR-1 names
is open: the paths leaving a later strip can pay 0.5 ns, and a branch for
the SRAMs costs no register path at all.

The SRAM clock, tried at the tree
---------------------------------

Each trial ran the tree stage (``flow/cts.tcl``) from the same placed
database; figures are the stage's own, with the router's wire estimates.
"Lead" is each SRAM's clock arrival against the mean of its read-capture
registers (the rest of the unit is within 10 ps of them, except in the
trial that delays the strip).

.. list-table::
   :header-rows: 1

   * - Trial (settings)
     - Lead, slow corner
     - Registers' mean latency
     - Setup WNS
     - Hold WNS before repair
   * - as 1.2: SRAMs on their unit gate, 0.5 ns asked
     - 0.50 to 0.53 ns
     - 2.213 ns
     - +0.04 ns
     - -0.18 ns
   * - capture strip 0.5 ns later (``CAPTURE_LATENCY=0.5``)
     - 1.03 to 1.10 ns (strip 0.55 ns behind its unit)
     - 2.228 ns
     - +0.52 ns
     - -0.24 ns
   * - SRAM branch, 0.5 ns asked (``MACRO_CLOCK=branch``)
     - 0.51 to 0.53 ns
     - 2.375 ns
     - -0.00 ns
     - -0.22 ns
   * - SRAM branch, 1.0 ns asked (``MACRO_LATENCY=-1.0``)
     - 1.01 to 1.08 ns
     - 2.400 ns
     - +0.51 ns
     - -0.07 ns
   * - SRAM branch, 1.2 ns asked
     - 1.23 to 1.27 ns
     - 2.613 ns
     - +0.68 ns
     - -0.08 ns

The branch: each unit gate that clocks SRAMs (the buffer's
``u_core_gate`` and the kernel store's ``u_gate`` in each chain) gets a
twin of the same ``sg13g2_slgcp_1``, named after it with ``_sram``, on the
same chain clock, enable and test enable, placed 25 um in front of its two
SRAMs' clock pins; its output clocks only those SRAMs. The tree builder
then builds the asked latency from one gate below the chain tree instead of
from the ends of the unit's subtree. The sign-off's ``equiv``,
``structure`` and ``crossings`` checks passed on the branched tree
database (``9_cts.def`` of the trial, 81, 31 and 58 s).

The later strip reaches the same lead, but delays 512 registers by 0.55 ns
and pays it on every path that leaves them; it also has the worst hold
before repair. The branch asked for 0.5 ns gives no more than 1.2 does,
because the builder balances to what is asked. Asked for 1.2 ns, the
builder delays the whole register side by 0.2 ns more for 0.2 ns of lead.
The grade takes the branch with 1.0 ns asked, the plan's figure:
``GRADE_100_SETTINGS = MACRO_CLOCK=branch MACRO_LATENCY=-1.0`` in the
Makefile. The 85 MHz block has neither setting and builds as released.

On the tree database of that choice, ``scripts/path_classes.tcl`` with
propagated clocks and placement estimates read the lead at 1.14 to 1.36 ns
at the slow corner and 0.59 to 0.75 ns at the fast one (OpenROAD's own RC
estimate, a little above the router's), the 2048x64 read at +0.474 ns and
the paths leaving the strips at +3.35 ns (slow).

The routed layout
-----------------

The route kept those settings unchanged (``make GRADE=100 route gds``,
commit 00f4790): no overflow at global route, 0 router violations and 0
antenna violations after detailed routing, and the ECO stage found the
extracted layout within its margins (setup +0.572, hold +0.101 ns in the
flow's reading) and left it unchanged. 66,867 placed cells, 4,091,197 um2
(53 % of the core). The repair inserted 149 hold buffers, none of them at
an SRAM pin (the 1.2 layout has 317 hold buffers or delay cells driving
SRAM inputs); see ``runs/grade-100-macro-paths.rst``.

Read on the routed layout with the extracted views (maximum RC at the slow
corner, minimum at the fast), by the same script:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - 2048x64 read
     - 0.596
     - 7.608
     - 6.324
     - 2.757
   * - 1024x64 read
     - 1.937
     - 5.967
     - 6.885
     - 2.118
   * - leaving the buffer's capture strip
     - 3.441
     - 0.437
     - 4.882
     - 0.142
   * - into the lanes
     - 0.795
     - 0.362
     - 6.034
     - 0.114
   * - into the correction unit
     - 1.192
     - 0.388
     - 6.276
     - 0.125
   * - from the pass controller
     - 1.137
     - 0.352
     - 6.295
     - 0.110
   * - chain and unit gate enables
     - 5.247
     - 1.091
     - 8.066
     - 0.405
   * - from ``gi<N>_ready``
     - 1.331
     - 0.464
     - 3.015
     - 0.156
   * - from the IFFT ports
     - 0.731
     - 0.348
     - 3.889
     - 0.110
   * - SRAM inputs
     - 6.197
     - 0.269
     - 8.343
     - 0.100
   * - SRAM lead on its capture strip
     - 1.033 to 1.097 ns
     -
     - 0.411 to 0.458 ns
     -

What the next run changes
-------------------------

Nothing in the flow: the first route met every margin that the ECO stage
holds, so the sign-off runs on this layout. The closest classes are the
2048x64 read (+0.60 ns), the IFFT valid into the buffer's ready (+0.73 ns)
and the lanes (+0.80 ns) at the slow corner, and hold at the fast corner
(+0.10 ns at the SRAM write inputs and the lanes).
