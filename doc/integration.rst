Integration notes
=================

Seabed-OFDM sits between the frequency interleaver on its west side and the
IFFT and guard-interval inserter on its east side. These notes list what the
chip must provide and what the block expects of its neighbours.

Streams
-------

* Cells. The interleaver delivers exactly the pattern's number of data cells
  per symbol (6,213 for SP3_4, 5,927 for SP4_2, in general the carriers left
  by the pilot and reserved classes) and marks the first cell of each
  subframe with ``cell<N>_first``. Cells of the two chains are independent
  streams.
* Carriers. The IFFT must hold ``carrier<N>_ready`` high from a symbol's
  first carrier to its last. A drop inside a symbol stalls the stream without
  loss but breaks the fixed cell-to-carrier latency, and the block records it
  in the sticky ``carrier_break`` bit. Carriers come in natural frequency
  order with DC at position 4096, so the IFFT swaps the halves.
* IFFT samples. Each symbol is 8,192 samples ending with ``ifft<N>_last``.
  The IFFT holds at most two symbols, one taking carriers and one offering
  samples.
  The IFFT must return every symbol that it is sent, in order, and nothing
  else, because the block pairs the halves of a MIMO symbol by the tags that
  its inserters give the symbols they send. It should be reset or emptied
  with the block's core reset. The IFFT must hold its output while
  ``ifft<N>_ready`` is low, which it is from the end of a fill until the
  drain of the previous symbol is done. It
  must offer ``ifft<N>_valid`` without waiting for ready: between symbols
  the chain's clock may stop, and ready then rises one or two edges after
  the first sample is offered. The same holds for the interleaver's
  ``cell<N>_valid``.
* Guard-interval samples. The first sample of a released symbol is offered
  exactly D cycles after the strobe (4,224 with two lanes). The inserter may
  stall ``gi<N>_ready``, which shortens the time left for passes of the next
  symbol but never cuts a pass.

Strobe
------

``symbol_strobe`` is a one-cycle pulse on ``core_clk`` at the symbol rate,
103,101 cycles for the shortest 8K symbol. A SISO symbol leaves on the first
strobe after its last sample has been written. Both halves of a MIMO symbol
leave on the first strobe after the later half arrived, and a half whose
partner was discarded leaves alone (interface notes, Symbol pairing). Tests
may strobe early with a lower iteration limit.

Release 1.2 and what changed for the chip
-----------------------------------------

The chip takes release 1.2, laid out again from its RTL on the same
floorplan. Nothing changes at the pins: the same ports on the same edges and
layers, the same outline and the same timing constraints. Against release
1.1 the software sees these changes:

* ID reads 0x5EB00102.
* Each chain's STATUS bit [4] ``symbol_late`` (write 1 to clear) is now part
  of the RTL, with the same rules as in 1.1 under the new release rule.
  Software in a single-frequency network should read and clear it after each
  strobe interval, since a set bit means the transmitter sent a symbol late.
* Symbols are released by the rule of their own subframe, and the halves of
  a MIMO symbol pair on which symbol each buffer holds. Across a switch
  between SISO and MIMO, a pause of chain 1, and an early or missing IFFT
  last in MIMO, the antennas no longer stay a symbol apart, and a set that
  disables chain 1 is taken without a cell on chain 1.
* A disabled chain still takes the IFFT samples of the symbols it sent
  before it was disabled, and releases them. Its upstream should stop at a
  subframe's first cell while it is disabled, since waiting cells are taken
  when it is enabled again.

Pairing holds only while each IFFT returns exactly the symbols that it was
sent. An IFFT that keeps a symbol from before a core reset of the block alone
shifts that chain's tags by one until it returns no more than it was sent.

The 100 MHz grade
-----------------

Release 1.3 adds ``seabed_ofdm_100``, the same block with ``core_clk`` at
100 MHz (specification, section Speed grade at 100 MHz). Its ports, pin
edges and layers, outline, macro placement, power grid, register map and
behaviour are the 85 MHz block's, while the pin positions along each edge
are the grade's own (section Release 1.5 and what changed for the chip);
``fabric_clk`` stays at 42.5 MHz. What the chip sees differently:

* The core-clock port budgets are 4.0 ns (cell, carrier, IFFT and the scan
  ports), 5.5 ns (guard interval) and 5.0 ns (strobe), counted from the mean
  clock arrival at the block's registers, as at 85 MHz.
* The clock tree is deeper: the core registers' mean insertion delay at the
  tree stage is 2.40 ns against the 85 MHz block's 2.09 ns (slow corner,
  the router's estimate), and each SRAM is clocked about
  1.0 ns ahead of its registers at the slow corner through a branch gate of
  its own. The Liberty views give the grade's own clock-to-output delays.
* The views are built with ``make GRADE=100 gds views``: the GDS in
  ``build/seabed_ofdm_100/`` and every other view in
  ``build/seabed_ofdm_100/views/``, under the same file names as the 85 MHz
  block's, whose top cell is also ``seabed_ofdm``. A chip takes one of the
  two.

Release 1.5 and what changed for the chip
-----------------------------------------

Release 1.5 mends four defects of release 1.4 at both grades. The register
map is unchanged and ID still reads 0x5EB00102. Every signal pin of each
grade has the shape, layer and position of that grade's 1.4 abstract, since
the pin stage places the pins from a list written from the 1.4 layout
(``flow/pins/``). Release 1.4 had moved most pins inside their stretches
against 1.2 and 1.3, so a chip routed to those abstracts must still be
connected again (run record ``release-6``). Outline, macro placement and supply straps are as
released. What the chip sees differently:

* An early ``ifft<N>_last`` that the input skid buffer takes while a symbol
  is held ends its symbol at once, so the other chain's half of that
  symbol leaves on time (specification, Symbol pairing).
* The discard after a missing ``ifft<N>_last`` ends after 8,192 samples
  when no last comes, so two symbols in a row without a last no longer put
  the antennas a symbol apart.
* ``carrier_break`` counts a stall of ``carrier<N>_ready`` only from the
  edge that takes a symbol's carrier 0 to the edge that takes its carrier
  8191, so the IFFT may hold ready low between symbols.
* The kernel survives a core reset, which may be asserted at any time.
* The final netlist holds 50,777 cells and the eight SRAMs at 85 MHz
  (50,537 at 100 MHz), against 50,587 and 50,425 in 1.4, and full-load
  power from the bench's activity is 26.4 mW (30.6 mW at 100 MHz)
  (``doc/power.rst``). The Liberty views give the new clock-to-output
  delays and pin loads.

Clocks and resets
-----------------

* ``core_clk`` at 85 MHz from the chip PLL, entering on the north edge.
* ``fabric_clk`` at 42.5 MHz from its own source. The two are asynchronous and
  all crossings are inside the block.
* ``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted
  asynchronously, separately and in any order. Software may configure the
  block before the core clock runs. After a core reset the block drops cells
  up to the next subframe start, and the guard-interval inserter must drop
  the symbol that the reset cut short (its ``gi<N>_last`` never comes).

Test
----

``scan_mode`` and ``scan_en`` are held low in function. Nine scan chains
run from ``scan_in[8:0]`` to ``scan_out[8:0]``, chains 0 to 7 on
``core_clk`` and chain 8 on ``fabric_clk``, shifted at 25 MHz. The SRAMs are
disabled in scan mode. Their BIST ports are tied off inside the block.

Physical
--------

* Supplies VDD and VSS are the block's vertical TopMetal1 straps, to be
  joined from TopMetal2 by the chip's grid. The SRAM array supply VDDARRAY is
  joined to VDD inside the block.
* The chip must keep TopMetal2 for its own grid over the block. Signals use
  Metal1 to Metal5.
* Pin sides: cell ports west, IFFT and guard-interval ports east, clock,
  reset and strobe north, fabric clock and reset, AXI4-Lite and scan south.
* The static IR-drop limit of 3 % per rail is shared between the block and
  the chip grid, since their drops add.

Hand-off views
--------------

``make views`` writes the block's views from the final database and then
checks them against each other and against the GDS. It depends on
``make gds``. The GDS stays in ``build/seabed_ofdm/``, and every other view
is written to ``build/seabed_ofdm/views/``. From a routed database the whole
set takes under a minute, most of it in the GDS merge.

A functional ECO starts from the database that ``make gds`` builds. The
ECO targets were last run on the 1.2 database (run record ``eco1``) and
have not been run on 1.4. Its RTL and bench changes go into ``eco/`` as ``rtl.patch`` and
``tb.patch`` (new bench files under ``eco/tb/``), its sign-off configuration
into ``signoff/seabed_ofdm_eco.toml`` with the locked limits, a [frozen]
table on ``build/seabed_ofdm/final.def`` and its own goals, and ``make eco``
then builds it into ``build/seabed_ofdm_eco/``, with ``make eco-views`` and
``make eco-own-checks`` as for 1.1 (the specification, Functional ECOs).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``seabed_ofdm.gds``
     - Top cell ``seabed_ofdm`` with the kit's cell and SRAM layouts. Pin
       shapes are on datatype 2 of their metal and labels on datatype 25.
       There is no metal fill.
   * - LEF abstract
     - ``seabed_ofdm.lef``
     - A block of 3951.36 um by 1988.28 um. The 401 signal pins lie on their
       edges, 79 on Metal2, 256 on Metal3 and 66 on Metal4 at 85 MHz (75,
       256 and 70 at 100 MHz), with their antenna areas. VDD and VSS are pins with USE POWER and USE GROUND, of
       52 TopMetal1 straps each. Obstructions cover the whole die on Metal1 to
       Metal5.
   * - Netlist
     - ``seabed_ofdm.v``
     - The final flat netlist of 50,587 cells and the eight SRAMs at 85 MHz
       (50,425 at 100 MHz), without fill cells and without supplies.
   * - Power-aware netlist
     - ``seabed_ofdm_pg.v``
     - The same netlist with the ports VDD and VSS and every supply pin
       connected. The SRAMs' ``VDDARRAY!`` is on VDD.
   * - SPEF
     - ``seabed_ofdm_min.spef``, ``seabed_ofdm_typ.spef``,
       ``seabed_ofdm_max.spef``
     - Parasitics of all 51,317 signal nets at 85 MHz (51,155 at 100 MHz) at
       the minimum, typical and maximum RC corner.
   * - Liberty
     - ``seabed_ofdm_slow.lib``, ``seabed_ofdm_typ.lib``,
       ``seabed_ofdm_fast.lib``
     - One cell per corner in functional mode: setup and hold at the inputs,
       clock-to-output arcs through the block's clock tree, pin loads and
       limits.
   * - SDC
     - ``seabed_ofdm_func.sdc``, ``seabed_ofdm_shift.sdc``
     - The constraints of each mode with every figure resolved.

The abstract as the router writes it also blocks TopMetal1 over the whole
die, where the supply straps are the only shapes. We take that obstruction
out, so that the straps stay reachable as pins.

Timing views
~~~~~~~~~~~~

Each Liberty view is written in a session of its own with only its corner
loaded. With several corners in one session, the fast view would take the
slow corner's clock-to-output and hide hold misses at the chip. The views are
written from ``seabed_ofdm_func_undriven.sdc``, which is the functional SDC
less its ``set_driving_cell`` lines. A driving cell on the clock port would
otherwise be counted into every arc, and the chip's own drivers come on top.

========= ============== ============== =========
View      Cells          SRAMs          RC corner
========= ============== ============== =========
slow      1.08 V, 125 C  1.08 V, 125 C  max
typ       1.20 V, 25 C   1.20 V, 25 C   typ
fast      1.32 V, -40 C  1.32 V, -55 C  min
========= ============== ============== =========

The slow view takes the maximum RC and the fast view the minimum, so that
late paths are judged at their slowest and hold at its fastest. The SRAMs
have no fast view at -40 C, and their -55 C view is used.

The views cover the functional mode only. ``scan_en`` and ``scan_mode`` are
held low there, so they have no arcs, and shift must be timed at the chip on
the netlist with the SPEF and the shift SDC. The timing model leaves out the
exceptions between ``core_clk`` and ``fabric_clk``. No path from or to a
port crosses between the two clocks, which the consistency check confirms,
so no arc is changed by it.

RC corners
~~~~~~~~~~

The typical SPEF uses the platform's extraction rules, which IHP made with a
reference extractor, and is the same extraction as the final stage's. The
platform has no rules for other corners. The kit has minimum, nominal and
maximum rules made with open tools (``libs.tech/librelane/openrcx``), but on
an earlier layout their nominal gave 1,532 pF of net capacitance against
604 pF from the reference rules, so they cannot be used as they are. Instead,
``flow/rc_corner.py`` scales the reference rules row by row by the ratio of
the kit's corner table to its nominal table. Coupling and fringe take the
same ratio, that of the row's total, because the two rule sets split a row's
capacitance differently.

========= ======================== ===============
Corner    Net capacitance          Net resistance
========= ======================== ===============
min       552.1 pF (-11 %)         -11 %
typ       623.5 pF                 reference
max       695.6 pF (+12 %)         +11 %
========= ======================== ===============

The capacitances are the sums over the SPEF of the release build (run
record ``release-1``); the resistance spread was measured on the earlier
layout.

The minimum and maximum SPEF therefore rest on an estimate: their spread
comes from the open tables and not from corners of the reference extractor.
The slow and fast Liberty views inherit that estimate. No SPEF counts the
metal fill that the chip adds.

Constraints
~~~~~~~~~~~

Each SDC is written by the router's ``write_sdc`` after it reads
``constraints/func.sdc`` or ``constraints/shift.sdc`` as the final stage
does, with the typical parasitics and the slow and fast corners loaded. The
written file sources nothing and names no path. The driving cells name
``sg13g2_buf_2`` without a library, so that the library of any corner
resolves them.

=================================== ========================= ===============
Constraint                          func                      shift
=================================== ========================= ===============
``core_clk``, ``fabric_clk`` period 11.764 ns, 23.529 ns      40 ns, 40 ns
``scan_en``, ``scan_mode``          0 (case analysis)         1
crossings each way                  max delay 11.764 ns,      max delay 40 ns,
                                    no hold                   no hold
``core_rst_n``, ``fabric_rst_n``    max delay of their own    max delay 40 ns,
                                    period, no hold           no hold
=================================== ========================= ===============

Both modes also hold propagated clocks, a setup uncertainty of 0.35 ns on
``core_clk`` and 0.70 ns on ``fabric_clk``, 0.05 ns for hold, derates of 0.95
and 1.05, input and output delays for max and min on every other port, the
output loads and the SRAM output capacitance limit. The port budgets count
from the clock pin of one register for each clock, the one nearest the
domain's mean clock arrival, given by ``-reference_pin``. The chip's timer
must support that option.

Consistency check
~~~~~~~~~~~~~~~~~

``scripts/check_views.py`` is run by ``make views`` and on its own by
``make check-views``. It prints PASS or FAIL for each item, and exits 1 on
any failure, a missing view, or an item that cannot run. It checks that:

* every view is present and not empty,
* the netlist is one flat module, and the power-aware netlist has the same
  ports and instances with VDD and VSS added, every instance joined to both,
* the GDS has one top cell, every placed master has a layout (except the
  SRAMs' empty placeholder cells that the platform allows), and the count of
  each master, eight SRAMs among them, equals the netlist's,
* the LEF has one macro, the netlist's pins and directions, VDD and VSS with
  USE POWER and USE GROUND, the GDS die as its size, and obstructions over
  the die on Metal1 to Metal5 only,
* every LEF pin shape is a GDS pin shape on the same layer and place with
  its label inside, and the GDS has no other pin shape,
* signal pins lie on Metal2 to Metal5 at their group's edge (as under
  Physical), and the supply pins only on TopMetal1,
* each Liberty view has its library name, one cell, the netlist's pins,
  directions and bus ranges, VDD and VSS, and its corner's voltage and
  temperature, and every clock-to-output delay falls from slow to typical to
  fast,
* each SPEF has the design's ports, all three have the same nets, and
  capacitance and resistance rise from minimum to typical to maximum,
* each SDC names no path or environment variable and sources nothing, gives
  no library on driving cells, and has the clocks, periods and case analysis
  of its constraints, propagated clocks, a max and a min delay on every port
  but the clocks, the resets and the ports under case analysis, and the
  exceptions of ``constraints/crossings.sdc``,
* the SDC without driving cells is the functional SDC less those lines,
* each SDC reads in OpenSTA with nothing but the netlist, the three Liberty
  views and the kit's typical Liberty, without an error or a warning,
* in functional mode no path from or to a port crosses between the clocks.

The port budgets are checked for presence, not for their values. On the
final database all 22 items pass. ``make check-views-fails`` runs the check
on a copy of the views with ``symbol_strobe``'s pin shape moved to Metal5 in
the LEF, ``carrier0_last`` made an input in the slow view and the shift SDC
removed.
The check then fails six items, each of the three damages among them, and
exits 1.

What the chip must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Supply. A TopMetal2 grid over the block, joined by TopVia2 to each of the
  52 VDD and 52 VSS straps on TopMetal1. The straps are 2.2 um wide and
  repeat every 75.6 um for each net. The drop limit above is shared.
* Metal fill. The GDS has no fill on any layer, so the chip fills Activ,
  GatPoly, Metal1 to Metal5 and both top metals over the block to the kit's
  density rules.
* Clocks. ``core_clk`` at 85 MHz and ``fabric_clk`` at 42.5 MHz in function,
  both at 25 MHz in shift, with jitter within the SDC's uncertainties. The
  Liberty views carry the block's own clock tree latency, which the chip's
  tree must allow for.
* Scan controls. ``scan_mode`` and ``scan_en`` low in function and both high
  in shift. The tester drives ``scan_in[8:0]`` and reads ``scan_out[8:0]``
  with the budgets of the shift SDC.
* Reset sequencing. Each reset may be asserted at any time and in any order.
  Its release passes a two-flop synchronizer in its own domain, so the
  domain leaves reset on the second rising edge of its clock after the
  release, and the clock must run for that. In scan mode the synchronizers
  are bypassed and the pins reach the clears directly, so the tester releases
  them within one shift period, as the shift SDC bounds.
  A core reset leaves the kernel as software wrote it, so software need not
  load it again. A kernel write that the reset cuts answers SLVERR and must
  be retried.
* The IFFT's ready rule. ``carrier<N>_ready`` must stay high from a symbol's
  first carrier to its last, as described under Streams.
