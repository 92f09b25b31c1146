The kit's extra DRC rules on the 100 MHz grade's GDS
====================================================

The extra rules are the kit's maximal deck, which the sign-off runs beside
its main and well rules when ``extra_rules`` is set, and leaves out of a
release of over 10,000 cells (``runs/drc-extra-3.rst`` has the 1.2 run and
where the time goes).

The GDS is the grade's routed layout at commit 00f4790, the one that the
grade's whole sign-off judged. Its content equals the clean checkout's GDS
by a name-blind signature, the names of the subcells that the two SRAM
layouts share aside (``runs/release-5.rst``).

Run
---

``make GRADE=100 drc-extra`` started at 01:01:10 on 2026-12-22, about half
an hour into the session and as soon as the grade's GDS was routed clean
(0 router and 0 antenna violations). It runs
``signoff run build/signoff/seabed_ofdm_100/extra/seabed_ofdm_100.toml
--only drc -j 2`` with ``patience = 10``. Beside it ran the grade's whole
sign-off, the power fault of ``runs/faults-2.rst``, the clean checkout's
``make signoff``, both release runs, the grade's own checks and CI.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - GDS copied with the SRAMs as black boxes (``checked.gds``)
     - 01:01 to 01:15
     -
   * - well rules
     - 01:15 to 01:26
     - 0 markers
   * - front-end rules
     - 01:26 to 01:40
     - 0 markers
   * - back-end rules
     - 01:40 to 01:52
     - 0 markers
   * - extra rules (one core, flat)
     - from 01:15
     - still running at 06:13 (4 h 58 min), no report yet

No verdict yet
--------------

At 06:13 the extra rules had run for 4 h 58 min on one core and written no
report; the deck prints nothing until it ends. On the 1.2 GDS of the same
die they took 5 h 5 min with less beside them (``runs/drc-extra-3.rst``).
The main, back-end and well reports hold no marker. What keeps this record
from a verdict is the run's length against the session: it started within
half an hour of the session's start, once the grade's GDS existed, and the
session's work had to be handed in before it ended. The verdict of the
extra rules on the grade's GDS stays open.
