Power shares on a netlist with dead chains
==========================================

The power-shares check runs the idle, siso4 and workload benches on a
netlist, then again over each run's window to record activity, and gives the
idle and siso4 power as shares of the workload's. On the clean final netlist
of release 1.2 the siso4 and workload activity runs took 45 and 69 minutes.
The sign-off's faults check runs every command on a clean copy as well as on
the faulted one, so this check has no entry in ``signoff/seabed_ofdm.toml``,
and its fault is recorded here from one run outside the sign-off.

Fault
-----

``tests/faults/shut_chain_gates.sh`` ties the enable of both chains' clock
gates (``u_chain0.u_chain_gate`` and ``u_chain1.u_chain_gate``) low in the
final netlist, so neither chain is clocked after power-up. Such a netlist
draws little power in every run, and the check must not pass it on its
shares.

We copied the project and its build, applied the script to
``build/seabed_ofdm/seabed_ofdm.v`` in the copy, and ran the check with the
arguments that the own checks give it, on one thread a simulation::

    sh tests/faults/shut_chain_gates.sh build/seabed_ofdm/seabed_ofdm.v
    make power-shares NETLIST=build/seabed_ofdm/seabed_ofdm.v SPEF=build/seabed_ofdm/seabed_ofdm.spef \
      DEF=build/seabed_ofdm/final.def THREADS=1

It ran on 2026-12-21 from 18:58:53 to 19:03:14 UTC (261 s) and exited with
an error. The lines it printed, less the command line::

    idle: bench PASS in 4 s, window 2132.6 to 237409.3 ns
    idle: activity in 148 s
    siso4: bench FAIL in 171 s, window none to none ns
    ERROR siso4 edge 40196 (472874000): STATUS 0 bit 8 never read 1
    ERROR siso4 edge 48203 (567064000): write to 8000 got no B response
    ERROR siso4 edge 48203 (567064000): write fa21007f to 8000 (strobes 1111) answered no response, expected OKAY
    ERROR siso4 edge 56210 (661255000): write to 8004 got no B response
    ERROR siso4 edge 56210 (661255000): write ee17f4f3 to 8004 (strobes 1111) answered no response, expected OKAY
    workload: bench FAIL in 183 s, window none to none ns
    ERROR workload edge 40196 (472874000): STATUS 0 bit 8 never read 1
    ERROR workload edge 48203 (567064000): write to 8000 got no B response
    ERROR workload edge 48203 (567064000): write fa21007f to 8000 (strobes 1111) answered no response, expected OKAY
    ERROR workload edge 56210 (661255000): write to 8004 got no B response
    ERROR workload edge 56210 (661255000): write ee17f4f3 to 8004 (strobes 1111) answered no response, expected OKAY
    FAIL  siso4: the bench did not pass on this netlist
    FAIL  siso4: no activity, so no power
    FAIL  workload: the bench did not pass on this netlist
    FAIL  workload: no activity, so no power
    corner typ_1p20V_25C, parasitics extracted, build/seabed_ofdm/power/parasitics.spef
    activity from the testbench on build/seabed_ofdm/seabed_ofdm.v, zero delay, registers starting at 0
    SRAM power is printed apart and is not in the shares
    run       bench window ns                 cycles     pins    cells mW   seq mW   comb mW  clock mW   SRAM mW
    idle      PASS  2132.6-237409.3            20000   100.0%      0.3231   0.0765    0.0066    0.2400    0.0095
    FAIL  no full-load power, so no shares

The chain registers never answer, so siso4 and workload end at their
watchdog of 3,000,000 core cycles with no power window.

Results
-------

.. list-table:: Standard-cell power at the typical corner (mW)
   :header-rows: 1

   * - Run
     - Clean netlist, release 1.2
     - Chain gates shut
   * - idle
     - 0.3234, bench passes
     - 0.3231, bench passes
   * - siso4
     - 9.93, bench passes
     - bench fails, not measured
   * - workload
     - 40.03, bench passes
     - bench fails, not measured
   * - verdict
     - pass (0.8 % and 24.8 %)
     - fail

The idle figure hardly moves, because idle chains are gated in the clean
netlist too. The bench verdicts caught this fault, not the share limits.
Neither limit (idle at most 15 %, siso4 at most 40 % of full load) has been
seen failing on a planted fault, since a fault that raises a share needs the
full activity runs of siso4 and workload, over an hour on this netlist.
