The kit's extra DRC rules on the release 1.2 GDS
================================================

The extra rules are the kit's maximal deck (``sg13g2_maximal.drc``), which
the sign-off runs beside its main and well rules when ``extra_rules`` is
set, and leaves out of a release of over 10,000 cells. The GDS is the one
shipped with release 1.2: the clean build of ``runs/release-4.rst`` has the
same DEF byte for byte, and a GDS whose content KLayout's layout comparison finds
identical, the date stamps aside.

First attempt
-------------

``make drc-extra`` (``patience = 10``) was started at 13:11 on
2026-12-21. The main and well reports, written by 13:59, held no marker.
The extra rules were still running at 18:11 and were stopped by the end of
that session, so no verdict came from it.

Second attempt
--------------

``make drc-extra`` was started again at 18:36 the same day, in the first
minutes of the next session, on the unchanged build. The sign-off copies
the GDS with the SRAMs as black boxes (``checked.gds``, 55 cells) and runs
the extra rules flat on one core, as ``-rd threads=1 -rd run_mode=flat``
on its command line shows. The main (front- and back-end) and well rules
were done by 19:35 with no marker. The extra rules ran from 18:51 to
23:56 (18,285 s, 5 h 5 min) on that one core, with the whole sign-off
twice, CI and the runs below beside them, and found nothing::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 19229 s
          deck: ran 862 KLayout rules

So the sign-off passes the kit's extra rules on the release 1.2 GDS, in
5 h 20 min from the start of ``make drc-extra``.

The sign-off's extra rules log to ``/dev/null``, and the deck prints only
its start and, at the end, a count for each rule, so neither says where the
time goes. A copy of the
sign-off's command on the same ``checked.gds``, with KLayout's operation
trace (``-d 21``) and a time stamp on each line, ran beside it from 19:13
(``/var/cache`` only, not part of the project). The deck's rule groups were
told apart by the deck's line numbers:

.. list-table::
   :header-rows: 1

   * - Step of the extra rules
     - Time in the traced copy
   * - loading and the layer derivations
     - 10 minutes
   * - contacts grown inside Activ by 6 um in 29 steps of 0.21 um
       (``size_Cont``, for the latch-up rules LU.d and LU.d1)
     - 21 minutes, about 45 s a step
   * - other derivations for the latch-up and well-tie rules
     - 27 minutes
   * - N+ Activ that touches an abutted substrate tie
       (``Abut_PWell_Tie_NAct``, one interaction over the whole die, for
       the latch-up rules)
     - 95 minutes (20:11 to 21:46)
   * - LU.a: N-well ties grown inside N-well by 20 um in 200 steps of
       0.1 um; LU.c, LU.c1 and LU.d1: ties grown by 6 um in 29 steps each
     - not reached by then

The latch-up group, run flat over some 25 million Activ polygons of the
standard-cell rows, takes nearly all of the time: each growth step works on
every contact or tie of the die. The traced copy was stopped at 21:50, once
that interaction had ended, to free its 6.5 GB of memory. The extra rules
cannot be split in the sign-off, which offers only its patience.

The kit's runner
----------------

The kit's own runner offers what the sign-off does not: its deep
(hierarchical) mode, threads, and a pool of decks run side by side. It ran
on the same ``checked.gds`` from 19:02 with every rule table, and the
extra rules, and no density rules, two decks at a time with three threads
each::

    run_drc.py --path=checked.gds --topcell=seabed_ofdm --mp=2 --density_thr=3 --no_density

It passed with no marker in any rule::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 15371.36 seconds
    KLayout DRC Check Passed: No DRC violations detected in the layout.
    Total DRC Run time: 15377.81 seconds (including execution, analysis, and reporting)

The 37 rule tables of the main deck ran from 19:02 to 21:12, 7,608 s of
deck time in all (the latch-up table 164 s, contacts 771 s, N-well 745 s),
and the extra rules from 19:02 to 23:18 (4 h 16 min), about one core on
average despite three threads. The merged report holds 862 rule
categories and no marker, the same 862 rules that the sign-off counts,
which agrees with its verdict 38 minutes later.

Not run
-------

* Metal density, since no metal fill is drawn.
* The inside of the SRAMs, which are the kit's and stand as black boxes.
