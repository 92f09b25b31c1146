Idle state: the chain clock stops with no work
==============================================

The clean sign-off of e53d403 (``signoff-clean-1``) read idle at 15.7 % of
full load on the routed, extracted netlist, against 15 %. We split that run
by unit: 2.0 mW of the 6.2 mW was the two chain trees below the chain gates,
and 2.7 mW the inserters (pilot sequencer, pin and skid registers) and 1.2 mW
the buffers' port and skid registers. An enabled chain kept its gate open
while it waited for cells, so the whole chain was clocked with no symbol.

Fix
---

Commit fd058aa, the first RTL change after freeze, makes the chain gate
follow work instead of the enable (plan, Idle state and wake-up). The demand
is the OR of the units' own work flags and of an offered cell or IFFT sample
at the pin, registered next to the gate, with three edges of hold-off.
``ifft<N>_ready`` now rises only for an offered sample, so nothing offered
is taken while the clock is stopped. On the RTL the chain clock ran 28 of
20,300 cycles of the idle run.

The layout was rebuilt with the frozen outline (commit 6689fce) and the
shares measured with ``make power-shares`` and ``make power-units`` on the
routed netlist with its SPEF, typical corner, 100 % of the cells' pins
annotated::

    run       bench window ns                 cycles     pins    cells mW   seq mW   comb mW  clock mW
    idle      PASS  2132.6-237409.3            20000   100.0%      0.2569   0.0767    0.0062    0.1740
    siso4     PASS  1553377.4-3976761.4       206000   100.0%      9.5700   5.7600    1.0400    2.7700
    workload  PASS  3400007.8-5823391.8       206000   100.0%     39.2900  22.6000    7.2000    9.4900
    PASS  idle / full load 0.7 % (at most 15 %)
    PASS  siso4 / full load 24.4 % (at most 40 %)

.. list-table:: Standard-cell power, mW, typical corner
   :header-rows: 1

   * - Run and group
     - signoff-clean-1
     - idle state
   * - idle, clock tree
     - 2.230
     - 0.174
   * - idle, sequential
     - 3.970
     - 0.077
   * - idle, combinational
     - 0.006
     - 0.006
   * - idle, total (share)
     - 6.206 (15.7 %)
     - 0.257 (0.7 %)
   * - SISO four passes, total (share)
     - 9.520 (24.2 %)
     - 9.570 (24.4 %)
   * - full load, total
     - 39.41
     - 39.29

.. list-table:: Idle power by unit, mW (both chains, clock trees apart)
   :header-rows: 1

   * - Unit
     - signoff-clean-1
     - idle state
   * - chain clock trees, below the chain gates
     - 1.990
     - 0.001
   * - ``pilot_inserter`` with its sequencer
     - 2.715
     - 0.001
   * - ``symbol_buffer``
     - 1.161
     - 0.002
   * - ``pass_controller``, ``kernel_store``, lanes
     - 0.091
     - 0.006
   * - top clock tree (root to the gates and free flops)
     - 0.170
     - 0.169
   * - synchronizers, reset synchronizers, gate control, top
     - 0.080
     - 0.079

What stays at rest is the short tree from ``core_clk`` to the chain gates
and the free flops (strobe, reset and crossing synchronizers, the six gate
control flops), 0.17 mW, and the fabric tree to its gate. Full load fell by
0.1 mW, since a chain now also rests between symbols when its IFFT pauses.

Not covered here: the layout after this run moved the port registers to
their pins (commit 093f495), and the figures of the release come from its
own clean run. The unit split reads ``report_power -instances`` by name, so
repair buffers that the router names at the top count as "top".
