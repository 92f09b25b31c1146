Seabed-OFDM power note
======================

Release 1.5 of Seabed-OFDM draws 26.4 mW in its standard cells at full load
(MIMO, 16 passes a symbol) and 23.5 mW more in its eight SRAMs, at the
typical corner (1.20 V, 25 C) and 85 MHz, and 30.6 mW and 27.6 mW at
100 MHz. With no symbols it draws 0.28 mW, 1.1 % of full load (1.1 % at
100 MHz), and SISO with four passes draws 24.2 % (23.1 %). The requirement
allows 15 % and 40 %, standard cells only. Release 1.4 drew 26.0 and
30.4 mW at full load, and releases 1.2 and 1.3 drew 40.0 and 46.6 mW.

How it is measured
------------------

We run the testbench on the final routed netlist (``make power-shares`` on
``build/seabed_ofdm/seabed_ofdm.v`` with its SPEF and DEF) and take each
run's switching activity over a window that the bench prints. The simulator
runs without delays, with every register starting at 0. OpenROAD's power
report then reads the activity with the extracted parasitics at the typical
corner. The shares count the clock tree, the sequential and the
combinational groups of the standard cells. SRAM power comes from the kit's
typical SRAM model and is given apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench setting
     - Window
   * - ``idle``
     - both chains enabled with their set landed, no cell or IFFT sample,
       one strobe, no AXI access
     - 20,000 cycles after configuration
   * - ``siso4``
     - chain 0 alone, four passes a symbol, cells and samples at full rate
     - 206,000 cycles, strobe to strobe
   * - ``workload``
     - MIMO, 16 passes a symbol on both chains, at full rate
     - 206,000 cycles, strobe to strobe

Results
-------

Release 1.5, from ``make signoff SIGNOFF_FLAGS=--release`` and ``make
GRADE=100 signoff SIGNOFF_FLAGS=--release`` on the final routed netlists of
a clean checkout (run record ``release-7``), 100 % of the cells' pins
annotated in each run. At 85 MHz:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree mW
     - Sequential mW
     - Combinational mW
     - Cells mW
     - Share of full load
     - SRAMs mW
   * - idle
     - 0.197
     - 0.076
     - 0.005
     - 0.278
     - 1.1 %
     - 0.010
   * - SISO, four passes
     - 2.98
     - 2.67
     - 0.73
     - 6.38
     - 24.2 %
     - 1.48
   * - full load
     - 9.34
     - 12.10
     - 4.91
     - 26.35
     - 100 %
     - 23.50

At 100 MHz:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree mW
     - Sequential mW
     - Combinational mW
     - Cells mW
     - Share of full load
     - SRAMs mW
   * - idle
     - 0.255
     - 0.085
     - 0.005
     - 0.345
     - 1.1 %
     - 0.010
   * - SISO, four passes
     - 3.08
     - 3.14
     - 0.84
     - 7.06
     - 23.1 %
     - 1.74
   * - full load
     - 10.60
     - 14.30
     - 5.66
     - 30.56
     - 100 %
     - 27.60

Against 1.4 full load rises by 0.4 mW at 85 MHz and 0.2 mW at 100 MHz, on a
new placement with ten more flops. The idle power at 85 MHz falls from
0.331 to 0.278 mW in the clock tree of the new placement. Against 1.2 the
sequential power at full load falls from 23.0 to 12.1 mW, since the clock
gates that synthesis infers from release 1.4 on hold still the registers
of every stage that no sample reaches, and 974 fewer flops switch.

Release 1.2 and the 1.3 grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``release-3`` (``runs/release-3.rst``), release 1.2, 100 % of the
cells' pins annotated in each run:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree mW
     - Sequential mW
     - Combinational mW
     - Cells mW
     - Share of full load
     - SRAMs mW
   * - idle
     - 0.240
     - 0.077
     - 0.007
     - 0.323
     - 0.8 %
     - 0.010
   * - SISO, four passes
     - 2.97
     - 5.93
     - 1.03
     - 9.93
     - 24.8 %
     - 1.48
   * - full load
     - 9.91
     - 23.00
     - 7.12
     - 40.03
     - 100 %
     - 23.50

The same runs on the 1.3 grade's final routed netlist, with the bench at
10.0 ns (``make GRADE=100 power-shares``, from ``make GRADE=100 signoff`` on
commit 0fccf28, run ``grade-100-signoff`` in ``runs/release-5.rst``), 100 %
of the cells' pins annotated in each run:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree mW
     - Sequential mW
     - Combinational mW
     - Cells mW
     - Share of full load
     - SRAMs mW
   * - idle
     - 0.292
     - 0.086
     - 0.007
     - 0.385
     - 0.8 %
     - 0.010
   * - SISO, four passes
     - 3.46
     - 6.98
     - 1.18
     - 11.62
     - 25.0 %
     - 1.74
   * - full load
     - 11.20
     - 27.20
     - 8.17
     - 46.57
     - 100 %
     - 27.60

Full load at 100 MHz is 46.6 mW in the standard cells and 27.6 mW in the
SRAMs, 1.16 and 1.17 times the 85 MHz figures for a clock 1.18 times as
fast. The grade's clock tree draws 11.20 mW at full load, 4 % under the
85 MHz block's 9.91 mW scaled by the clock alone, on another placement and
tree; the cause was not analysed. Its idle share stays at 0.8 %. The
windows are the same 20,000 and 206,000 cycles, 15 % shorter in time.

Release 1.0 (run ``release-1``) gave 0.286, 9.65 and 39.52 mW, 0.7 % and
24.4 %. Against release 1.0.1 the idle clock tree rose from 0.161 to 0.240 mW
on the new layout; the cause was not analysed, and the share stays far
under its limit.

At full load the lanes take 15.2 mW, the two chain trees below their gates
9.3 mW, the buffers 5.6 mW and the pilot inserters 2.7 mW (``make
power-units``, release 1.0; not run on 1.2).

Idle state
----------

Each chain's clock gate sits at the root of its tree and opens only while
the chain has work (specification, Idle state and wake-up). With no symbols
only the short tree from ``core_clk`` to the chain gates and about a dozen
free flops toggle: the strobe and reset synchronizers, the crossing
synchronizers and each chain's gate control. That is 0.20 mW of clock tree
and 0.08 mW else. An offered cell or IFFT sample wakes the chain in one
edge, and neither L nor D moves.

Release 1.1 (run ``release-2``, ``runs/release-2.rst``), on the ECO's
routed, extracted netlist with the same runs: idle 0.245 mW, 0.6 % of the
39.40 mW full load, and SISO 9.55 mW, 24.2 %; SRAMs 23.5 mW at full load as
before. The late-symbol flag adds four flops behind the register side's gate,
which one strobe a window wakes, so the shares are those of release 1.0.1
(0.244 mW and 9.55 mW of 39.39 mW in the same run). Against release 1.0 the
reset trees took the idle clock power from 0.203 to 0.161 mW.

Clock gating
------------

8,363 of 8,387 flops sit behind a clock gate, 99.71 % (``make
gating-ratio``, run ``release-3``), against the requirement's 90 %. The
remaining 24 flops are the free ones above and the reset synchronizers.

Estimates
---------

* The activity comes from a simulation without delays, so glitches in the
  lanes' multipliers and adders are not counted. The combinational figure
  at full load is low by the glitch power, which we did not measure.
* SRAM power rests on the kit's typical model only, and is an estimate.
* The figures are at the typical corner. Leakage, a small part here, rises
  several times at the slow corner.
