The kit's extra DRC rules on the 100 MHz grade's GDS
====================================================

The extra rules are the kit's maximal deck, which the sign-off runs beside
its main and well rules when ``extra_rules`` is set, and leaves out of a
release of over 10,000 cells (``runs/drc-extra-3.rst`` has the 1.2 run and
where the time goes).

The first two runs checked the grade's routed layout at commit 00f4790,
the one that the grade's whole sign-off judged. Its content equals the
clean checkout's GDS by a name-blind signature, the names of the subcells
that the two SRAM layouts share aside (``runs/release-5.rst``). The third
run, the one with a verdict, checked the grade rebuilt from the RTL at
commit df9c70f on another machine. Between the two commits the RTL,
constraints, flow scripts and layout recipes did not change (the Makefile's
changes are in its check, sign-off and picture targets, and the design
file's in the SDC that the sign-off reads), and the flow's timing, area and cell figures of
the two builds are the same, but their GDS files were not compared, since
the first build was lost with its machine.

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
     - 01:15 to 06:13:26
     - 0 markers (17,857 s); the sign-off printed no verdict

The first run's end
-------------------

The deck's own log ends with these lines (``drc/extra.log`` of the run;
every one of its 292 rule lines reads 0 errors, and its report holds no
item):

.. code-block:: text

   Rule LBE.f: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   2026-12-22 06:13:26 +0000: Memory Usage (8112684K) : KLayout DRC run for maximum ruleSet completed in 17856.88 seconds

The sign-off itself printed no verdict line: the session that had started
it stopped at about the same minute, which ended the run before the
sign-off had judged the reports. A deck's log is not the sign-off's
verdict, so this run is recorded as 0 markers from the deck and no
verdict.

Second run
----------

``make GRADE=100 drc-extra`` was started again at 06:30:18 on 2026-12-22,
in the first minutes of the next session, on the same build (the stage
digests were unchanged, so the GDS was not written again). The first run's
deck logs and reports were kept aside before the new run emptied its
folder. It was last seen running at 07:46, in its extra rules; the machine
was then shut down, which ended the run and took the build folder under
``/var/cache`` with it, the first run's kept logs included. The second run
gave no figures.

Third run
---------

On the machine that replaced it, with ``build`` a new link to an empty
folder under ``/var/cache``, ``make GRADE=100 drc-extra`` was started at
08:26:15 on 2026-12-22 at commit df9c70f. From the empty folder the flow
rebuilt the grade from the RTL to the GDS in 1 min 25 s (GDS written at
08:27:40). The flow's own reading of the final database is the one of the
``grade-100-layout`` row of ``runs/runs.csv``: setup +0.572 ns at the slow
corner, hold +0.101 ns at the fast corner, 66,867 cells with buffers, no
limit violation outside the SRAM outputs. The sign-off started at 08:27:42.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - database and routing shapes read, GDS copied with the SRAMs as black
       boxes (``checked.gds``)
     - 08:27:42 to 08:36:38
     -
   * - well rules
     - 08:36:38 to 08:42:51
     - 0 markers
   * - front-end rules
     - 08:42:51 to 08:49:36
     - 0 markers
   * - back-end rules
     - 08:49:36 to 08:55:57
     - 0 markers
   * - extra rules (one core, flat)
     - 08:36:38 to 11:08:33
     - 0 markers (9,113 s)
   * - sign-off verdict
     - 11:08:40
     - ``drc`` PASS, 9,656 s

The extra rules took about half the first run's time, since no other run
shared the machine with them this time. Every one of the 292 rule lines of
the deck's log reads 0 errors, and none of the four reports (wells,
front-end, back-end, extra) holds an item. The deck's log ends:

.. code-block:: text

   Rule LBE.f: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   2026-12-22 11:08:33 +0000: Memory Usage (8298768K) : KLayout DRC run for maximum ruleSet completed in 9112.77 seconds

The sign-off printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9656 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL seabed_ofdm_100 (not signed off): 1 passed; not run: lock, design, ...

``PARTIAL`` is the verdict of a run restricted to ``--only drc``: the
other checks were not asked for here, and the grade's whole and release
runs (``runs/release-5.rst``) are its sign-off. The SRAMs are checked as
black boxes, as in every DRC run of the project, and metal density is not
checked, since no metal fill is drawn.

Result
------

The kit's extra DRC rules pass on the 100 MHz grade's GDS: ``drc`` PASS
with 0 markers, in the third run, on the grade rebuilt from the RTL at
commit df9c70f.
