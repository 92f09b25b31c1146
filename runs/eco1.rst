Release 1.1: the late-symbol flag as a functional ECO
=====================================================

Release 1.1 adds STATUS bit [4] ``symbol_late`` to each chain (interface
notes, Registers, Late symbols) as a functional ECO on the routed database of
release 1.0.1, which make rebuilds from the frozen RTL and scripts. ``make
eco`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy, synthesizes
the copy with the released script, finds the changed endpoints
(``flow/eco_cones.py``) and builds their cones into the routed database
(``flow/eco_edit.tcl``). The plan's section Release 1.1 ECO gives the method
and derives the ECO's goals.

The patch
---------

Synthesis of the patched copy gives 52,719 logic cells and 8,303 flops,
against 52,595 and 8,299 for the released RTL: ``u_core_regs`` grows from 266
to 278 cells and from 71 to 75 flops, and ``u_core_gate``'s enable from 9 to
11 cells. Synthesis optimises across the units, so the other units moved by a
few dozen cells each in that netlist; none of that is taken over. The
comparison over 8,192 random patterns finds 14 changed endpoints::

    14 changed endpoints, 4 new registers, 48 cells to copy, 0 endpoints gone
      changed u_core_gate.u_cell/GATE
      changed u_core_regs.in_step[0]$_DFF_PP0_/CLK, /D, /RESET_B (and [1])
      changed u_core_regs.late_sticky[0]$_DFF_PP0_/CLK, /D, /RESET_B (and [1])
      changed u_sync.reply_rdata[4]$_DFFE_PP_/D

The first attempt paired the new cones' inputs with start nets by the values
they had in the synthesized start netlist. The sign-off's equivalence check
then failed on 53 registers of ``u_sync`` (the register-bus capture and its
receiver state) behind ``u_core_gate``: the layout's repairs had turned the
polarity of net ``_0818_`` under its old name, so the copied enable took the
inverse of one term. Start nets are now found by their values in the routed
database's own netlist, and the equivalence check passes.

The edit
--------

``build/seabed_ofdm_eco1/reports/1_edit.txt``::

    new registers 4, copied cells 48, fanout buffers 3, removed cells 17
    nets rewired 152, farthest legalisation move 16.772 um
    router violations 0, antenna violations 0
    chain 2: u_core_regs.in_step[0]$_DFF_PP0_ after u_chain0.u_corr.step_product\[13\]$_DFFE_PP_, 21.027 um away
    chain 1: u_core_regs.in_step[1]$_DFF_PP0_ after u_chain0.u_pass.state\[1\]$_DFFE_PP0P_, 111.351 um away
    chain 0: u_core_regs.late_sticky[0]$_DFF_PP0_ after u_chain0.u_pass.total_work\[13\]$_DFFE_PP0P_, 236.882 um away
    chain 3: u_core_regs.late_sticky[1]$_DFF_PP0_ after u_chain1.u_lane0.product_qi\[14\]$_DFFE_PP_, 375.032 um away

The 17 removed cells are the old enable of ``u_core_gate`` (8 cells), the
reset tree's leaf that drove only that enable, and the old read path of bit
4 in ``u_sync`` (8 cells). Three start nets that the cones pushed to nine
pins (``_0394_``, ``net7258`` and ``net8008``) got a buffer each; a first
build without that step broke the library's fanout limit on two nets. The
new flops sit on leaves of the register side's clock tree, the core reset
tree and the ``scan_en`` tree with room for one more pin, behind
``u_core_gate``. The core chains hold 974 to 976 flops; holding them to one
flop apart, as at 1.0.1, took scan wires of 1.1 and 2.0 mm in a trial, so
the chains were allowed one more flop of spread.

One more fault showed in the first whole sign-off of the ECO: the new
registers had come in under their synthesis names with raw brackets
(``u_core_regs.in_step[0]$_DFF_PP0_``), where the database escapes every
other bus register's brackets. The DEF and SPEF readers took the brackets as
a bus bit, and the parasitics check found 24 nets around the new registers
(their clock leaves, scan links and D nets) with partial parasitics::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 24 of 67034 loaded nets have no or partial parasitics
            (unrouted or open?): clknet_leaf_20__0626_, clknet_leaf_24__0626_, ...

The ECO now names them with escaped brackets, and the check passes.

Sign-off of the ECO configuration
---------------------------------

The whole run of ``signoff/seabed_ofdm_eco1.toml`` with ``--record``, in the
working tree at commit b1de5eb, passed every check but mutants::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 17 changes
    PASS  equiv        6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  slack        39 of 39 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF FAIL seabed_ofdm_eco1 (not signed off): 29 passed; failed: mutants

Its figures: cells added 55, removed 17, resized 0, moved 0, nets rerouted
188; setup +1.901 ns and hold +0.049 ns; 52,719 logic cells and 8,303
registers; power 34.74 mW on the workload. The mutants draw on the patched RTL
has the released RTL's survivors (the kernel sweep end count is number 32
here), so the miss is listed for this configuration too. The release run
(``runs/release-2.rst``) repeats all of it from a clean checkout.

Timing before and after
-----------------------

``scripts/reset_tree.tcl`` on the routed, extracted layouts, each corner with
its RC corner's SPEF (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup 1.0.1
     - Setup 1.1
     - Hold 1.0.1
     - Hold 1.1
     - Core reset recovery 1.0.1
     - 1.1
   * - slow
     - 1.903
     - 1.903
     - 0.220
     - 0.220
     - 8.031
     - 7.459
   * - typ
     - 3.219
     - 3.219
     - 0.124
     - 0.124
     - 9.374
     - 9.056
   * - fast
     - 3.820
     - 3.820
     - 0.051
     - 0.051
     - 10.103
     - 9.925

The worst paths are untouched. The core reset's latest pin moved from 2.67
to 3.24 ns at the slow corner, because the copied enable cone reads the reset
at the bypass mux's own net, whose wire now reaches that cone. Recovery keeps
more than 7 ns.

Not done or not checked: the ECO keeps the start layout's fill around the
new cells and re-fills only the freed sites; metal density is not checked
here either. The stricter antenna deck for SRAM pins was not run.
