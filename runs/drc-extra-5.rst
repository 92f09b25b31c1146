The kit's extra DRC rules on both release 1.4 GDS files
=======================================================

The extra rules are the kit's maximal deck, which the sign-off runs beside
its main and well rules when ``extra_rules`` is set, and leaves out of a
release of over 10,000 cells (``runs/drc-extra-3.rst`` has the 1.2 run and
where the time goes). ``make drc-extra`` writes a copy of the grade's
configuration with ``extra_rules = true`` and ``patience = 10`` and runs
``signoff run ... --only drc -j 2`` on it, with an output folder of its
own.

The GDS files
-------------

``make gds`` and ``make GRADE=100 gds`` rebuilt both grades from the RTL at
commit bbbcdbd in the working tree, on a new machine, at 17:38 on
2026-12-22, in the first minutes of the session. Their SHA-256 sums begin
57b2943a (85 MHz) and 878f3d2b (100 MHz), and the clean checkout's builds of
the same commit, which the release runs judged, gave the same bytes
(``runs/release-6.rst``). The commits after bbbcdbd change no build input.

Runs
----

Both ran side by side, beside the two release runs of the clean checkout,
the hand-off views and the SRAM path reports:

.. list-table::
   :header-rows: 1

   * - Step
     - 85 MHz (``make drc-extra``)
     - 100 MHz (``make GRADE=100 drc-extra``)
   * - started
     - 17:44:32
     - 17:44:12
   * - GDS copied with the SRAMs as black boxes (``checked.gds``)
     - to 17:54
     - to 17:54
   * - well rules
     - 0 markers (370 s)
     - 0 markers (374 s)
   * - front-end rules
     - 0 markers (343 s)
     - 0 markers (349 s)
   * - back-end rules
     - 0 markers (342 s)
     - 0 markers (338 s)
   * - extra rules, one core, flat
     - 17:54 to 19:59:12, 7,506 s, 0 markers
     - 17:54 to 19:58:24, 7,456 s, 0 markers
   * - ended
     - 19:58:30 (2 h 14 min)
     - 19:59:19 (2 h 15 min)

Each deck's report holds no item (``wells``, ``front``, ``back`` and
``extra``), each of the extra deck's 292 rule lines reads 0 errors, and its
log ends::

    Number of DRC errors for maximum rule set: 0

The sign-off's verdict, the same at both grades::

    PASS  drc          3 of 3 items passed, 8102 s     (8034 s at 100 MHz)
          deck: ran 862 KLayout rules
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
          note: density was not checked
    SIGNOFF PARTIAL seabed_ofdm (not signed off): 1 passed; not run: lock, design, ...

``SIGNOFF PARTIAL`` is what ``--only drc`` gives: every other check is
left to the whole runs. So both release 1.4 GDS files pass the kit's extra
rules, with the SRAM layouts as black boxes and metal density unchecked,
since no metal fill is drawn. The extra rules took 2 h 5 min here against
5 h 5 min for the 1.2 GDS on an earlier machine; the layouts have about
16,000 fewer cells, and the machines and the runs beside them differ, so
which of these made the difference was not examined.
