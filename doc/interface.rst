Seabed-OFDM interface
=====================

This is what the block shows at its ports and registers. The function behind
them is in the specification (doc/plan.rst).

Ports
-----

Chain N is 0 or 1. Streams follow the valid/ready rule: a beat is taken at a
rising clock edge where valid and ready are both high, and a sender holds
valid and data until the beat is taken. Every input is registered next to its
pin. Where the block sends, the ready input selects hold or advance of that
port's output registers directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cell<N>_valid``, ``cell<N>_ready``
     - in, out
     - 1
     - core
     - cell handshake
   * - ``cell<N>_data``
     - in
     - 24
     - core
     - {Q[23:12], I[11:0]}, LSB 2^-11
   * - ``cell<N>_first``
     - in
     - 1
     - core
     - first cell of a subframe
   * - ``carrier<N>_valid``, ``carrier<N>_ready``
     - out, in
     - 1
     - core
     - carrier handshake; ready must stay high within a symbol
   * - ``carrier<N>_data``
     - out
     - 28
     - core
     - {Q[27:14], I[13:0]}, LSB 2^-11, carrier c = 0 to 8191 in order
   * - ``carrier<N>_last``
     - out
     - 1
     - core
     - carrier 8191
   * - ``ifft<N>_valid``, ``ifft<N>_ready``
     - in, out
     - 1
     - core
     - time-domain sample from the IFFT
   * - ``ifft<N>_data``
     - in
     - 32
     - core
     - {Q[31:16], I[15:0]}
   * - ``ifft<N>_last``
     - in
     - 1
     - core
     - sample 8191
   * - ``gi<N>_valid``, ``gi<N>_ready``
     - out, in
     - 1
     - core
     - released sample to the guard-interval inserter
   * - ``gi<N>_data``
     - out
     - 32
     - core
     - {Q[31:16], I[15:0]}
   * - ``gi<N>_last``
     - out
     - 1
     - core
     - sample 8191
   * - ``symbol_strobe``
     - in
     - 1
     - core
     - symbol timing strobe, a one-cycle pulse
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - 
     - core clock, asynchronous active-low reset
   * - ``fabric_clk``, ``fabric_rst_n``
     - in
     - 1
     - 
     - fabric clock, asynchronous active-low reset
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - fabric
     - AXI4-Lite slave, 16-bit address, 32-bit data, ``s_axi_wstrb``,
       ``s_axi_awprot`` and ``s_axi_arprot`` ignored
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - 
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - 
     - chains 0 to 7 on ``core_clk``, chain 8 on ``fabric_clk``

Timing of the streams
---------------------

Edges are counted at ``core_clk``. The figures below are exact.

.. list-table::
   :header-rows: 1

   * - Relation
     - Value
   * - cell accepted at edge t, its carrier accepted at
     - edge t + 4 (L = 4)
   * - strobe sampled high at edge s, ``gi<N>_valid`` first sampled high at
     - edge s + 4,224 (two lanes) or s + 8,320 (one lane)
   * - carriers of a symbol with ``cell<N>_valid`` held high
     - 8,192 consecutive cycles

The block releases a SISO symbol on the first strobe sampled after the edge
that took the symbol's last sample, and both halves of a MIMO symbol on the
first strobe after the later of the two chains' last samples (Symbol
pairing below).

Ready at rest. Outside a symbol ``cell<N>_ready`` is low: the block samples
a waiting cell's first flag before it takes the cell, and then raises ready
only for data carriers. While no fill has taken its first sample,
``ifft<N>_ready`` is low until ``ifft<N>_valid`` is offered, and it stays
low on a disabled chain with no symbol outstanding. With valid first
sampled high at edge t, ready rises at edge t (the sample is taken at t + 1)
on a chain whose clock runs, and at edge t + 1 (taken at t + 2) on a chain
at rest. Senders must therefore offer valid without waiting for ready, as
the valid/ready rule asks. Within a fill ready stays high but for the skid
rule in the specification. These edges come before a symbol's first cell or
sample and change neither L nor D.

Symbol pairing
~~~~~~~~~~~~~~

From release 1.2 a symbol is released by the rule of its own subframe, that
is by the set in force at its first cell, whatever set applies when it
leaves. A SISO symbol leaves on the first strobe after its arrival. The two
halves of a MIMO symbol leave on the same strobe, the first after the later
half arrived, and the chains pair on which symbol each buffer holds (the
specification, Symbol pairing). A half whose partner was discarded or never
sent leaves alone on the first strobe after its arrival at which the other
chain has ended that symbol or a later one, or is disabled with nothing
outstanding. The table gives the
outcome for each case, with an upstream that runs one symbol ahead of the
buffer: each symbol's first cell comes 5,000 edges before the strobe that
releases the symbol ahead of it, and the IFFT offers a symbol's samples 64
edges after its last carrier. Subframe A ends with P = A2, which leaves at
strobe 3 when nothing goes wrong. The set is committed at strobe 1 and takes
effect at B0's first cell on chain 0. x/y is the symbol on ``gi0`` and
``gi1`` at strobes 1, 2 and on, and ``-`` is no release.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence from strobe 1
     - Rule
   * - SISO to MIMO, B0's first cell before or after P's strobe
     - A0/- A1/- A2/- B0/B0 B1/B1 B2/B2
     - P is SISO and leaves alone at its strobe; B0 is MIMO on both chains
       with the same number
   * - MIMO to SISO, one chain's half of P arrives after P's strobe, with or
       without a cell of B on chain 1
     - A0/A0 A1/A1 -/- A2/A2 B0/- B1/- B2/-
     - P is MIMO and waits for its late half; chain 1, disabled at chain 0's
       take, still fills P; B0 leaves one strobe late behind P
   * - MIMO to SISO, both halves of P in time, no cell of B on chain 1
     - A0/A0 A1/A1 A2/A2 B0/- B1/- B2/-
     - chain 1 takes the set without a cell, so ``mimo`` plays no part and
       chain 0 goes on releasing
   * - SISO to off, P's fill after P's strobe
     - A0/- A1/- -/- A2/- -/- -/-
     - P leaves on the strobe after its arrival; B0's first cell stays at the
       port of the disabled chain
   * - MIMO to off, chain 1's half of P after P's strobe
     - A0/A0 A1/A1 -/- A2/A2 -/- -/-
     - both halves of P leave together
   * - chain 1 disabled at B0 and enabled again 1,000 edges later, its half
       of P in its fill at B0, or waiting at its IFFT port with B0's first
       cell 6,000 edges after strobe 2 (A1 still held); chain 0 runs B0 to
       B2 alone; C on both chains, C0's first cell before or after B2's
       strobe
     - A0/A0 A1/A1 A2/A2 B0/- B1/- B2/- C0/C0 C1/C1 C2/C2
     - the disabled chain fills and releases P with chain 0; B2 is SISO and
       leaves at its strobe; C0 is MIMO on both chains with the same number
   * - as above, but chain 1's half of P still at its IFFT port when it is
       disabled 5,000 edges before strobe 3
     - A0/A0 A1/A1 -/- A2/A2 B0/- B1/- B2/- C0/C0
     - P's fill on chain 1 cannot end before strobe 3, so P leaves at
       strobe 4 on both chains
   * - SISO, or MIMO with both chains, disabled at B0 and enabled again
       1,000 edges later, P in its fill at B0 or waiting at the IFFT port
       with B0 6,000 edges after strobe 2
     - A0 A1 A2 on every enabled chain at strobes 1 to 3, then B0 and the
       rest of the upstream's symbols from the first strobe after B0 arrives
     - P leaves at its strobe; B0's first cell waits at chain 0's port while
       the chains are off and opens the next subframe when the set enables
       them again
   * - MIMO, chain 0's A2 ends with an early ``ifft0_last``
     - A0/A0 A1/A1 -/A2 A3/A3 A4/A4 A5/A5
     - chain 0 discards A2, so chain 1's A2 leaves alone at its strobe
   * - MIMO, chain 0's A2 has no ``ifft0_last`` and A3 follows it
     - A0/A0 A1/A1 A2/A2 -/A3 A4/A4 A5/A5
     - chain 0 keeps A2 and discards A3 up to its last, so chain 1's A3
       leaves alone
   * - MIMO, chain 0's A2 and A3 both without ``ifft0_last``
     - A0/A0 A1/A1 A2/A2 -/A3 A4/A4 A5/A5
     - chain 0 keeps A2 and discards A3's 8,192 samples as a symbol of their
       own, so chain 1's A3 leaves alone

Every release carries one whole symbol, D holds for it, and L holds for
every cell.

Registers
---------

Byte addresses, 32-bit registers. Fields not listed read 0 and ignore
writes. Writes honour ``s_axi_wstrb`` byte by byte. Responses are OKAY
unless stated.

Fabric domain (always served):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5EB00102
     - [31:16] block identity 0x5EB0, [15:8] major and [7:0] minor release
       (1.2)
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - [0] kernel_load chain 0, [1] kernel_load chain 1; crosses without
       a commit
   * - 0x0008
     - COMMIT
     - RW
     - 0
     - write [0] = 1 commits the pending set; read [0] commit in flight,
       from the commit until the core has received the set (clear while
       that set then waits for the other chain's take); [1] core running
   * - 0x0010
     - PILOT
     - RW
     - 0x00000001
     - [3:0] SP pattern code, [6:4] SP boost 0 to 4
   * - 0x0014
     - CHAINS
     - RW
     - 0x00000001
     - [0] chain 0 enable, [1] chain 1 enable (both: MIMO)
   * - 0x0018
     - THRESHOLD
     - RW
     - 0x0000FFFF
     - [15:0] clipping threshold A
   * - 0x001C
     - STEP
     - RW
     - 0x00000100
     - [8:0] step mu, 256 is 1.0
   * - 0x0020
     - LIMIT
     - RW
     - 0
     - [4:0] iteration limit; values above 16 store 16
   * - 0x0030 to 0x0040
     - ACTIVE_PILOT, ACTIVE_CHAINS, ACTIVE_THRESHOLD, ACTIVE_STEP,
       ACTIVE_LIMIT
     - RO
     - as above
     - the committed copy of 0x0010 to 0x0020

A write to PILOT with pattern code 12 or 13, or boost above 4, and a write
to CHAINS that enables chain 1 without chain 0, answer SLVERR and change
nothing. A write that leaves byte 0 out changes neither register and answers
OKAY.

Core domain, chain N at base 0x0100 + 0x20 * N (answers SLVERR while the
core is not running). Offsets 0x18 and 0x1C answer DECERR, also while the
core is not running.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - STATUS
     - W1C / RO
     - sticky, write 1 to clear: [0] carrier_break, [1] first_misplaced,
       [2] ifft_last_early, [3] ifft_last_missing, [4] symbol_late (from
       release 1.1); read-only: [8] kernel_load_active, [9] pass_running,
       [10] symbol_held (the buffer holds a whole symbol, from the edge
       that writes its sample 8191 until the drain has read its last word),
       [11] chain_active
   * - 0x04
     - PASS_COUNT
     - RO
     - passes applied to the last released symbol
   * - 0x08
     - PASS_MAX
     - RO
     - longest pass of that symbol, in core cycles; 0 for a symbol without
       a pass
   * - 0x0C
     - PASS_TOTAL
     - RO
     - cycles from the start of its first pass to the end of its last; 0
       for a symbol without a pass
   * - 0x10
     - SYMBOLS
     - RO
     - symbols released since the core reset, wrapping at 2^32
   * - 0x14
     - SUBFRAME
     - RO
     - [15:0] subframe count of the chain

Late symbols
~~~~~~~~~~~~

In release 1.0 a strobe that finds no arrived symbol is ignored, and the
symbol then leaves on the next strobe, one symbol late, with no sign at the
registers. In a single-frequency network that transmitter is then out of step
with the others, so release 1.1 adds the sticky STATUS bit [4]
``symbol_late`` to each chain.

A chain is in step once it has released a symbol while it is active
(STATUS [11] ``chain_active``). The core reset and every cycle in which the
chain is not active take it out of step. A strobe sampled high at edge s sets
``symbol_late`` of chain N at edge s + 1 when chain N is active and in step
and releases no symbol on that strobe. Strobes before the first release are
the normal start and set nothing. The bit is cleared only by a STATUS write
with bit 4 set (byte 0 strobed) or by the core reset. The fabric reset does
not change it, and nothing else at the ports or registers changes with the
bit. From release 1.2 "releases no symbol" follows the pairing rule (Symbol
pairing above).

.. list-table::
   :header-rows: 1

   * - Strobe at edge s, chain active
     - ``symbol_late``
     - Reason
   * - with an arrived symbol that is released on it, also during a pass
     - unchanged
     - the symbol is released, and the chain is in step from then on
   * - during a fill, in step
     - set at s + 1
     - the filling symbol leaves on the next strobe, one symbol late
   * - with nothing arrived and no fill running, in step
     - set at s + 1
     - no symbol leaves on this strobe
   * - during the last pass or the drain of the symbol released by the
       previous strobe, the next symbol not arrived, in step
     - set at s + 1
     - the strobe comes too early, and no symbol leaves on it
   * - held high for k cycles
     - counts as k strobes
     - the pin carries a one-cycle pulse, so the extra strobes find nothing
       arrived
   * - MIMO, one chain's half arrived and the other half still to come
     - set at s + 1 in each chain that is in step
     - neither chain releases, and both halves leave together on a later
       strobe
   * - MIMO, a half whose partner was discarded or never sent
     - unchanged
     - the half is released alone
   * - before the chain's first release since the core reset or since it
       became active
     - unchanged
     - the normal start, while the source fills the first symbol
   * - on the edge of a STATUS write that clears bit 4
     - set
     - a new event wins over a clear, as for bits [0] to [3]
   * - in the cycles after a core reset release
     - unchanged
     - the reset took the chain out of step

A STATUS write or read takes effect at the core edge at which the register
side answers the access, so a read answered at s + 2 or later returns the bit
set by a strobe at s.

A disabled chain never sets the bit, also when it still releases a symbol
that it had filled, and that release does not put it in step. When a later
set enables the chain again, strobes before its first release set nothing.

Kernel windows: chain 0 at 0x8000 to 0xBFFF, chain 1 at 0xC000 to 0xFFFF.
The word at window offset 4j holds kernel value 2j in bits [15:0] and value
2j + 1 in bits [31:16], each {Q[15:8], I[7:0]}. Reads are served while no
pass runs. Writes are served while the chain's ``kernel_load_active`` is set.

Any other address answers DECERR and changes nothing. Writes to read-only
registers answer OKAY and change nothing. Address bits [1:0] and the protection inputs are ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write pending at the same edge
     - the slave serves one transaction at a time, the write first; a write
       counts as pending once both its address and its data have arrived,
       and the next transaction starts after the previous response is taken
   * - kernel access while a pass or its correction runs
     - SLVERR, nothing changes, the pass keeps its kernel; a pass does not
       start while a kernel access is in flight
   * - kernel write while ``kernel_load_active`` is clear
     - SLVERR, nothing changes
   * - kernel read with ``kernel_load`` set but the pass still running
     - SLVERR until the pass ends
   * - commit during a symbol
     - pilot settings switch at the first symbol of subframe S on both
       chains, tone-reservation settings at each chain's next fill
   * - set that disables chain 1 while chain 1 is inside a symbol
     - chain 1 finishes that symbol's carriers and takes the set at the next
       edge; it starts no symbol after chain 0 has taken the set
   * - set that disables chain 1 while a cell of subframe S waits at
       ``cell1_valid``
     - chain 1 takes the set without taking the cell, which stays at the
       port
   * - IFFT samples offered to a disabled chain
     - taken while a symbol sent before the chain was disabled is
       outstanding, and that symbol is filled and released by its own rule;
       with none outstanding ``ifft<N>_ready`` stays low
   * - MIMO half that arrives while the other chain holds a later symbol
     - released alone on the next strobe; the later symbol waits for its own
       partner
   * - two commits before the first set is taken
     - the later set wins, and the earlier one may never be applied; once
       one chain has taken a set, a later set waits until the other chain
       has taken it too
   * - write to a pending register after commit
     - changes the pending set only; the committed copy is unchanged
   * - strobe during a fill
     - no release; the symbol is released on the next strobe (from release
       1.1 ``symbol_late`` is set if the chain is in step)
   * - strobe during a pass
     - the pass finishes, no new pass starts, release at edge s + D
   * - strobe during a drain, or with no arrived symbol
     - ignored (from release 1.1 ``symbol_late`` is set if the chain is in
       step)
   * - late strobe and a STATUS write clearing ``symbol_late`` at the same
       edge (release 1.1)
     - the bit stays set
   * - ``carrier<N>_ready`` low inside a symbol, from the edge that takes
       carrier 0 to the edge that takes carrier 8191
     - stall without loss, ``carrier_break`` set
   * - ``carrier<N>_ready`` low between symbols, with the next symbol's
       carrier 0 waiting
     - the symbol waits, ``carrier_break`` unchanged
   * - early ``ifft<N>_last``, also one that the skid buffer takes while a
       symbol is held
     - symbol discarded at that edge, ``ifft_last_early`` set, fill restarts
   * - sample 8191 without ``ifft<N>_last``
     - symbol kept, ``ifft_last_missing`` set, the samples that follow
       discarded up to and including the next last, or 8,192 of them when
       none carries a last
   * - core-domain access while the core is in reset
     - SLVERR at once
   * - access in the first fabric cycle after ``fabric_rst_n`` rises
     - not accepted until the reset synchronizer releases, then served
       normally; registers hold their defaults
   * - fill that starts soon after ``fabric_rst_n`` rises
     - the running tone-reservation settings apply to a fill that starts
       before the tenth fabric edge after the rise, the defaults to one
       that starts at the sixth core edge after that edge or later (a fill
       starts as the specification defines under Late-symbol flag)
   * - core access in the first cycles after ``core_rst_n`` rises
     - SLVERR until the core-running level is seen by the fabric, then
       served
   * - W1C write and a new error in the same cycle
     - the new error stays set
   * - partial write strobes on a kernel word
     - only the strobed bytes change
   * - partial write strobes on COMMIT or CONTROL
     - the strobed bytes take effect; a commit needs byte 0
