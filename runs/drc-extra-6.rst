The kit's extra DRC rules on both release 1.5 GDS files
=======================================================

``make drc-extra`` and ``make GRADE=100 drc-extra`` (a copy of the grade's
configuration with ``extra_rules = true`` and ``patience = 10``, run with
``signoff run ... --only drc -j 2``) on the working tree's builds of commit
fea88fd, whose GDS files equal the clean checkout's of the release runs
(SHA-256 a8bcb601... at 85 MHz, 37aa752a... at 100 MHz, ``runs/release-7.rst``).
Both started at 06:48:12 on 2026-12-23, side by side and beside the release
runs.

.. list-table::
   :header-rows: 1

   * - Grade
     - Ended
     - Sign-off's drc check
     - Extra deck's log
   * - 85 MHz
     - 08:57:31 (2 h 9 min)
     - ``PASS  drc          3 of 3 items passed, 7756 s``
     - ``Number of DRC errors for maximum rule set: 0``
   * - 100 MHz
     - 08:58:57 (2 h 11 min)
     - ``PASS  drc          3 of 3 items passed, 7841 s``
     - ``Number of DRC errors for maximum rule set: 0``

At both grades the deck ran 862 KLayout rules, no shape of the database is
missing from the GDS and no cell differs. The verdict is ``SIGNOFF
PARTIAL``, as ``--only drc`` gives, with these notes::

    note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
    note: density was not checked

So both 1.5 GDS files pass the kit's extra rules, with the SRAM layouts as
black boxes and metal density unchecked, since no metal fill is drawn.
