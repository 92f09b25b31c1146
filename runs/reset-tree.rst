Reset tree in place of the buffer string
========================================

The slow-corner report of release 1.0 had its five worst asynchronous paths
from ``u_core_rst.second_stage`` to the clears of ``u_chain1.u_pilot``'s
output registers, with recovery slack +2.52 ns. The synchronized reset
reached them through a serial string of about 75 buffers, mostly
``sg13g2_buf_1`` named ``rebuffer*``, ``load_slew*`` and ``fanout*``, 8.5 ns
of the 10.51 ns arrival. It met the period, but its delay moved with every
repair.

Cause
-----

The string was built in three steps. Synthesis left 472 buffers on the core
reset, 34 deep, before any placement. The placement repair then cut long
wires and buffered against crosstalk (it reported 32 nets ahead of set or
reset pins that switching neighbours could flip), and the setup repair
rebuffered the asynchronous paths whenever recovery looked short. Nothing
held the result, so each of these steps rebuilt the net of the step before.

Fix
---

Detailed placement now takes every buffer off both synchronized resets,
from the scan bypass mux to the pins, and builds a tree by unit
(``flow/reset_tree.tcl``, a layout change only):

* leaves of at most eight pins, by halving the box around a unit's pins
  across its longer side, so that port registers at the die edge get leaves
  of their own;
* one driver per unit, then a trunk of ``sg13g2_buf_16`` to the synchronizer
  and a root buffer beside the bypass mux;
* repeaters (``sg13g2_buf_8``) wherever a pin lies more than 250 um from its
  driver, and a buffer at each reset pin;
* every net and buffer of the trees dont_touch, so that the later repairs
  leave them as built.

The reach of 250 um comes from the router's crosstalk estimate. With the
tree alone it reported ten reset nets that neighbours could move by up to
0.78 of the supply, at 600 um and 400 um one (a 520 um leaf along a macro
channel, 0.62), and at 250 um none. The reset pins' own wires showed the
same at global route (``fabric_rst_n``, 0.63, with the port buffer pushed
90 um in by the AXI port registers) until the pin buffers were added.

Results
-------

``make reset-tree`` on the routed, extracted layout, each corner with its RC
corner's SPEF (slow with maximum, fast with minimum). Before is the 1.0
layout (commit 7670ab9), after is commit 994119e. Latest and earliest are
the arrival at the pins after the synchronizer's own clock-to-output::

    corner reset           pins  buffers  depth    latest  earliest  recovery   removal
    before
    slow   u_core_rst      2226      506     62     8.193     0.573     2.429     0.977
    slow   u_fabric_rst     163       31      9     3.789     0.325    18.235     0.792
    typ    u_core_rst      2226      506     62     5.033     0.355     5.942     0.544
    typ    u_fabric_rst     163       31      9     2.353     0.205    20.003     0.455
    fast   u_core_rst      2226      506     62     3.289     0.227     7.859     0.315
    fast   u_fabric_rst     163       31      9     1.493     0.134    21.037     0.273
    after
    slow   u_core_rst      2226      676     17     2.674     0.844     8.031     1.121
    slow   u_fabric_rst     163       40      5     1.130     0.801    20.988     1.165
    typ    u_core_rst      2226      676     17     1.654     0.526     9.374     0.645
    typ    u_fabric_rst     163       40      5     0.703     0.502    21.692     0.707
    fast   u_core_rst      2226      676     17     1.094     0.344    10.103     0.391
    fast   u_fabric_rst     163       40      5     0.461     0.331    22.091     0.447

.. list-table:: Design slack, same runs (ns)
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - slow
     - 1.906
     - 1.903
     - 0.169
     - 0.220
   * - typ
     - 3.075
     - 3.219
     - 0.084
     - 0.124
   * - fast
     - 3.717
     - 3.820
     - 0.037
     - 0.051

The sign-off's own timing checks on the new layout (``--only
slack,electrical,clocks``) passed with setup +1.901 ns and hold +0.048 ns,
against +1.926 and +0.051 at release 1.0. The largest insertion delay fell
from 8.2 ns to 2.7 ns at the slow corner, and the depth from 62 to 17. The
tree has more buffers than the string (716 against 537 on both resets), most
of them the 155 repeaters. The removal slack rose at every corner, because
the earliest pins now sit behind a few buffers each, where some had sat
almost at the synchronizer.

Not done: the trees are not balanced against each other, since a clear has
a whole cycle less its recovery time and no skew target. The crosstalk
figures are the router's estimate; the sign-off has no noise check.
