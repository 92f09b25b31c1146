Mutants after the idle state: one more caught, one proven
=========================================================

The sign-off's mutants check draws the same 30 mutants over all modules as
in ``mutants-1`` (the draw follows each expression's own text), and the six
survivors were the same after the idle-state RTL change. We took each of
them again, testing first and proving only where no test can reach.

Survivor 8 (the fabric side's settle count, one bit inverted) was wrongly
called harmless before. It moves the default set after a fabric reset from
the tenth fabric edge to the sixth, and the tone-reservation settings are
taken when a fill starts, so a fill that starts in between keeps the running
set on the RTL and gets the defaults on the mutant. The specification left
that cycle open; the plan and the interface now give the tenth fabric edge,
and the ``fabric_reset`` run starts one fill before it (one pass, corrected
output) and one after it (no pass, raw output). The mutant fails with
``PASS_COUNT 0, expected 1`` and 8,186 wrong samples.

The other five change no output in any argument we could make, so we tried
proofs: ``tools/mutant_eqcheck.sh`` applies ``tests/mutants/mutantN.patch``
to a copy of the RTL, builds both sides to gates the same way, and has the
equivalence checker compare them from reset within the smallest scope. The
script reports a difference for three mutations that do change outputs
(``caught7``, ``caught13``, ``caught24``)::

    mutant15  pilot_sequencer, chain 1   Verdict: EQUIVALENT (exit 0)
    mutant2   ofdm_chain, chain 1        Verdict: INCONCLUSIVE (exit 2): budget-exhausted
    mutant22  seabed_ofdm                Verdict: INCONCLUSIVE (exit 2): budget-exhausted
    mutant25  seabed_ofdm                Verdict: INCONCLUSIVE (exit 2): budget-exhausted
    mutant31  ofdm_chain, chain 1        Verdict: INCONCLUSIVE (exit 2): budget-exhausted
    caught7   pilot_sequencer, chain 1   Found difference for PO: next_data
    caught13  seabed_ofdm                Found difference for PO: s_axi_rdata[10]
    caught24  ofdm_chain, chain 1        Found difference for PO: u_buffer.u_buf1.u_macro.A_WEN

.. list-table::
   :header-rows: 1

   * - Survivor
     - Verdict
     - Argument
   * - 8, settle count
     - caught by ``fabric_reset``
     - changes which settings a fill just after a fabric reset takes
   * - 15, reserved-carrier walker cleared with bit 0 inverted
     - proven equivalent
     - the load one position later sets the target again, below any active
       carrier
   * - 2, buffer read select without lane 1's request
     - undecided
     - lane 1 never reads while a drain reads ``buf0``
   * - 22, ``strobe_q`` without reset
     - undecided
     - the stale strobe lasts one cycle after a core reset, with no buffer
       full
   * - 25, ``core_regs.chains`` without reset
     - undecided
     - the enables are loaded on the edge that raises the pending flags
   * - 31, kernel sweep end count
     - undecided
     - the extra fetch comes after the lanes' last kernel word, while every
       bus access is still refused

A third attempt gave the four undecided proofs a wall budget of 5,400 s
and a search budget of 5,000 s each (``BUDGET_S`` and the checker's search
time), three threads each, side by side. None was settled::

    mutant2   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 3550 s;
              difference-under-a-guessed-pairing u_buffer.read_select ...
    mutant22  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 3742 s;
              difference-under-a-guessed-pairing strobe_q ...
    mutant25  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    mutant31  Verdict: INCONCLUSIVE (exit 2): difference-under-a-guessed-pairing u_kernel.sweeping ... differs under a
              pairing that names do not give

In each, the checker pairs the mutated register with its own twin and then
finds the pairing broken in the cycle that the mutation touches; the
argument that the difference never reaches an output needs an invariant
over the surrounding state (a drain never overlaps a lane-1 read, no buffer
is full in the first cycle after a core reset, the pending flags and the
enables rise together, the pass outlasts the extra fetch), which the
checker did not find and which we have not written.

The check now reads 25 of 30 over all modules (bar 26) and 15 of 20 in
control logic (bar 14), in a run of the whole bench with the wake-up runs.
Four survivors are argued but not proven: the proofs of 2 and 31 span
thousands of cycles and would need invariants written by hand, and 22 and
25 need the whole top. The miss stays in ``signoff/pending`` as a plain
miss, not a tool item, since not every survivor is proven.
