Mutant survivors 2, 22, 25 and 31: tests, then proofs of our own
================================================================

Release 1.0 ended with the sign-off's mutants check open at 25 of 30 caught
over all modules, against a bar of 26, with survivors 2, 22, 25 and 31
argued but not proven (``mutants-2``). One more caught mutant is the whole
distance to a pass. This round tried the bench first and then proofs of a
kind different from the equivalence checker's, with invariants that we
wrote.

Tests
-----

We read the four survivors again against the sign-off's rule that an output
counts in every cycle, valid or not, and traced each mutated register to
every port and register-bus value that it can reach: the stream data buses
with their valids low, the readies at rest, ``s_axi_rdata`` and the
responses between transfers, and STATUS, PASS_COUNT, SYMBOLS and SUBFRAME
read afterwards. None of the four reaches an output of the block as the
sign-off builds it (``LANES`` = 2), so no test can catch them. We still
drove the corner that each argument rests on, inside the existing runs, and
asserted only values that the specification fixes.

Survivor 22, ``strobe_q`` without reset
    The strobe pin register feeds only ``release_now`` of the two pass
    controllers (``strobe && arrived``). Without its reset it differs from
    the RTL while the core reset is asserted, when every pass controller is
    held, and in the one cycle after the edge that releases the reset
    synchronizer. In that cycle ``full`` of both buffers still has its reset
    value, so ``arrived`` is low and no release can start. The ``core_reset``
    run now resets the core while a symbol is held for its strobe (STATUS
    ``symbol_held`` read as 1), with the strobe pin high from two edges
    before the reset pin rises to six edges after it, past the
    synchronizer's release. It checks that nothing is released for D + 200
    edges, that STATUS shows no held symbol, pass or sticky bit, and that
    SYMBOLS and PASS_COUNT read 0, as the specification gives them for a
    symbol cut by a core reset and a strobe with no arrived symbol.

Survivor 25, ``core_regs.chains`` without reset
    The enables reach only the inserters' ``start`` and ``apply`` terms, and
    each of those needs ``set_pending`` or ``follow``, which in turn needs
    ``pending[1]`` one edge before. The pending flags are reset, and the only
    edge that raises them (``land``) loads the enables as well, so any logic
    that reads the enables sees those of the last set that landed after the
    reset. The ``wake_axi`` run now resets the core while the SP4_2 MIMO set
    waits for the next subframe. Both enables are set in it, so the mutant
    keeps chain 1 enabled across the reset where the RTL clears it. Right
    after the release the run reads STATUS (no sticky bit, pass or held
    symbol), SUBFRAME 0 and SYMBOLS 0 of both chains and ACTIVE_CHAINS 3,
    commits the same set again at once, and reads ``chain_active`` set and
    SUBFRAME still 0 on both chains. The MIMO symbol from rest that follows
    keeps its take and release checks, now counting one symbol and one
    subframe since the reset.

Survivor 2, chain 1 buffer read select without ``lane_request[1]``
    With two lanes the select steers only the drain queue, whose entries are
    written three edges after a drain read, so the mutant differs only if a
    drain read of ``buf0`` falls in the same cycle as a lane-1 read. Lane
    reads happen only while a pass runs, and a strobe starts no new pass.
    The drain starts 4,216 edges after the strobe, later than the last read
    of a pass that started on the edge before the strobe's. The next
    symbol's passes wait for its fill, which waits for the drain's last
    read. The ``mimo_align`` run now sends four more MIMO symbols with step
    0, each with its strobe 7, 8, 9 or 10 edges after the arrival, which
    straddles the start of the first pass on both chains (PASS_COUNT 0/0,
    0/0, 1/1, 1/1). With step 0 every pass has alpha 0, so the samples leave
    as they came whatever the pass count. The run checks them, D, SYMBOLS
    and the pass registers of both chains, and fails on a PASS_COUNT above 1,
    since a second pass cannot start within 10 edges of the arrival. In a
    probe build outside the project, the closest that a drain read of
    ``buf0`` came to a lane-1 read in any run was 63 edges, for the strobe 9
    edges after the arrival.

    The one-lane build (``make sim-lanes1``) reads lane 0's data through
    this select, so there the mutant would change the output of every pass.
    The sign-off builds the top with its default of two lanes. We did not run
    the mutant at one lane.

Survivor 31, kernel sweep end count, one more fetch
    The extra fetch comes four edges after the last one, when no lane loads
    a kernel value any more. Its only effects are the crossbar word, which
    the next sweep reloads before its first use, and one macro read. A
    register-bus access could be lost only if it were served on the edge of
    that fetch, since the fetch has priority in the macro input registers,
    but ``pass_running`` stays high for ten more edges and every access in
    that time is refused. The ``strobe`` run now reads one kernel word at the
    end of each of the 16 passes of its ``zero_alpha`` symbol, each meant to
    reach the kernel store one edge later than the one before. The fabric
    clock rounds each arrival to one of two core edges, so in the probe
    build the reads reached the store at 12 offsets from 2 before to 14
    after the last fetch (-2, -1, +1, +2, +4, +5, +7, +8, +10, +11, +13, +14),
    including the extra fetch at +4. Reads meant for up to 8 edges after the
    last fetch must answer SLVERR, and any read that is served must return
    the loaded word. One read (at +14, after ``pass_running`` fell) was
    served.

    These reads go to chain 0, and the sign-off's mutant sits in chain 1
    (``u_chain1.u_kernel``). No run of the bench has chain 1 pass 16 times
    outside the workload, whose register traffic feeds the power figures,
    so the corner is driven on chain 0 only.

Each survivor was applied as ``tests/mutants/mutantN.patch`` to a copy of
the RTL, which patches the module and so both chains, and all 18 runs (the
12 of the bench and the 6 wake-up runs) passed on it. In the same builds a
monitor outside the project hashed every output port at every edge of its
clock. The hashes matched the unmutated RTL's in every run, so none of the
four moved any output bit in any cycle of the bench.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Run
     - Corner driven
     - Result
   * - 22
     - ``core_reset``
     - core reset with a symbol held and the strobe high across the release
     - not caught, outputs identical
   * - 25
     - ``wake_axi``
     - core reset with a MIMO set pending, then reads and a commit
     - not caught, outputs identical
   * - 2
     - ``mimo_align``
     - strobe 7 to 10 edges after the arrival, across the first pass start
     - not caught, outputs identical
   * - 31
     - ``strobe``
     - one kernel read per pass around the end of the sweep, chain 0
     - not caught, outputs identical

The new checks were tried on a broken copy of the RTL (kernel reads not
refused during a pass, the buffer's ``full`` flag and the inserter's
subframe count without reset). The ``wake_axi`` reads failed (``read of 0114
gave 00000001, expected 00000000``), and so did the kernel reads (``kernel
read -2 edges after the last fetch of pass 1 answered OKAY``, and ten more).
The ``core_reset`` run failed at an earlier core reset and never reached
the new part, so the new part of ``core_reset`` was not seen to fail.

The 12 runs of the bench took 37.1 s and 38.6 s of processor time together
in two runs of the sign-off's bench check (36.0 s before the change), against
its guideline of 40 s. The new parts add about 1 s (the four MIMO symbols of
``mimo_align``, the held symbol of ``core_reset``). Other work loaded the
machine at the time, so the wall time of the runs was 59 s to 77 s.

The sign-off's checks on the changed bench::

    PASS  bench        16 of 16 items passed
    PASS  coverage     12 of 12 items passed
    OPEN  mutants      1 of 2 items passed, 819 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
            equivalent, 2 set aside)

The count over all modules stays at 25 of 30 against the bar of 26, and 15
of 20 in control logic (bar 14). The survivors are the same four, and the
miss stays open.

Proofs
------

The equivalence checker left survivors 2, 22, 25 and 31 undecided from reset (``mutants-2``),
because each argument rests on an invariant over the surrounding state that it did not find. We
wrote those invariants ourselves and proved them with SymbiYosys (smtbmc with yices) on Yosys and
its SystemVerilog frontend. Survivors 2, 22 and 25 are now proven. Survivor 31 is not, and its
miter shows a difference that a chain-level simulation confirms.

``scripts/mutant_proofs.sh`` copies ``rtl/`` twice into a run folder, applies the patch to the
second copy, renames its modules with the suffix ``_mutant`` and runs ``sby`` on the harness in
``tests/mutants/proofs/``. ``make mutant-proofs`` (``scripts/mutant_proofs.mk``) runs every proof
and every must-fail run, four side by side with one solver thread each, bounds each proof to one
hour, and fails unless every proof passes and every must-fail run fails. The whole set took
3 min 19 s. The times below are wall times with four runs side by side.

Models used by the proofs
~~~~~~~~~~~~~~~~~~~~~~~~~

* Clocks. Every clock gate is the kit's latch cell, modelled as a latch that is open while its
  clock is low. ``formalff -declockgate`` turns every gated clock into an enable on its root, so
  each proof runs on one clock and a step is one edge. The whole-chip miters draw ``core_clk`` and
  ``fabric_clk`` from that clock through two gates with free enables, which covers every order of
  core and fabric edges, both at once included.
* Resets. Asynchronous resets go through ``async2sync``. A reset then acts on the flop outputs in
  the step it is asserted and is seen by the next edge. Every reset in the design leaves its
  two-flop synchronizer on a clock edge, so its release, the moment these arguments turn on, is
  modelled exactly. A first version of the survivor 22 miter with ``multiclock on`` (exact
  asynchronous timing, two plain copies) was stopped after 12 minutes, still at its first step.
* SRAMs. The macros hold no array, and an enabled access loads the output with a free word. Two
  copies get the same word when their accesses agree. Each miter proves that the macro inputs stay
  equal, or for survivor 31 tracks which macro was read differently.
* Start. The miters start both copies in the same, otherwise free, state. The premise proofs start
  from reset. The test pins are tied low.

The block miters compare every register through a list that ``state_pairs.py`` writes from the
elaborated original. Two plain copies of the whole chip were still at their first step after
19 minutes, so for the whole-chip miters ``share_state.py`` makes the mutated copy read the original's registers and
keeps its own registers only for the comparison at the next edge. This is the induction step of
"every register equal", with each shared cone met once. Only the registers that the argument names
stay apart.

Survivor 22, ``strobe_q`` without reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scope is the whole chip, since ``strobe_q`` sits in the top. Every register but ``strobe_q`` is
equal at every step, and while the two ``strobe_q`` differ, neither chain's buffer is full. The
two ``strobe_q`` agree from the first core edge after each release of the synchronized core
reset, so both states agree one edge after each release, and no output differs at any step.
k-induction closes at depth 2 in 70 s. Without the buffer term the induction fails. With
``caught13`` in place of the survivor the miter fails at step 1, on ``active_threshold``.

Survivor 25, ``core_regs.chains`` without reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scope is the whole chip again, because the enables are read by the pilot inserter of each chain.
The enables do not agree a fixed number of edges after a reset, since the mutant keeps its old
value until the first set lands. We proved instead that every other register is equal at every
step, and that while the enables differ no set has landed, ``pending`` is ``00`` and ``follow_q``
is low, which are the only conditions under which an inserter reads them. No output differs.
Depth 2, 47 s. Without the ``pending`` and ``follow_q`` term the induction fails. ``caught13``
fails at step 1.

Survivor 2, buffer read select without ``lane_request[1]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The premise is an invariant of the unchanged chain: a drain read of ``buf0`` never meets a lane
request to ``buf1``. The pilot inserter is replaced by free outputs, and the proof runs for
``CHAIN`` 0 and 1. The invariants follow one pass by its age in controller edges, counted in the
harness. The correction unit counts ages 1 to 45, the lanes take ``go`` at 48, lane 1 makes its
last request at 4155 and the lanes report at 4157. A release during a pass comes after the pass
starts, so its count stays below the age, and the drain starts 4216 edges after the release. The
lane invariants tie ``read_word``, ``next_index`` and ``x_index`` to the lane cycle. Depth 12,
10 s for each chain. A planted assertion that no released pass reaches age 100 fails in the
induction, so the invariants do not exclude the states that matter.

The miter of two ``symbol_buffer`` copies assumes the premise on the original and proves every
output and register equal. ``read_select`` may differ only in a stage that carries no drain read.
Depth 3, 46 s. ``caught24`` fails at step 1.

Survivor 31, kernel sweep end count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The premise holds on the unchanged chain for ``CHAIN`` 0 and 1 (depth 12, 16 s and 18 s). No
``go`` and no served bus access come up to seven edges after the last fetch of a sweep, and no
lane reads a kernel word while the lane registers hold the mutant's extra word. The store's phase
and word count step down with the pass age, so the last fetch comes at age 4148 less the low bits
of the start value. The lanes read their last kernel value at 4151 and the extra word lands at
4152 or later.

The ``kernel_store`` miter does not close under that premise. The induction fails at depth 12
(94 s) on ``k_ack`` and ``k_err``. The original's store clock gate closes a few edges after the
last fetch, while the mutant keeps it open for its extra fetch, so a kernel request in that span
is refused by the mutant one edge earlier than by the original. The argument of ``mutants-1``
("every bus access is refused") covers the answer but not its timing. A planted assertion that no
kernel request comes five edges after the last fetch fails in the premise's induction, so the
proven invariants allow such a request.

A bench of two chain-0 copies in the simulator, kept out of the repository, ran one fill and its
first pass and raised a kernel request a set number of edges after the last fetch::

    k_req at 12376 (tail 5), pass_running 1, gold gate 0 mutant gate 1
    cycle 12377: k_ack gold 0 mutant 1  k_err 0 1
    cycle 12378: k_ack gold 1 mutant 0  k_err 1 0

Delays of 5 to 8 edges give the difference, and 1 to 4, 9, 10 and 12 do not. ``k_ack`` drives
``bus_done`` of ``core_regs`` in the same cycle, so the core side of the register-bus handshake
acknowledges one core edge earlier. Whether that moves a response at the pins depends on the clock
ratio, and it was not checked. Survivor 31 goes back to the bench as a likely catch, with a kernel
access timed to reach the chain just after the last kernel fetch of a pass.

Our own mutation ``tests/mutants/proofs/mutant31_must_fail.patch`` (the upper half of a kernel0
word read back as the lower half) fails the miter at step 5.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Scope
     - Outcome
     - Time, depth
     - Must-fail run
   * - 22
     - ``seabed_ofdm``
     - proven, equal one core edge after each reset release, outputs always equal
     - 70 s, 2
     - ``caught13`` fails at step 1
   * - 25
     - ``seabed_ofdm``
     - proven, equal but for ``chains`` until the first set lands, which no reader sees
     - 47 s, 2
     - ``caught13`` fails at step 1
   * - 2
     - premise on ``ofdm_chain`` (both chains), miter on ``symbol_buffer``
     - proven
     - 10 s and 10 s, 12; 46 s, 3
     - ``caught24`` fails at step 1
   * - 31
     - premise on ``ofdm_chain`` (both chains), miter on ``kernel_store``
     - premise proven, miter fails on ``k_ack`` one edge early, seen in simulation
     - 16 s and 18 s, 12; 94 s, 12
     - own mutation fails at step 5

Not checked: the survivors at one lane, scan mode, and survivor 31 at the chip pins.
``make mutant-proofs`` fails on survivor 31, and will until that survivor is caught or its
difference is shown harmless.

Outcome
-------

The check stays at 25 of 30 over all modules (bar 26) and 15 of 20 in
control logic (bar 14). Four different attempts have now been made on these
survivors:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Record
     - Outcome
   * - tests on every output and register read (survivor 8 among them)
     - ``mutants-2``
     - survivor 8 caught; 2, 22, 25 and 31 change no output in any run
   * - the equivalence checker from reset, 1,200 s each
     - ``mutants-2``
     - survivor 15 proven; 2, 22, 25 and 31 undecided
   * - the same with 5,400 s each
     - ``mutants-2``
     - undecided again
   * - bench corners for each argument, then hand-written invariants by
       k-induction
     - this record
     - 2, 22 and 25 proven to change no output; 31 not caught by any bench
       run and not proven, since its kernel store acknowledges a refused
       request one core edge earlier in a window of four edges

So not every survivor is proven, and the miss stays in ``signoff/pending``
as a plain miss with the best figure, 25 of 30, and its cause: survivors 2,
22 and 25 change no output (proven), and survivor 31 changes an internal
acknowledge by one edge, which no bench run carried to a port. Whether it
can reach ``s_axi_*`` in some phase of the two clocks was not checked.
