Seabed-OFDM specification
=========================

Seabed-OFDM builds the OFDM symbols of one or two ATSC 3.0 transmit chains
for the 8K FFT size in a 6 MHz channel. Per chain it merges data cells with
pilots into 8,192 carriers for the IFFT, takes the IFFT's time-domain symbol
back into a symbol buffer, runs up to 16 tone-reservation passes on it in
place, and releases it to the guard-interval inserter on the symbol timing
strobe. Chain 0 serves SISO and MIMO, chain 1 serves MIMO only.

The block is one flat level, ``seabed_ofdm``, in IHP SG13G2. The core clock
runs at 85 MHz and the AXI4-Lite fabric clock at 42.5 MHz from its own
source. The interface, register map and the outcome of colliding requests
are in the interface specification (doc/interface.rst). This document is the
normative description of the function. The reference model in ``model/``
follows it bit for bit.

Units
-----

Each chain is one instance of ``ofdm_chain``. The parameter ``LANES`` (1 or
2, default 2) sets the tone-reservation lanes per chain.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Job
   * - ``pilot_inserter``
     - 1 per chain
     - carrier sequencer, pilot classes, reference sequence, boost, MIMO
       sign, merge with cells
   * - ``symbol_buffer``
     - 1 per chain
     - two 2048x64 macros, fill from the IFFT, drain to the guard-interval
       inserter, lane ports
   * - ``kernel_store``
     - 1 per chain
     - two 1024x64 macros, lane read port and crossbar, register-bus port
   * - ``tr_lane``
     - ``LANES`` per chain
     - y = x - alpha * kernel, rounding, saturation, power and peak search
   * - ``pass_controller``
     - 1 per chain
     - fill, passes, strobe, drain, lane enables, iteration limit, counters
   * - ``correction_unit``
     - 1 per chain
     - peak merge, shared SRT radix-2 divide and square root, scale alpha
   * - ``axi_lite_slave``, ``config_regs``
     - 1
     - AXI4-Lite slave and register file in the fabric domain
   * - ``config_sync``, ``core_regs``
     - 1
     - handshakes between the domains, core-side configuration and status

Every SRAM, clock gate and synchronizer stands behind a wrapper:
``sram_2048x64``, ``sram_1024x64``, ``clock_gate`` (sg13g2_slgcp_1),
``sync_cell`` and ``reset_sync``.

Size. The requirement's 31,000 cells was an estimate built on lanes of
about 4,200 cells. Up to release 1.3 the lanes measured 6,800 to 6,900 (the
multiplier, the power and peak search and their pipeline registers) and the
block 52,928 logic cells at 85 MHz. Release 1.4 recovers area with the
function unchanged at every port (run records ``area-1`` and ``area-2``):
synthesis turns register enables into clock gates, and each lane builds its
kernel products into one sum, its power from ``s_sample`` and its SRAM
write data from the sample pipeline. ``LANES`` stays 2, because the full
load of MIMO with 16 passes needs the 4,200-cycle pass. Release 1.5 adds
the carrier window of each inserter and the reset synchronizer of each
kernel store. Counts by unit at 85 MHz, both chains together, buffers and
ties aside (``make synth``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 1.2
     - Cells, 1.5
     - Flops, 1.2
     - Flops, 1.5
   * - ``tr_lane``, four
     - 27,377
     - 16,632
     - 2,864
     - 1,880
   * - ``correction_unit``, two
     - 6,851
     - 5,986
     - 706
     - 706
   * - ``symbol_buffer``, two
     - 5,632
     - 3,955
     - 1,690
     - 1,690
   * - ``pilot_inserter``, two
     - 3,789
     - 3,224
     - 730
     - 736
   * - ``kernel_store``, two
     - 2,887
     - 2,130
     - 942
     - 946
   * - ``pass_controller``, two
     - 2,471
     - 1,834
     - 638
     - 638
   * - ``tag_queue``, two
     - 295
     - 195
     - 76
     - 76
   * - ``config_sync``, ``core_regs``, ``config_regs``, ``axi_lite_slave``
     - 2,514
     - 2,238
     - 728
     - 728
   * - chain gate control, top, gates and synchronizers
     - 1,112
     - 1,080
     - 13
     - 13
   * - total
     - 52,928
     - 37,274
     - 8,387
     - 7,413

Synthesis adds 2,955 buffers (4,728 in 1.2), and the tree and repairs
bring the placed standard cells to 50,777 (66,740).

Number formats and rounding
---------------------------

All values are two's complement with I in the low half of a word.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - cell
     - 2 x 12 bits
     - LSB = 2^-11
   * - carrier
     - 2 x 14 bits
     - LSB = 2^-11, so a data carrier equals its cell sign-extended
   * - IFFT and guard-interval sample
     - 2 x 16 bits
     - integer
   * - kernel value
     - 2 x 8 bits
     - value / 128
   * - scale alpha
     - 2 x 17 bits
     - integer, in sample units
   * - threshold A
     - 16 bits unsigned
     - sample units
   * - step mu
     - 9 bits unsigned
     - mu / 256 (256 is 1.0)

Every narrowing rounds half up and then saturates to the target width. For
a right shift by s bits this is ``sat((v + 2^(s-1)) >> s)`` with an
arithmetic shift, so -2.5 rounds to -2 and 2.5 rounds to 3. Wider
intermediate results are kept in full until the narrowing.

Carriers and pilots
-------------------

The figures below are those of ATSC A/322, Physical Layer Protocol, section
7 (carriers, table 7.1) and section 8.1 (pilot insertion), for the 8K FFT and
``Cred_coeff`` = 0. Other carrier reductions are not supported.

The active carriers are k = 0 to 6912 (NoC = 6913). The carrier stream to
the IFFT holds 8,192 carriers per symbol in natural frequency order, carrier
position c = 0 to 8191. Positions 0 to 639 and 7553 to 8191 are zero, and
active carrier k is at c = k + 640, so the centre carrier k = 3456 is at
c = 4096 (DC). The IFFT swaps the halves.

Each active carrier belongs to exactly one class, tested in this order:

.. list-table::
   :header-rows: 1

   * - Class
     - Carriers k in symbol l
     - Value
   * - edge pilot
     - 0 and 6912
     - A_SP * (1 - 2 r_k)
   * - scattered pilot
     - k mod (Dx * Dy) = Dx * (l mod Dy)
     - A_SP * (1 - 2 r_k), times the MIMO sign on chain 1
   * - additional continual pilot
     - the pattern's entries of the table below
     - A_SP * (1 - 2 r_k)
   * - continual pilot
     - the 48 common entries below
     - A_CP * (1 - 2 r_k)
   * - reserved carrier
     - R_i + Dx * (l mod Dy), i = 0 to 71
     - 0
   * - data
     - all others
     - the next cell

Pilots are real (Q = 0). Symbol index l counts the symbols of a subframe from
0 at the symbol whose first cell is marked ``cell<N>_first``. Each chain's
subframe count is 0 after a core reset and steps at every such symbol, so the
first marked subframe is subframe 1. All symbols
that the block builds follow the data-symbol rules. Preamble and subframe
boundary symbols are not built here.

Scattered pilot patterns. Codes 0 to 15 are SP3_2, SP3_4, SP4_2, SP4_4,
SP6_2, SP6_4, SP8_2, SP8_4, SP12_2, SP12_4, SP16_2, SP16_4, SP24_2, SP24_4,
SP32_2 and SP32_4 (SPDx_Dy). Codes 12 and 13 are not allowed at 8K.

Amplitudes. A_SP = 10^(b/20) with b in dB from the table below (ATSC A/322,
section 8.1, scattered pilot boost), and A_CP = 10^(8.52/20). Each amplitude
is stored as ``round(2048 * A)``, rounded half up, in carrier units.

.. list-table::
   :header-rows: 1

   * - Pattern
     - boost 0
     - 1
     - 2
     - 3
     - 4
   * - SP3_2
     - 0
     - 0
     - 1.4
     - 2.2
     - 2.9
   * - SP3_4
     - 0
     - 1.4
     - 2.9
     - 3.8
     - 4.4
   * - SP4_2
     - 0
     - 0.6
     - 2.1
     - 3.0
     - 3.6
   * - SP4_4
     - 0
     - 2.1
     - 3.6
     - 4.4
     - 5.1
   * - SP6_2
     - 0
     - 1.6
     - 3.1
     - 4.0
     - 4.6
   * - SP6_4
     - 0
     - 3.0
     - 4.5
     - 5.4
     - 6.0
   * - SP8_2
     - 0
     - 2.2
     - 3.8
     - 4.6
     - 5.3
   * - SP8_4
     - 0
     - 3.6
     - 5.1
     - 6.0
     - 6.6
   * - SP12_2
     - 0
     - 3.2
     - 4.7
     - 5.6
     - 6.2
   * - SP12_4
     - 0
     - 4.5
     - 6.0
     - 6.9
     - 7.5
   * - SP16_2
     - 0
     - 3.8
     - 5.3
     - 6.2
     - 6.8
   * - SP16_4
     - 0
     - 5.2
     - 6.7
     - 7.6
     - 8.2
   * - SP32_2
     - 0
     - 5.4
     - 6.9
     - 7.7
     - 8.4
   * - SP32_4
     - 0
     - 6.7
     - 8.2
     - 9.1
     - 9.7

Common continual pilots (ATSC A/322, annex D, 8K set derived from the 32K
table): 59, 167, 307, 469, 637, 751, 865, 1031, 1159, 1333, 1447, 1607,
1811, 1943, 2041, 2197, 2323, 2519, 2605, 2767, 2963, 3029, 3175, 3325,
3467, 3665, 3833, 3901, 4073, 4235, 4325, 4511, 4627, 4825, 4907, 5051,
5227, 5389, 5531, 5627, 5833, 5905, 6053, 6197, 6353, 6563, 6637, 6809.

Additional continual pilots by pattern (same annex):

.. list-table::
   :header-rows: 1

   * - Pattern
     - Carriers
   * - SP3_2, SP3_4
     - 1731; SP3_4 also 2886, 5733
   * - SP4_2, SP4_4
     - 1732; SP4_4 also 2888, 5724
   * - SP6_2, SP6_4
     - 1734; SP6_4 also 2892, 5730
   * - SP8_2, SP8_4
     - 1736; SP8_4 also 2896, 5720
   * - SP12_2, SP12_4
     - 1740; SP12_4 also 2904, 5748
   * - SP16_2, SP16_4
     - 1744; SP16_4 also 2912, 5744
   * - SP32_2, SP32_4
     - 1696; SP32_4 also 2880, 5728

Reserved carriers R_0 to R_71 (ATSC A/322, tone reservation, 8K reserved carrier table): 250, 386,
407, 550, 591, 717, 763, 787, 797, 839, 950, 1090, 1105, 1199, 1738, 1867,
1903, 1997, 2114, 2260, 2356, 2427, 2428, 2444, 2452, 2475, 2564, 2649,
2663, 2678, 2740, 2777, 2819, 2986, 3097, 3134, 3253, 3284, 3323, 3442,
3596, 3694, 3719, 3751, 3763, 3836, 4154, 4257, 4355, 4580, 4587, 4678,
4805, 5084, 5126, 5161, 5229, 5321, 5445, 5649, 5741, 5746, 5885, 5918,
6075, 6093, 6319, 6421, 6463, 6511, 6517, 6577.

Reference sequence (ATSC A/322, section 8.1.2). r_k is bit k of the output
of a 13-bit linear feedback shift register with generator 1 + x^9 + x^10 +
x^12 + x^13, loaded with 0x001B at k = 0 of every symbol. Each step outputs
bit 0, computes f = s[0] ^ s[1] ^ s[3] ^ s[4], shifts right by one and puts
f into bit 12. The first 24 outputs are 1101 1000 0000 0001 0100 0000.

MIMO sign. On chain 1 the scattered pilot at carrier k is multiplied by
(-1)^floor(k / (Dx * Dy)), so neighbouring scattered pilots of a symbol
alternate in sign. Edge and continual pilots are not changed. This is the
Walsh-Hadamard form of pilot encoding. The exact rule of ATSC A/322, section
8.1 (MIMO pilot encoding), could not be checked when this was written, so the
rule stands as an open item in the README until it is.

The number of data cells per symbol is fixed for a pattern (6,213 for SP3_4
and 5,927 for SP4_2). The upstream interleaver must deliver exactly that many
cells per symbol, and the first cell of a subframe is marked.

Cell to carrier
---------------

The inserter starts a symbol when a cell is waiting at ``cell<N>_valid``,
``carrier<N>_ready`` is high and the chain is enabled. It reads the waiting
cell's first flag before it accepts the cell, so it knows l from the first
carrier on. It then emits the 8,192 carriers in order and consumes one cell
for each data carrier.

The cell-to-carrier latency is fixed at L = 4. Counting the clock edge at
which a cell is accepted (``cell<N>_valid`` and ``cell<N>_ready`` both
high) as edge 0, its carrier is accepted at edge 4. With ``cell<N>_valid``
held high a symbol takes exactly 8,192 cycles. A missing cell delays the
carriers that follow it, never the latency of an accepted cell.

The IFFT must hold ``carrier<N>_ready`` high from a symbol's first carrier to
its last. If it drops inside a symbol, the carrier stream stalls without loss
and the sticky status bit ``carrier_break`` is set, since the latency of the
cells in flight is then broken. A stall counts from the edge that takes the
symbol's carrier 0 to the edge that takes its carrier 8191. Before carrier 0
is taken no cell of the symbol is in flight, because positions 0 to 639 are
zero, so the IFFT may hold ready low between symbols while the next
symbol's carrier 0 waits at the port. A cell marked first in the middle of a
symbol is used as an ordinary cell and sets ``first_misplaced``.

Symbol buffer and kernel
------------------------

Per chain there are two RM_IHPSG13_1P_2048x64_c2_bm_bist (``buf0``,
``buf1``) and two RM_IHPSG13_1P_1024x64_c2_bm_bist (``kern0``, ``kern1``).
A_DLY is tied to 1, A_BIST_EN and the other BIST inputs to 0. Every access
is a single-port, one-cycle access with the read data captured by a register
next to the macro's pins.

* Sample n (0 to 8191) lies in ``buf<n / 4096>``, word (n mod 4096) / 2,
  bits [32h+31:32h] with h = n mod 2. A sample is {Q, I}, 16 bits each.
* Kernel value m (0 to 8191) lies in ``kern<m / 4096>``, word
  (m mod 4096) / 4, bits [16q+15:16q] with q = m mod 4. A value is {Q, I},
  8 bits each. Software normalizes the kernel so that value 0 is real and
  near 127.

Lane l owns ``buf<l>``. It reads a word on even cycles and writes a word on
odd cycles, so it handles one sample per cycle and a pass over the 8,192
samples takes 4,096 cycles with two lanes. With ``LANES`` = 1 the only lane
walks ``buf0`` and then ``buf1``. Lane 0 at sample n needs kernel value
(n - p) mod 8192 and lane 1 the value 4,096 further, so the two lanes fetch
the same word address from opposite kernel macros once every four cycles. A
2x2 crossbar after the capture registers swaps them when the index crosses
4,096. The other three cycles in four serve register-bus reads of the kernel
while no pass runs.

Tone reservation
----------------

Fill. The IFFT writes a symbol's samples x[0] to x[8191] in order. The fill
computes P[n] = xI^2 + xQ^2 (32 bits, exact) and finds the peak: the largest
P and its position p, the lowest n among equal values.

Pass. A pass applies a scale alpha at the previous peak position p to every
sample and finds the new peak:

* c = kernel value (n - p) mod 8192
* tI = aI * cI - aQ * cQ, tQ = aI * cQ + aQ * cI (exact)
* yI = sat16(xI - ((tI + 64) >> 7)), yQ likewise
* y replaces x in the buffer. P[n] and the peak are found on y as in the fill.

Correction. The correction unit forms alpha from the last peak (P, p,
y_p):

1. The pass runs only if P > A^2 (A^2 exact, 32 bits).
2. r = floor(sqrt(P)), 16 bits.
3. q = floor(A * 2^16 / r), 17 bits. Since r >= A, q <= 2^16.
4. g = 2^16 - q, the factor 1 - A / \|y_p\| in units of 2^-16.
5. s = (mu * g + 128) >> 8, the step times g, 18 bits.
6. aI = sat17((s * yI_p + 2^15) >> 16), aQ likewise.

The square root and the divide share one SRT radix-2 recurrence, clocked,
one digit per cycle, after the shared divide and square-root unit of Yu. A.
Stepchenkov et al., "Development of a delay-insensitive computing unit"
(Systems and Means of Informatics, 2010). The redundant digits are converted
and corrected at the end, so r and q are exact.

The run test compares P with A^2, so a peak with A^2 < P < (A + 1)^2 gives
r = A and alpha = 0. Such a pass leaves the samples unchanged. A step a little
above 256 avoids it, since a kernel peak of 127/128 leaves each corrected peak
slightly above A. All widths above are unsigned except the samples, y_p and
alpha, and the saturations of s and alpha never act for legal inputs.

Kernel and reserved carriers. The reserved carriers move with the scattered
pilots (R_i + Dx * (l mod Dy)), but the block holds one kernel per chain and
applies it as loaded, circularly shifted. A kernel made for the reserved set of
l mod Dy = 0 therefore puts part of its correction on other carriers in the
other symbols of the cycle. This is a known limit of the block, listed as an
open item.

Pass sequence. After the fill, passes run while the last peak is above the
threshold, fewer than the iteration limit have run, and no strobe has
arrived since the symbol arrived. The limit is 0 to 16. A limit of 0 or a
threshold of 65535 turns tone reservation off, and the samples leave as they
came. A pass that has started always runs over all 8,192 samples.

Pass and symbol timing
----------------------

The pass length counts from the edge that starts a pass's correction to the
edge at which the peaks of both lanes are merged. PASS_TOTAL counts from the
first applied pass's correction start to the last applied pass's merged
peak. The counters of a symbol are updated when its drain starts.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles (``LANES`` = 2)
   * - fill, one sample a cycle
     - 8,192
   * - one pass, from the start of its correction to its merged peak
     - at most 4,200 (4,158 measured)
   * - 16 passes
     - at most 67,200
   * - drain, one sample a cycle
     - 8,192
   * - total per symbol
     - at most 83,584, against the shortest symbol of 103,101 cycles
       (8,192 + 192 samples at 6.912 MHz)
   * - pass window, strobe to strobe less drain and fill
     - 86,717

With one lane a pass takes up to 8,296 cycles and 10 passes fit.

Both latencies hold exactly in simulation. Every bench run prints the least
and greatest L over the cells it checked and D over the releases it checked.
In the release run (run record ``release-1``) they were 4 and 4,224 in every
run: on the RTL (12 runs, 457,607 cells, 36 releases), and on the
synthesized and on the final netlist (48 runs each, the 12 runs from three
random starts and from all ones, 1,830,428 cells and 144 releases each). The
six wake-up runs on the RTL (``make sim``) and the three power runs on the
final netlist gave the same. At one lane D is 8,320 in every
run (run record ``lanes-one``).

The pass controller runs this cycle per chain: drain of the previous symbol,
fill, passes, then a wait for the strobe. A symbol has arrived when its last
sample has been written, and a MIMO symbol when its later half has arrived.
Which strobe releases it depends on its mode and, in MIMO, on the other
chain's half of the same symbol, as set out under Symbol pairing below.

Release. Counting the edge at which ``symbol_strobe`` is sampled high as
edge 0, a chain that releases a symbol on that strobe has ``gi<N>_valid``
sampled high first at edge D, whatever the pass count. D = 4,224 with two
lanes and 8,320 with one, that is one pass plus the drain pipeline. A strobe
lets a running pass finish and starts no new one. A strobe that releases
nothing on a chain does nothing there, which is the normal case at start-up
and during a fill.

Symbol pairing
~~~~~~~~~~~~~~

Release 1.2 pairs the halves of a MIMO symbol on which symbol each buffer
holds, not only on both buffers being full. Release 1.0 formed ``mimo`` from
both inserters' applied enables and released a chain when its buffer and,
in MIMO, the other chain's buffer were full. A mode change, a pause of one
chain or a symbol lost on one chain then left the antennas one symbol apart
until a core reset (design review R4-3 to R4-7).

Symbol numbers. Each inserter numbers the symbols it starts, modulo 16.
Chain 0 adds one at every symbol it starts. A disabled chain 1 copies chain
0's number of the last symbol that chain 0 started. Chain 1's first symbol
after it is enabled gets the number of chain 0's first symbol of subframe S:
when chain 0 took the set at that symbol's first cell, chain 1 keeps the
copied number, as its subframe count keeps chain 0's count (Configuration).
When chain 0 was disabled and took the set at once, chain 1 adds one, as
chain 0 does at its next symbol. From then on each chain adds one at every
symbol it starts, so both chains give every symbol of a MIMO subframe the
same number.

Tags. At the edge that starts a symbol, the inserter pushes the symbol's tag
into its chain's tag queue: the number and the mode. The mode is MIMO when
the set in force at the symbol's first cell enables both chains and SISO
otherwise, so every symbol of chain 1 is MIMO. The queue holds the tags of
up to four outstanding symbols, started by the inserter and not yet ended at
the buffer. An IFFT holds at most two symbols (one taking carriers, one
offering samples), so with the symbol at the inserter at most three are
outstanding. A symbol started while four are outstanding gets no tag.

The buffer ends an IFFT symbol, and takes the oldest tag from the queue, at
each of these edges:

* the edge that writes sample 8191, with or without ``ifft<N>_last``, which
  keeps the symbol;
* the edge that takes an early ``ifft<N>_last``, which discards the samples
  taken so far. This holds also while the buffer holds a symbol and the last
  waits in the input skid buffer;
* the edge that takes the ``ifft<N>_last`` that ends the samples discarded
  after a missing last, or the edge that takes the 8,192nd of these samples
  when none of them carries a last. These samples are treated as a symbol of
  their own, because an IFFT that drops a last flag goes on with the next
  symbol.

A kept symbol holds its tag while it is in the buffer. A symbol that ends
with the queue empty is untagged, which happens when the IFFT returns more
symbols than it was sent, and leaves the last ended number as it was. The number of the last ended tag is visible to the
other chain, with a valid bit that the core reset clears, and that is also
cleared while the chain is disabled with nothing outstanding, filling or
held, so that a stale number never reads as a later one.

Pairing assumes that the IFFT returns every symbol it is sent, in order, and
nothing else. An IFFT that still holds a symbol from before a core reset of
the block alone breaks that: the stale symbol takes the tag of the first
symbol sent after the reset, and the chain's tags stay one place early until
its IFFT returns no more symbols than it was sent. The IFFT should therefore
be reset or emptied with the block.

Release rule. At a strobe, a chain with an arrived symbol and no release in
hand releases it when one of these holds:

* the symbol is SISO or untagged;
* the symbol is MIMO and the other chain holds an arrived, tagged symbol with
  the same number. Both chains then release on this strobe;
* the symbol is MIMO and its other half can no longer arrive: the other
  chain's last ended number is valid and is this symbol's number or up to
  seven later (modulo 16), and the other chain does not hold an arrived
  symbol with this symbol's number; or the other chain is disabled and has
  no symbol outstanding, filling or held.

Otherwise the symbol waits for a later strobe. A MIMO symbol therefore leaves
on the first strobe after the later of its two halves arrived, and both
halves leave together. A half whose partner was discarded (early or missing
last) or was never sent (chain 1 stopped before that symbol) leaves alone on
the first strobe after its arrival at which the other chain has ended that
symbol or a later one, or is disabled with nothing outstanding, and the
chains pair on the same number again from the next symbol on.

The rule changes neither L nor D, since it decides only which strobe
releases a symbol.

Late-symbol flag
~~~~~~~~~~~~~~~~

Release 1.1 added the sticky STATUS bit ``symbol_late`` as an ECO on the
1.0.1 layout. Release 1.2 keeps the bit and its register rules and builds it
into ``core_regs``. ``release[N]`` is the pass controller's decision above:
high in the cycle in which ``strobe`` is high and chain N releases a symbol.
Two flops a chain hold the state, on the register side's clock::

    in_step[N]     <= chain_active[N] & (in_step[N] | release[N])
    late[N]         = strobe & chain_active[N] & in_step[N] & ~release[N]
    sticky[4 of N] <= (sticky[4 of N] & ~clear[4 of N]) | late[N]

Both reset to 0 with the core reset. ``u_core_gate`` opens combinationally
for the strobe and for a chain that is in step but no longer active. A strobe
held high for k cycles counts as k strobes.

The drain sends samples 0 to 8191 with ``gi<N>_last`` on sample 8191. The
buffer writes the next symbol once the drain has read the last word. The
input skid buffer can take up to two samples of the next symbol right after
a fill ends, and ``ifft<N>_ready`` is then low until the drain of the held
symbol is complete. A fill starts at the edge at which the buffer writes its
sample 0. Samples that the skid buffer took wait until the drain has read
the held symbol's last word.

The IFFT ends each symbol with ``ifft<N>_last`` on sample 8191. An early
last discards the samples taken so far, sets ``ifft_last_early`` and restarts
the fill at sample 0. An early last that the skid buffer takes while a symbol
is held ends its symbol at once, and only the samples after it wait for the
drain. Sample 8191 without last sets ``ifft_last_missing``, keeps the symbol,
and discards the samples that follow up to and including the next last, or
8,192 of them when none carries a last. Such a run of 8,192 samples sets
``ifft_last_missing`` again.

Configuration
-------------

Software writes a pending set and then the commit bit. The fabric domain
copies the pending set into its committed copy, and the committed copy
crosses to the core in one transfer. The committed copy changes only on a
commit or a fabric reset, so a core reset never activates a half-written
pending set.

* Pilot settings (pattern, boost, chain enables). When a set lands, the core
  sets a switch subframe S one beyond the larger subframe count of the two
  chains. Each chain applies the set at the first symbol of subframe S.
  Chain 1, when the set enables it, holds ``cell1_ready`` low until chain 0
  takes the set (at chain 0's first cell of subframe S, or at once when
  chain 0 is disabled) and then takes chain 0's count, so both chains change
  on the same subframe.
* A set that disables chain 1 needs no cell on chain 1. Chain 1 takes it at
  its own first cell of subframe S, which stays at the port, or at the first
  edge at which chain 0 has taken the set and chain 1 is not inside a
  symbol, whichever comes first. Between symbols that is at once, else at
  the edge after its current symbol's last carrier position. It starts no
  symbol after chain 0 has taken the set, so ``chain_active`` of chain 1
  falls and chain 0 goes on releasing by the SISO rule.
* A set that disables chain 0 (CHAINS = 0) is taken at chain 0's first cell
  of subframe S once ``carrier0_ready`` is high, as for a symbol start. The
  cell stays at the port, because only that cell marks the end of subframe
  S - 1. Chain 0's subframe count is then S. Chain 1 takes the set as
  above.
* Cells that wait at a disabled chain's port are taken once a set enables
  the chain again, and the first of them that is marked first opens a
  subframe. The upstream of a disabled chain must therefore stop at a
  subframe's first cell, or offer nothing, until the chain is enabled
  again. A chain 1 upstream that keeps offering the rest of a MIMO subframe
  after a switch to SISO would send those symbols beside the wrong ones of
  chain 0 later.
* Tone-reservation settings (threshold, step, limit) apply at the start of
  each chain's next fill.
* Chain 1 can only be enabled together with chain 0. A disabled chain
  takes every set at once (chain 1 when chain 0 takes it), also one that
  leaves it disabled, and chain 1 keeps its subframe count and symbol number
  equal to chain 0's.
* A disabled chain accepts no new cells. It goes on taking IFFT samples
  while it has a symbol outstanding, fills each such symbol and releases it
  by the rule of its own subframe. With nothing outstanding its
  ``ifft<N>_ready`` stays low. So a pause leaves no sample of an earlier
  symbol at the port, and no stale symbol leaves after the chain is enabled
  again.

Kernel loads. A kernel is 4,096 register-bus writes, which is longer than the
time between passes at full load. Software sets the chain's ``kernel_load``
bit. Once the running pass ends the chain starts no new pass, and the symbols
that follow leave without tone reservation. Kernel writes are accepted only
while the load state is active (status ``kernel_load_active``), on an enabled
or a disabled chain alike. Software
clears the bit after the last write, and passes resume at the first fill
that starts (as defined under Late-symbol flag) after the bit is cleared. A
kernel access while a pass runs answers SLVERR and changes nothing.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Uncertainty setup / hold
   * - ``core_clk``
     - 11.764 ns (85 MHz)
     - chip PLL
     - 0.35 / 0.05 ns
   * - ``fabric_clk``
     - 23.529 ns (42.5 MHz)
     - own source, asynchronous
     - 0.70 / 0.05 ns

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at
25 MHz, ``scan_en`` and ``scan_mode`` are 1, and the functional ports are not
timed. In ``scan_mode`` the reset synchronizers pass the reset pin, clock
gates pass the clock on ``scan_en``, and every macro's A_MEN is held low.

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously
and released through ``reset_sync`` in their own domain. The kernel store is
the exception: its macro input registers and its fetch sequence have no
asynchronous clear and go idle on the core reset taken through a
``sync_cell``, two core edges after it is asserted.

Crossings. Configuration, kernel accesses and core status reads cross between
the domains through four-phase request and acknowledge handshakes with two
``sync_cell`` stages at each end. The payload (address, data, strobes and the
configuration set) is held in registers without reset, loaded only for a new
transfer after the previous handshake has returned to idle at both ends, so a
reset of one side never changes data that the other side is capturing. Each
end is reset by its own domain only. Every transfer is idempotent, so a
transfer caught by a reset completes or repeats cleanly and never reports a
transfer that did not happen.

Core reset alone. While ``core_rst_n`` is low every core port is idle
(``cell<N>_ready``, ``ifft<N>_ready``, ``carrier<N>_valid`` and
``gi<N>_valid`` low). After it ends, the core requests the committed set and
keeps ``cell<N>_ready`` and ``ifft<N>_ready`` low until that set has landed.
The inserter then discards cells up to the next cell marked first, and the
fill starts at sample 0 and discards a symbol whose last comes early, so both
streams restart on a boundary. A symbol cut
by the reset is not sent on, and ``gi<N>`` restarts with sample 0 of the next
released symbol. The kernel survives a core reset. The kernel macros' pins
change only at core clock edges, so a reset ends a kernel access at an edge
and changes no kernel word. A kernel write caught by the reset is written
whole or not at all, and its retry after the SLVERR rewrites it. The fabric side sees the core as not running through a
synchronized level, and register-bus accesses that need the core answer
SLVERR at once in that time.

Fabric reset alone. The AXI4-Lite port accepts nothing while
``fabric_rst_n`` is low. The registers return to their defaults, and the
fabric domain sends its default set once, which the core applies by the
rules above. The core keeps running on its current set until then.

The default set leaves the fabric at the tenth fabric edge after
``fabric_rst_n`` rises. Two edges release the reset synchronizer, and for
the next seven the fabric waits with the core's acknowledge low, so that a
late acknowledge of a transfer cut by the reset is never taken for the new
one. The set lands at the core within five core edges after it leaves. A
fill that starts (as defined under Late-symbol flag) before that tenth
fabric edge keeps the running tone-reservation settings, and one that starts
at the sixth core edge after it or later has the default settings. The core
edges in between are left open.

Floorplan
---------

The outline is a rectangle twice as wide as high at 52 % starting
utilization, counted as standard cells with scan flops plus macros over the
core area after synthesis. The flow sized it at RTL freeze (commit 0bbd574)
by this rule: the core area is the cells with their scan twins plus the
macros over 0.52, the height is rounded up to whole rows of 3.78 um and the
width, twice the height, to whole sites of 0.48 um. That gave 520 rows by
8,190 sites, a core of 3,931.2 x 1,965.6 um, and with the margins a die of
3,951.36 x 1,988.28 um (7,856,410 um2). The release synthesis (980,792 um2
of cells with scan twins and 3,022,319 um2 of macros, 7.698 mm2 at 52 %)
gives the same outline by the same rule. The outline is now written into
the floorplan script and stays at these figures whatever a later synthesis
gives, so an RTL change moves the utilization (51.8 % at release 1.0), not
the die.

* The macros stand in two rows along the north and south edges, chain 0 north
  in R0 and chain 1 south in MX, so that every macro's pin edge faces the
  centre channel. West to east each row holds a 20 um halo, ``kern0``, a
  40 um channel, ``kern1``, a 150 um gap, ``buf0``, a 40 um channel,
  ``buf1``, and the east strip, whose width makes the row add up to the core
  width (542.7 um at the frozen outline).
* The centre channel is about 650 um high under the 2048x64 macros and about
  1,230 um under the 1024x64 macros. Chain 0's logic stays in its north half
  and chain 1's in its south half.
* Each macro's read data is captured within 50 um of its pins. The lanes sit
  under ``buf0`` and ``buf1``, the pilot inserter and the correction unit
  under the kernel macros, and the pass controller between the lanes.
* Every port register (a flop that takes an input or drives an output
  through buffers alone) is set in the free rows nearest its pin before
  global placement and stays there, so the boundary paths hold only the
  pin's own wire and the long wire to the logic falls inside the cycle. The
  cell registers sit at the west edge, the carrier, IFFT and guard-interval
  registers at the east end of the east strip, and the AXI4-Lite registers
  in the south gap. The floorplan check holds each within 100 um of its pin:
  the AXI4-Lite registers fill rows of six in the 110 um gap between halos,
  which reach about 90 um from the pins.
* The north gap holds ``core_clk``, ``core_rst_n`` and ``symbol_strobe``.
  The south gap holds the fabric clock and reset, AXI4-Lite and scan pins.
  West and east pins enter the centre channel, chain 0 in its north half.
  These stretches are the pin plan. Release 1.4's pin placer spread each
  group along its stretch from that release's netlist, so the positions
  inside a stretch, and Metal2 or Metal4 on the north and south edges,
  differ between the grades and from releases 1.2 and 1.3 (run record
  ``release-6``). From release 1.5 the pin stage places each grade's pins
  from the list written from its 1.4 layout (``flow/pins/``), so a new
  synthesis no longer moves them.

Clock, power and test structure
-------------------------------

* The core clock enters from the north gap. SRAM clock pins are clocked
  about 1.0 ns ahead of the registers around them, from a branch above
  their unit gate (section Speed grade at 100 MHz), which gains setup on the
  read path and hold on the write path. Up to release 1.3 the 85 MHz block
  clocked its SRAMs from the unit gate with about 0.5 ns of lead, which left
  317 hold cells at the SRAM inputs. The branch leaves 3 there at 85 MHz,
  while read-data hold keeps 2.1 ns or more at the fast corner (2.3 ns with
  the unit gate) and the SRAM inputs' setup 7.3 ns or more at the slow one
  (7.8 ns), as run record ``area-2`` gives.
* Clock gates form three levels: one per chain at the root of its tree,
  one per unit and per lane, and register-bank gates inferred by synthesis.
  Each lane's run enable is registered next to its gate one cycle ahead. At
  least 90 % of flops sit behind a gate.
* The power grid uses Metal1 rails, horizontal Metal5 straps and vertical
  TopMetal1 straps. The block's supply pins are the TopMetal1 straps. Metal5
  straps cross the macros' Metal4 supply pins. Signals route on Metal1 to
  Metal5, and TopMetal2 is left to the chip.
* Full scan uses sg13g2_sdfrbp flops in nine chains, one per scan port
  (chains 0 to 7 on ``core_clk``, chain 8 on ``fabric_clk``). The core
  chains are balanced to within one flop and hold at most 1,000 flops each
  (8,295 flops in all at the first synthesis, so 975 a core chain). No chain
  crosses a clock domain or ends on a synchronizer's first stage.

Idle state and wake-up
~~~~~~~~~~~~~~~~~~~~~~

The first routed, extracted run (run record ``signoff-clean-1``) read idle
at 15.7 % of full load: each enabled chain kept its chain gate open while it
waited for cells, so the chain's whole tree (2.0 mW of the 6.2 mW) and about
1,000 flops (pilot inserter and sequencer, buffer port and skid) were
clocked with no symbol. The chain gate now follows work, not the enable.

* Levels. ``u_chain_gate`` in each chain gates every flop of the chain
  (inserter, sequencer, buffer, kernel store, lanes, pass controller,
  correction unit) and the unit gates below it. The register side sits
  behind ``u_core_gate`` (core domain) and ``u_fabric_gate`` (fabric
  domain), as before. At rest only these stay clocked on ``core_clk``: the
  three flops of each chain's gate control (``chain_enable`` and the two
  bits of ``rest_count``), the strobe and reset-synchronizer flops, and the
  clock gates themselves.
* Demand. A chain's clock runs while any of these holds: an enabled chain
  (``cfg_landed`` and the inserter's applied enable, a configuration level)
  sees ``cell<N>_valid`` or ``ifft<N>_valid`` high at its pin; the inserter
  has a symbol, a carrier in its pipeline, output or skid register, a cell
  handshake in flight (``cell<N>_ready``, the registered valid of an
  enabled chain, a held cell), an error pulse, or a set to take at once or
  to clear; the buffer holds or fills a symbol, has its port ready or a
  sample in its pin or skid registers, discards after a missing last, has a
  drain stage, an output or spare register valid, or its own gate open; the
  pass controller has a symbol or a release in hand; a kernel access
  (``k_req``, ``k_ack``) or a ``kernel_load`` change is in flight; chain 1
  is disabled and chain 0 takes a set (the follow pulse comes one edge
  later) or chain 0's subframe count differs from chain 1's.
* Enable. With ``demand`` the OR of these terms, sampled at every edge of
  ``core_clk``::

      chain_enable <= demand | (rest_count != 0)
      rest_count   <= demand ? 3 : max(rest_count - 1, 0)

  ``chain_enable`` drives the gate directly. Demand seen at edge t opens
  edge t + 1, and the last edge that demand opened is followed by three
  more, so that delayed flags and one-cycle pulses settle before the clock
  stops. A unit gate below the chain gate closes within those edges, so
  every unit restarts in the state it has on a running chain with no work.
* Register side at rest. The crossings' synchronizers run on the free
  ``core_clk`` and ``fabric_clk``. A request seen by a synchronizer opens
  ``u_core_gate`` (or ``u_fabric_gate``) combinationally, and the AXI
  valid pins open ``u_fabric_gate``. A kernel access then reaches the chain
  as the level ``k_req`` from the register side, held until the chain's
  ``k_ack``, and core status reads need no chain clock.
* Ports at rest. ``cell<N>_ready`` is already low outside a symbol (the
  inserter reads a waiting cell's first flag before it takes a cell).
  ``ifft<N>_ready`` is now low while no fill has taken its first sample,
  and rises only for an offered sample. So nothing that is offered can be
  taken while the chain clock is stopped.
* Wake on a cell. The cell is first sampled high at edge t by the demand
  register, the chain clock runs from edge t + 1, the pin registers take the
  waiting cell's first flag there, and the symbol starts as it would on a
  running chain, one edge later. L counts from the edge that accepts the
  cell, and no cell is accepted before the chain runs, so L = 4 holds for
  the first cell after any idle time. Cells that wait without their first
  flag after a reset or a set change are dropped as before, one at a time,
  and the chain rests again once none is offered.
* Wake on an IFFT sample. With ``ifft<N>_valid`` first sampled high at edge
  t, ``ifft<N>_ready`` rises at edge t + 1 and the sample is taken at
  t + 2 (on a running chain at t and t + 1). The fill then runs at one
  sample a cycle as before; the two edges come before the fill's first
  sample and change no fixed figure.
* Wake on a strobe. A strobe with no arrived symbol does nothing, and a chain
  with an arrived symbol holds it (the buffer is full) and so never stops
  until the drain has read the last word and its last sample has left the
  output register. The strobe therefore always finds
  a running chain when it matters, and D counts as before. In MIMO,
  ``fill_done`` of the partner is a level, not a pulse.
* Wake on an AXI access. Register reads and writes are served by the
  register side, which has its own gate, and need no chain clock. A kernel
  access raises ``k_req`` through the crossing, which wakes the chain until
  ``k_ack`` has returned. A committed set wakes a chain that takes it at
  once (disabled chain 0) or that follows (chain 1, on chain 0's take); an
  enabled chain takes its set with the first cell of subframe S, which the
  cell wakes.
* Reset. ``chain_enable`` resets to 1 and ``rest_count`` to 3, so the chain
  is clocked through and after its reset until the demand falls.
* Scan. ``scan_en`` opens every gate in shift. In capture the gates work as
  in function.
* Timing of the enables. The chain gate's enable comes from a flop next to
  the gate, so it reaches the gate early in the cycle at the slow corner.
  The pin terms of the demand (``cell<N>_valid``, ``ifft<N>_valid``) end at
  that flop's D pin within the input budget, not at the gate.
* Place. The two chain gates sit at the root of ``core_clk``'s tree, so the
  tree below each one stops at rest and only the short tree from the clock
  pin to the gates and the few free flops keeps toggling. The tree builder
  balances the free flops with the gated ones, so the demand flop is timed
  like any port register.
* Idle power is measured with both chains enabled and their set landed, no
  cell or IFFT sample offered, one strobe in the window and no AXI access
  (bench run ``idle``), at the typical corner.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Derivation
   * - 2048x64 read, slow corner
     - 11.764 - 0.35 uncertainty - 9.14 x 1.05 access - 0.33 scan flop setup
       - 0.18 derate on unshared clock branches leaves about 1.3 ns, 1.7 ns
       with the early macro clock, for wire and skew only
   * - 1024x64 read, slow corner
     - 7.44 x 1.05 access leaves about 3.4 ns
   * - input port to register
     - 11.764 - 0.35 - 4.7 = 6.7 ns (guard interval 4.9 ns, strobe 5.5 ns)
   * - cross-die transit
     - about 3.8 mm, registered at both ends, one cycle
   * - cells
     - 52,928 measured at release 1.2 (31,000 in the requirement's
       estimate), 62,000 ceiling
   * - static IR drop
     - 3 % of each rail
   * - power
     - idle at most 15 % and SISO with four passes at most 40 % of MIMO
       with 16 passes, standard cells only

Pass window. The shortest symbol is (8,192 + 192) / 6.912 MHz = 1.2130 ms,
or 103,101 cycles at 85 MHz. The strobe-to-strobe time less the drain and the
fill leaves 103,101 - 16,384 = 86,717 cycles for passes and their finishing
margin, so 16 passes of 4,200 cycles fit at two lanes (67,200) and 10 passes
of 8,296 at one lane (82,960).

Speed grade at 100 MHz
----------------------

The 100 MHz grade, ``seabed_ofdm_100``, is a second configuration of the
same block: the 1.2 RTL unchanged, on the same outline, macro placement, pin
plan, power grid, reset trees and floorplan, with its own constraints
(``constraints/seabed_ofdm_100``), clock plan, build folder
(``build/seabed_ofdm_100``), sign-off configuration
(``signoff/seabed_ofdm_100.toml``, design file
``designs/seabed_ofdm_100.json``) and hand-off views. ``make GRADE=100``
builds it; the 85 MHz block, ``seabed_ofdm``, stays the default and gives
the released netlists and DEF.

.. list-table::
   :header-rows: 1

   * - Item
     - 85 MHz, released
     - 100 MHz grade
   * - core clock, func
     - 11.764 ns
     - 10.000 ns
   * - fabric clock, func
     - 23.529 ns
     - 23.529 ns: the host's bus clock, from its own source
   * - uncertainty
     - setup 0.35 (core) and 0.70 ns (fabric), hold 0.05 ns
     - the same
   * - shift mode
     - 40 ns on both clocks
     - the same
   * - cell, carrier and IFFT ports; scan ports
     - 4.7 ns
     - 4.0 ns (each core-clock budget keeps its share of the period)
   * - guard-interval ports
     - 6.5 ns
     - 5.5 ns
   * - symbol strobe
     - 5.9 ns
     - 5.0 ns
   * - AXI4-Lite
     - 11.8 ns
     - 11.8 ns
   * - crossings and core reset recovery
     - bounded by 11.764 ns
     - bounded by 10.0 ns
   * - goals
     - pass 4,200 and symbol 103,000 cycles; die 7.78 to 7.90 mm2
     - the same (the grade's shortest 8K symbol is 121,176 cycles, so
       103,000 is the stricter bound)
   * - cells, IR drop, layers, power shares, gated flops
     - 62,000; 3 %; Metal1 to Metal5, grid on Metal5 and TopMetal1; 15 % and
       40 %; 90 %
     - the same, with power from the bench's activity at 100 MHz

Budgets at 10.0 ns, slow corner:

* 2048x64 read: 10.0 - 0.35 - 9.14 x 1.05 - 0.33 - 0.18 leaves about
  -0.4 ns with ideal clocks, so the read needs about 1.0 ns of SRAM clock
  lead to keep about +0.6 ns. Each SRAM's clock pin already sits near its
  unit gate's output, so the lead comes from a clock branch: each unit gate
  that clocks SRAMs has a twin of the same cell, on the same chain clock,
  enable and test enable, whose output clocks only its two SRAMs, and the
  tree builder is asked for 1.0 ns of lead on the SRAM pins. The twin is
  added by the tree stage of the layout (a setting of the grade), so the RTL
  and its synthesized netlist are the 85 MHz block's, and the final netlist
  is proved equal to the synthesized one.
* The lead costs the SRAM inputs' setup (8.5 ns or more at 85 MHz, about
  6.2 ns at 10.0 ns) and the read data's hold (2.4 ns or more, less the
  extra lead at the fast corner). It helps the write hold, so no hold
  buffer is planned at an SRAM input.
* Register-to-register paths had at least 1.9 ns at 85 MHz, so at least
  about +0.14 ns at 100 MHz before any repair.
* Core-clock ports: 10.0 - 0.35 - 4.0 = 5.65 ns inside the block (guard
  interval 4.15 ns, strobe 4.65 ns). The ready inputs that drive their
  output registers' hold select have 5.65 ns (``carrier<N>_ready``) and
  4.15 ns (``gi<N>_ready``) for one multiplexer level and its fan-out.
* Crossings: both crossing directions and the core reset's recovery are
  bounded by 10.0 ns. The core runs 2.35 times as fast as the fabric; the
  handshakes do not depend on the ratio while the core is the faster clock.

Verification is the released bench. The grade's design file has the core
clock at 10.0 ns and the same twelve runs as ``design.json``, so that the
sign-off runs each at 10.0 ns. The wake-up and late-symbol benches and the
29 pairing runs run on the RTL and on the grade's final netlist, and the
power shares take the bench's activity at 10.0 ns.

Functional ECOs
---------------

A functional change to a released layout is made as an ECO on its routed
database, so the rest of the layout and its sign-off stand. Release 1.1 was
made this way on the 1.0.1 database (run record ``eco1``). The released RTL,
constraints, synthesis script and layout scripts stay as they are, and make
rebuilds the start database from them. The change lives in ``eco/`` as RTL
and bench patches, which make applies to a copy under
``build/seabed_ofdm_eco/src``, with its own sign-off configuration
``signoff/seabed_ofdm_eco.toml``. Release 1.2 changes the RTL itself and is
laid out again, so it has no ECO.

The ECO stage works in four steps:

* The patched copy is synthesized with the same script. Every endpoint of
  both netlists (a register's, clock gate's or macro's input pin, or an
  output port) gets the values of its cone over 8,192 random patterns, in
  which each register, macro output and input port has the same values in
  both netlists. Endpoints whose values differ, and new registers, are
  changed.
* The cones of the changed endpoints are copied from the new netlist back to
  registers, ports, and nets that the routed database already holds with the
  same values (found in the database's own netlist, since the layout's
  repairs can turn a net's polarity under its old name). Registers keep
  their names, and new cells and nets get ``eco1_`` names.
* Cells whose outputs then reach nothing are removed. New cells start at the
  mean of the pins they meet and are legalised with every start cell
  locked. The new registers are scan flops on the nearest leaves of the
  register side's clock tree, the core reset tree and the ``scan_en`` tree
  that drive fewer than eight pins, and each joins the core chain of its
  nearest register, one to a chain and only where that chain is at most one
  flop longer than the shortest.
* The nets whose pins changed lose their wires and are routed again
  incrementally, then antennas are checked and the fill is put back.

The ECO configuration's goals follow from the change: the cells that the
patch and the fanout buffers need plus room for antenna diodes, no start
cell moved, and rerouted nets at most 1.5 times the nets whose pins change.
Its [frozen] table keeps ports, pins, pin order, outline and placement, and
lists the cells that the copied cones replace.

Releases
--------

``LANES`` stays at 2: one lane a chain would come to about 38,900 cells,
nearer the requirement's estimate, but a pass then takes 8,254 cycles against
4,200, and only 10 passes fit a symbol (run record ``lanes-one``). The
outline was fixed at RTL freeze (commit 0bbd574) from the cells with scan
flops and the 3.02 mm2 of macros at 52 % (section Floorplan), and
``flow/floorplan.tcl`` keeps it whatever a later synthesis gives.

* Release 1.0 (commit e283edf) took one RTL change after freeze: the idle
  state (commit fd058aa, run record ``idle-state``), which stops each chain's
  clock while it has no work and took idle power from 15.7 % to 0.7 % of
  full load. The layout then placed every port register at its pin.
* Release 1.0.1 changed the layout only: both synchronized resets are
  planned trees by unit, held against later repairs (run record
  ``reset-tree``), which took the core reset's insertion delay at the slow
  corner from 8.2 to 2.7 ns.
* Release 1.1 added ``symbol_late`` as a functional ECO on the 1.0.1 database
  (run record ``eco1``).
* Release 1.2 lifts the RTL freeze for the symbol-pairing rules alone
  (sections Symbol pairing and Late-symbol flag, design review R4-3 to R4-7
  and R5): the tag queue, pass controller, inserter's set-taking and the
  flag in the RTL. Ports, pins, outline, floorplan, clock and reset plan,
  constraints and the synthesis script stay as released, and the flow runs
  again from synthesis (run record ``release-3``).
* Release 1.2 was then taken to the release bars with its layout and RTL
  unchanged: the design's bench runs the wake-up, late-symbol and two
  pairing cases in its twelve runs, the control survivors that change no
  output are proven, and every own check but the power shares is planted
  with a fault in the release run (run record ``release-4``).
* Release 1.3 adds the 100 MHz grade (section Speed grade at 100 MHz) on the
  1.2 RTL and floorplan, with the 85 MHz block unchanged (run records
  ``grade-100-place``, ``grade-100-macro-paths`` and ``release-5``).
* Release 1.4 recovers area at both grades with every port unchanged cycle
  for cycle against 1.3: clock gates from synthesis, the lane rewrite and
  the SRAM clock branch at 85 MHz too (section Size, run records
  ``area-1`` and ``area-2``). Outline, macros, pin plan, grid, reset trees,
  constraints and the pass timeline stay as released. Both grades are
  signed off at the release bars from a clean checkout (run records
  ``release-6``, ``macro-paths-1.4`` and ``drc-extra-5``).
* Release 1.5 mends four defects of 1.4 in the RTL: an early last that the
  input skid buffer takes while a symbol is held, two symbols in a row
  without a last, ``carrier_break`` between symbols, and the kernel
  macros' pins under a core reset (sections Symbol pairing, Late-symbol
  flag, Cell to carrier and Clocks, resets and modes). The flow runs again
  from synthesis at both grades, with every pin at its 1.4 position (run
  record ``release-7``).
