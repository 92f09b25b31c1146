Design review
=============

The plan was reviewed against the requirements before design work, in three
hunts: ordinary operation, limits with errors and mode changes, and budgets.
A second reading of the plan added the R2 cases. The idle state, a change of
the clock structure after RTL freeze, had its own reading (R3), which got
only the requirements and the plan's section on clock, power and test
structure. The late-symbol flag of release 1.1 had its own reading too (R4),
with the requirements and the changed sections of the plan and the interface
only. Its cases on symbol pairing in MIMO were then run as probes on the
released RTL, and four of them were faults of release 1.0's release rules,
which release 1.2 fixes in its RTL. The changed sections of release 1.2 had
a reading of their own (R5), again with the requirements and those sections
only, and the specification was fixed before the RTL. The 100 MHz grade's
plan had a reading of its own (GR), against the requirements and the routed
1.2 figures. The area recovery of release 1.4 had one too (AR), against the
requirements, the released RTL and figures and both sign-off configurations.
The pairing runs are
named by their ``+run`` value (``make pairing``, ``tests/pairing``). Each row gives the failing
case, its severity, the fix now in the specification, and the bench run or
layout run that covers it. Bench runs are named by their ``+test`` value;
the ``wake_*`` runs belong to the second bench top, ``seabed_ofdm_wake_tb``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An AXI write with ``s_axi_bready`` held high: a registered ready tells
       the block of the handshake a cycle late, so ``bvalid`` stays up and the
       master takes a second response. The same holds for ``carrier<N>``,
       ``gi<N>`` and R.
     - serious
     - The ready input of every sending port drives the hold select of its
       output registers directly. Receiving ports keep registered inputs and
       a two-entry skid buffer.
     - ``latency`` (random ``gi`` ready), ``regs`` (random B and R ready),
       sign-off timing of the ready inputs
   * - DR-2
     - One lane, limit 16, low threshold: pass 11 is running at the
       103,000-cycle strobe and would be cut after about 3,600 samples, which
       puts a windowed kernel on the data carriers.
     - serious
     - A strobe lets the running pass finish and starts no new one. The
       release comes exactly D cycles after the strobe.
     - ``strobe``
   * - DR-3
     - Software configures while ``core_rst_n`` is held. Every write answers
       OKAY and nothing crosses, so the core runs on defaults.
     - serious
     - Four-phase idempotent handshakes, each end reset by its own domain.
       After its reset the core requests the committed set and keeps its
       input ports closed until it lands.
     - ``core_reset``, ``fabric_reset``
   * - DR-4
     - A pattern change at a subframe boundary lands between the two chains'
       first carriers, so the MIMO pair is sent with two patterns, or with
       the new pattern and the old boost.
     - serious
     - Pending set and commit bit, the whole set crossing in one transfer,
       and a common switch subframe for both chains.
     - ``pilots``
   * - DR-5
     - With L = 3, a cell whose carrier port stalls three cycles leaves at
       t + 6, which breaks the fixed latency.
     - serious
     - The IFFT holds ``carrier<N>_ready`` high within a symbol, the inserter
       starts a symbol only while it is high, and a drop inside a symbol
       stalls without loss and sets ``carrier_break``.
     - ``latency``, ``errors``
   * - DR-6
     - A kernel reload takes most of a symbol, and a pass during it mixes old
       and new kernel words.
     - minor
     - Kernel accesses while a pass runs answer SLVERR and change nothing.
     - ``regs``
   * - DR-7
     - Four macros, the channels and a 450 um east strip add up to 3,818 um
       against a 3,808 um core.
     - minor
     - The east strip takes what is left, and the row widths are derived
       from the core width once the outline is fixed.
     - floorplan check in CI, placed layout picture
   * - DR-8
     - The 2048x64 read budget was stated as 1.6 ns, but the capture scan
       flop's setup and the derate on unshared clock branches leave 1.3 ns.
     - minor
     - Budget corrected, SRAM clock pins clocked about 0.5 ns early, capture
       registers within 50 um of the pins.
     - ``make macro-paths`` on the routed layout (run record macro-paths)
   * - R-1
     - A rough model put idle power at 10 to 17 % of full load against the
       15 % limit.
     - risk
     - Chain gates near the root of each chain's tree, fabric logic gated by
       register-bus activity.
     - ``make power-shares`` on the ``idle``, ``siso4`` and ``workload``
       runs (run records own-checks-placed and signoff-clean-1)
   * - R2-1
     - Chain 1 starts subframe 8 a few cycles before chain 0 and a set lands
       between the two, so chain 0 switches at 8 and chain 1 at 9 or at its
       counter's wrap. Enabling chain 1 after chain 0 has counted 500
       subframes has the same fault.
     - serious
     - The switch subframe is one beyond the larger count of the two chains.
       A chain that is enabled holds its cells until chain 0 starts that
       subframe and takes chain 0's count.
     - ``pilots``
   * - R2-2
     - At MIMO start-up a strobe falls between the two chains' last samples.
       Chain 0 releases on it and chain 1 on the next, and the offset never
       closes.
     - serious
     - In MIMO a symbol counts as arrived when both chains have written
       their last sample, so both release on the same strobe.
     - ``mimo_align``
   * - R2-3
     - 4,096 kernel writes need more time than the pass-free part of a
       symbol, so passes start with half the new kernel. SLVERR protects
       single accesses only.
     - serious
     - A kernel-load bit per chain stops new passes once the running pass
       ends and opens kernel writes. Passes resume at the next fill after
       software clears it.
     - ``regs``
   * - R2-4
     - A core reset clears the held read data while the fabric's first
       synchronizer stage has already caught the acknowledge, so the fabric
       answers OKAY with cleared data. A fabric reset can likewise tear a
       kernel write address.
     - serious
     - Crossing payloads sit in registers without reset, loaded only for a
       new transfer after the previous handshake is idle at both ends.
     - ``core_reset``, ``fabric_reset`` (whole-kernel readback after resets
       in mid-handshake)
   * - R2-5
     - After a core reset in mid-symbol the IFFT sends the rest of the
       symbol with its last, so the fill either splits every later symbol or
       releases stale samples. Cells restart in mid-subframe.
     - serious
     - After a core reset the inserter drops cells until one marked first,
       and the fill discards a symbol whose last comes early.
     - ``core_reset``, ``errors``
   * - R2-6
     - A core reset while software has written a new pattern but not the
       boost or the commit makes the core fetch the half-written pending set.
     - serious
     - A committed copy in the fabric domain, changed only by commit or a
       fabric reset, answers the core's request.
     - ``core_reset``
   * - R3-1
     - A kernel write or a commit while both chains rest: if the request
       crossed into a synchronizer behind a stopped gate, no acknowledge
       would come and the AXI4-Lite bus would hang; if it reached the
       chain's demand flop raw, the enable could go metastable.
     - serious
     - The crossings' synchronizers run on the free clocks and open the
       register side's gate. The chain sees a kernel access as the level
       ``k_req`` from the register side, held until ``k_ack``. The plan now
       says so. No RTL change.
     - ``wake_axi``, ``regs``, sign-off crossings
   * - R3-2
     - The last released sample waits in the output register while
       ``gi<N>_ready`` is low; a chain that stopped three edges after the
       drain read its last word would repeat it.
     - serious
     - The buffer's demand holds every drain stage and the output and spare
       registers; the plan lists them.
     - ``latency`` (random ``gi`` ready), ``wake_window``
   * - R3-3
     - A unit's registered gate enable is stale when the chain clock
       restarts, so the pin registers or ready would move one edge later
       than the plan states.
     - moderate
     - The pin registers and the ready flops sit directly under the chain
       gate, and every unit gate closes within the three rest edges, so a
       unit restarts as on a running chain with no work. The plan states the
       enable equation.
     - ``wake_together``, ``wake_alone`` (first sample taken exactly two
       edges after its offer at rest)
   * - R3-4
     - The demand flop at the tree root captures ``cell<N>_valid`` and
       ``ifft<N>_valid`` about 1.5 ns earlier than the leaves, breaking the
       skew limit at port registers and eating the input budget.
     - moderate
     - The tree builder balances the free flops with the gated ones (the
       demand flop's arrival lies with the registers'), and the path is
       timed with the port budgets.
     - sign-off clocks (port skew) and slack
   * - R3-5
     - A reset of one domain alone while a toggle handshake is half done
       could replay a kernel write.
     - moderate
     - The crossings are four-phase level handshakes with a settle time
       after reset (Clocks, resets and modes); no change.
     - ``core_reset``, ``fabric_reset``, ``wake_reset``
   * - R3-6
     - Free flops near the root launch into leaves about 1 ns later, a hold
       risk at the fast corner.
     - minor
     - Balanced with the leaves by the tree builder, as R3-4.
     - sign-off slack (hold at the fast corner)
   * - R3-7
     - Open points: the exact number of rest edges, what "inserter active"
       means, which edge counts as arrival, the register side at rest, the
       idle run's setting, and cells that wait without a first flag.
     - minor
     - The plan gives the enable equation, defines the demand terms as
       configuration levels, keeps arrival at the last written sample (the
       wake comes before a symbol's first sample), and defines the idle run.
     - ``idle``, ``wake_window``, ``wake_reset``
   * - R4-1
     - The plan formed ``arrived`` from ``fill_done`` without saying when it
       falls, so a strobe during the drain of a released symbol could read
       as arrived and set nothing, against the interface's table.
     - moderate
     - The plan now says ``fill_done`` is high from the edge after the last
       sample is written until the edge after the releasing strobe, and the
       interface has a row for strobes in the last pass or the drain.
     - late-symbol runs (strobe during a drain and during a pass)
   * - R4-2
     - A strobe held high for two or more cycles releases on its first cycle
       and then finds nothing arrived, setting the flag on every symbol.
     - moderate
     - The pin carries a one-cycle pulse; the plan and the interface now say
       that a strobe held for k cycles counts as k strobes, so the flag shows
       the integration fault. No RTL change.
     - none in the bench; seen once in a directed run on the patched RTL
   * - R4-3
     - Switching SISO to MIMO while chain 0's buffer still holds the last
       symbol of the SISO subframe: the MIMO rule applies to that symbol, it
       waits one strobe for chain 1 and then leaves beside chain 1's first
       symbol, and the antennas stay one symbol apart.
     - serious
     - Fixed in release 1.2: symbols carry tags from the inserter, a symbol
       is released by its own subframe's mode, and MIMO halves pair on their
       number (specification, Symbol pairing). Before that, the probe
       confirmed it on the released RTL: the pass controllers
       paired on both buffers being full, not on which symbol each held, and
       ``mimo`` switches when chain 0 takes the set. The flag fires once, at
       the strobe that finds chain 1 empty. Release 1.1 changes nothing else.
     - pairing runs ``siso_to_mimo`` and ``siso_to_mimo_after_strobe``
   * - R4-4
     - Switching MIMO to SISO or off while the last MIMO symbol is late:
       its halves leave on different strobes; and if chain 1 gets no cell of
       the new subframe it never takes the set, ``mimo`` stays on and chain
       0 never releases again.
     - serious
     - Fixed in release 1.2: P keeps its MIMO rule and both halves leave
       together, and chain 1 takes a disabling set without a cell once chain
       0 has taken it.
     - pairing runs ``mimo_to_siso``, ``mimo_to_siso_chain0_late``,
       ``mimo_to_off``, ``mimo_to_siso_no_chain1_cell``,
       ``mimo_to_siso_no_chain1_cell_chain0_late``,
       ``mimo_to_siso_no_chain1_cell_in_time`` and ``siso_to_off``
   * - R4-5
     - Chain 1 disabled and enabled again while a symbol waits at its IFFT
       port: it takes that stale symbol on re-enable and sends it strobes
       late, one symbol off chain 0 from then on.
     - moderate
     - Fixed in release 1.2: a disabled chain fills and releases the symbols
       it sent before, by their own rule, and then holds ``ifft<N>_ready``
       low, so nothing stale waits at its port.
     - pairing runs ``mimo_pause_fill``, ``mimo_pause_queued``,
       ``mimo_pause_fill_late_cells``, ``mimo_pause_queued_late_cells``,
       ``mimo_pause_port``, ``disabled_ifft`` and the SISO and both-chain
       pauses
   * - R4-6
     - Once the source stops, a chain stays in step until a core reset, so
       the fill after a restart sets the flag.
     - minor
     - By definition: a strobe that releases nothing in a chain in step is
       late, and the restarted stream is out of step with the network until
       software has seen and cleared the bit.
     - late-symbol runs (strobe with nothing arrived)
   * - R4-7
     - MIMO with an early or missing last on one chain: that chain discards
       its symbol, the other keeps its half, and the chains never pair on the
       same symbol again.
     - serious
     - Fixed in release 1.2: the half whose partner was discarded leaves
       alone, and the chains pair on the next number.
     - pairing runs ``mimo_early_last``, ``mimo_missing_last``,
       ``late_early_last`` and ``late_missing_last``
   * - R4-8
     - Open points: the exact arrival edge, whether the strobe's wake opens
       the register side's gate in time, scan and gating of the new flops,
       the edge at which a STATUS write acts, a fabric reset against a clear
       in flight, and an ID register that does not tell 1.0 from 1.1 (ID
       reads 0x5EB00102 from release 1.2).
     - minor
     - The plan now says the wake terms open ``u_core_gate``
       combinationally and that the new flops sit behind it and in the core
       chains; the interface gives the edge at which an access acts. A fabric
       reset against a clear in flight was not run; the clear crosses as any
       register write does. The ID register stays as released, since 1.1
       changes no other register.
     - late-symbol runs; sign-off equivalence and the scan flush on the ECO's
       netlist
   * - R5-1
     - "Without holding that number" read as the ended symbol's number:
       chain 1 discards P with an early last and then holds P + 1 while
       chain 0's half of P is late, and each chain waits for the other.
     - serious
     - The rule now compares the other chain's last ended number with this
       symbol's number and asks that the other chain hold no arrived symbol
       of this number. Chain 0's P leaves alone.
     - ``early_last_late_partner``
   * - R5-2
     - Chain 1's last ended number goes stale over a pause of 8 to 15
       symbols and reads as later than the first MIMO symbol after it, which
       then leaves alone.
     - moderate
     - The ended number has a valid bit, cleared by the core reset and while
       the chain is disabled with nothing outstanding, filling or held; "up
       to seven later" fixes the window.
     - ``mimo_long_pause``
   * - R5-3
     - A cell of the next subframe waiting at a disabled chain 1's port is
       taken when chain 1 is enabled again and sent as the first symbol of
       a later subframe.
     - serious
     - No RTL change. A disabled chain takes no cells, as in 1.0, and the
       block cannot tell a stale first cell from a new subframe's. The
       specification and the integration notes now say that the upstream of
       a disabled chain must stop at a subframe's first cell or offer
       nothing.
     - ``mimo_to_siso`` (the waiting cell is never taken while chain 1 is
       disabled); the later re-enable with a stale cell is not run
   * - R5-4
     - The clear of ``symbol_late`` is lost when the register side's gate is
       closed.
     - moderate
     - No change: every register-bus access opens ``u_core_gate``
       (specification, Idle state and wake-up).
     - late-symbol runs ``late_clear`` and ``late_reset``
   * - R5-5
     - Two rows of the pairing table did not follow from the rules when
       chain 1's half of P is still at its IFFT port at the disable.
     - moderate
     - The rows now state when B0 comes, and a new row gives the case where
       P's fill cannot end before strobe 3.
     - ``mimo_pause_queued``, ``mimo_pause_port``
   * - R5-6
     - Chain 1's first cell of subframe S before chain 0 has taken a set
       that disables chain 1 could read as starting a MIMO symbol in a SISO
       subframe.
     - moderate
     - Chain 1 takes the set at its own first cell of S, which stays at the
       port, or at chain 0's take, whichever comes first.
     - ``mimo_to_siso_chain1_first``
   * - R5-7
     - "Chain 0 at rest" had two readings, one of which puts chain 1's
       numbers one ahead.
     - moderate
     - Defined by value: chain 1's first symbol gets the number of chain 0's
       first symbol of S, and chain 0 taking a set while disabled is the
       only case where chain 1 adds one.
     - ``siso_to_mimo``, ``siso_to_mimo_after_strobe``, ``wake_mimo``
   * - R5-8
     - Chain 0's subframe count after a disabling set taken at a waiting
       first cell was not stated, and one reading deadlocks the chains on
       the next enable.
     - moderate
     - The count is S. A disabled chain 0 takes the next set at once, and
       chain 1 follows at once, so neither waits for the other.
     - ``mimo_off_pause_fill``, ``mimo_off_pause_queued``,
       ``siso_pause_fill``, ``siso_pause_queued``
   * - R5-9
     - An untagged symbol counted as a MIMO partner, which after a core reset
       with a stale symbol in an IFFT stretches the offset to two symbols.
     - moderate
     - Untagged symbols leave alone and never pair. A stale IFFT symbol
       after a core reset of the block alone still shifts that chain's tags
       by one; the specification and integration notes ask that the IFFT be
       reset or emptied with the block.
     - ``untagged_alone``; the core reset with a stale IFFT symbol is not
       run
   * - R5-10
     - The rule for untagged symbols contradicted itself.
     - minor
     - The sentence that gave them 1.0's rule is gone.
     - ``untagged_alone``
   * - R5-11
     - The specification counts arrival from the written sample, the
       interface notes from the taken sample.
     - minor
     - Not changed, and not run: no run places a strobe on purpose at the
       edges between the take and the write of a symbol's last sample.
     - none
   * - R5-12
     - The late-symbol table's first row contradicted the MIMO row.
     - minor
     - The first row now reads "an arrived symbol that is released on it".
     - ``late_mimo``, ``late_partner``
   * - R5-13
     - Holding an arrived MIMO half for its partner reads against "each
       chain releases a symbol on the strobe after its arrival".
     - minor
     - The specification states, as since 1.0, that a MIMO symbol arrives
       when its later half arrives.
     - ``mimo_to_siso``, ``mimo_to_siso_chain0_late``
   * - GR-1
     - The 100 MHz grade's extra SRAM clock lead had no source: each SRAM's
       clock pin already sits near its unit gate's output, and a later
       register side costs the paths that leave it.
     - major
     - The lead comes from a clock branch for the SRAMs above the unit gate
       with the same enable, or from a later read-capture strip, read
       before choosing (specification, section Speed grade at 100 MHz).
     - placed and tree trials at 10.0 ns with the lead at each SRAM and the
       worst paths leaving the capture strips and into the clock-gate
       enables (run record ``grade-100-place``)
   * - GR-2
     - Hold buffers at the SRAM inputs were planned, which an earlier SRAM
       clock does not need.
     - minor
     - No hold buffer is planned at an SRAM input; input setup and read
       hold are budgeted at both corners with the lead measured at each.
     - ``make GRADE=100 macro-paths``, read and write setup and hold of
       every SRAM at the slow and the fast corner (run record
       ``grade-100-macro-paths``)
   * - GR-3
     - The released design file cannot carry a 10.0 ns bench: the sign-off
       appends the first clock's period, 11.764 ns, to every run.
     - moderate
     - The grade has its own design file with the core clock at 10.0 ns and
       the same twelve runs.
     - the grade's design and bench checks, and the power shares at
       10.0 ns (run record ``release-5``)
   * - GR-4
     - The crossing bounds follow the core period, and a coverage
       exclusion's reason says that the core runs at twice the fabric rate.
     - minor
     - The grade's crossing and reset-recovery bounds are 10.0 ns, and the
       reason is restated for 2.35 times.
     - the grade's crossings and exceptions checks and its reset-tree check
       at 10.0 ns (run record ``release-5``)
   * - AR-1
     - A register that only copies another may end a long route: the pass
       controller's copy of alpha ends the 1 to 2.5 mm transfer from the
       correction unit, and without it that wire lands in the lanes' product
       stage.
     - major
     - Only copies inside one unit's region may go. Port registers,
       read-capture strips, clock-gate enable registers and both ends of a
       transfer between regions stay.
     - placed and routed timing of both grades before and after the lane
       rewrite, with the pass controller's alpha copy kept (run record
       ``area-2``)
   * - AR-2
     - The mutant bar has no margin under a locked bench: 1.3 catches
       exactly 26 of 30, and rewritten expressions are drawn again.
     - major
     - Mutants run at the release bars on each unit rewrite before it is
       laid out. Equivalent survivors are proven; a survivor that the bench
       misses is written up with the missing case and listed as open, and
       the RTL is not changed to remove it.
     - ``make function-release`` and ``make mutant-proofs`` on the lane
       rewrite (run record ``area-2``)
   * - AR-3
     - Two planted faults expect messages that name 1.3's flop counts, and a
       coverage exclusion matches the correction unit's saturation lines.
     - moderate
     - The fault messages are derived again from the new build and each
       fault is seen failing; an exclusion whose code is gone is removed,
       and none is added.
     - the faults and coverage checks of both grades at ``--release``, and
       the diff of both configurations (run records ``area-2`` and
       ``release-6``)
   * - AR-4
     - Hold cells at the SRAM inputs follow the SRAM clock lead, not the
       branch: a branch at 85 MHz with the released 0.5 ns lead saves
       nothing.
     - moderate
     - The 85 MHz block may take about 1.0 ns of lead if read-data hold and
       SRAM input setup keep their margins at both corners, and its
       specified lead then changes with that reason.
     - ``make macro-paths`` at both corners for the 85 MHz layout with each
       plan, with the hold cells at SRAM inputs counted (run record
       ``area-2``); every SRAM at both grades and corners (run record
       ``macro-paths-1.4``)
   * - AR-5
     - The pass length rests on the correction unit too: a recurrence of
       one more cycle per digit changes the counters read over AXI4-Lite
       and the last pass applied before an early strobe.
     - major
     - The whole pass timeline stays cycle for cycle: correction, go, sweep
       and merge.
     - ``make trace-compare``, every port at every clock edge of the twelve
       bench runs and the 29 pairing runs, 1.3 RTL against the new RTL (run
       record ``area-2``)
