Power shares with the chain and unit clock gates held open
==========================================================

The power-shares check had been seen failing only on a netlist whose bench
stops (``runs/faults-1.rst``), never on its share limits. This fault keeps
the function and raises only the clock power.

Fault
-----

``tests/faults/open_chain_unit_gates.sh`` ties the enable (``GATE``) of the
sixteen clock gates that the RTL places in the chains high in a copy of the
final netlist: each chain's ``u_chain_gate``, and the gates of its buffer
(``u_core_gate``, ``u_port_gate``), kernel store, two lanes, pass
controller and correction unit. It finds them by their instance names and
stops unless it changed exactly sixteen. The registers behind them keep
their own enables, so every bench run still passes, but every chain
register is clocked at every edge, at rest too.

We made a copy of the project at commit d616b1d with the script added
(committed as 04dc5a2), with the release 1.2 final netlist, final DEF and
extracted SPEF in its build (``seabed_ofdm.v`` equal to 1.2's by SHA-256),
applied the script (``clock gates held open: 16``), and ran the check with
the arguments that the own checks give it, on two threads a simulation::

    sh tests/faults/open_chain_unit_gates.sh build/seabed_ofdm/seabed_ofdm.v
    make power-shares NETLIST=build/seabed_ofdm/seabed_ofdm.v SPEF=build/seabed_ofdm/seabed_ofdm.spef \
      DEF=build/seabed_ofdm/final.def THREADS=2

It ran on 2026-12-22 from 00:30:53 to 01:53:44 UTC (4,970 s, beside the
100 MHz grade's sign-off) and exited with an error. What it printed, less
the command line::

    idle: bench PASS in 7 s, window 2132.6 to 237409.3 ns
    siso4: bench PASS in 16 s, window 1456983.2 to 3880367.2 ns
    workload: bench PASS in 20 s, window 3207242.8 to 5630626.8 ns
    idle: activity in 206 s
    siso4: activity in 3448 s
    workload: activity in 4870 s
    corner typ_1p20V_25C, parasitics extracted, build/seabed_ofdm/power/parasitics.spef
    activity from the testbench on build/seabed_ofdm/seabed_ofdm.v, zero delay, registers starting at 0
    SRAM power is printed apart and is not in the shares
    run       bench window ns                 cycles     pins    cells mW   seq mW   comb mW  clock mW   SRAM mW
    idle      PASS  2132.6-237409.3            20000   100.0%     42.0066  28.5000    0.0066   13.5000    0.3470
    siso4     PASS  1456983.2-3880367.2       206000   100.0%     42.2300  27.7000    1.0300   13.5000    4.9400
    workload  PASS  3207242.8-5630626.8       206000   100.0%     50.4200  29.8000    7.1200   13.5000   30.3000
    FAIL  idle / full load 83.3 % (at most 15 %)
    FAIL  siso4 / full load 83.8 % (at most 40 %)
    make: *** [scripts/power_shares.mk:11: power-shares] Error 1

Results
-------

.. list-table:: Standard-cell power at the typical corner (mW)
   :header-rows: 1

   * - Run
     - Clean netlist, release 1.2
     - Chain and unit gates held open
   * - idle
     - 0.3234 (0.8 %)
     - 42.01 (83.3 %)
   * - siso4
     - 9.93 (24.8 %)
     - 42.23 (83.8 %)
   * - workload
     - 40.03
     - 50.42
   * - verdict
     - pass
     - fail on both share limits

The siso4 and workload windows open about 0.1 and 0.2 ms earlier than on
the clean netlist (1,553,377.4 and 3,400,007.8 ns in the clean run of
``runs/release-5.rst``); the shift was not traced. Each window still spans
the same 206,000 cycles.

Held open, the chain trees and registers draw about 42 mW whether or not a
symbol is in flight, so both shares fail their limits while every bench run
passes. The check is seen failing on its limits.

Not done: this fault has no ``[[fault]]`` entry, since the sign-off runs a
fault's command on a clean copy as well, and each run takes over an hour.
