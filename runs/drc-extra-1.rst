The kit's extra DRC rules
=========================

The whole sign-off leaves the kit's extra DRC rules out, as a release of a
block over 10,000 cells does, so we ran them on their own: the sign-off's
DRC check alone with ``extra_rules = true`` in a copy of the configuration
(now ``make drc-extra``). The extra rules run on one core.

Two runs were taken. The first read the GDS of the layout before the idle
state and the port registers, the second the GDS of the release layout (its
DEF is byte for byte the release run's; the GDS differs only in the cells'
date stamps, 2,736 bytes of 97.7 MB). In the first, the main and the well
rules passed with no marker, and the extra rules did not finish::

    ERROR drc          2 of 3 items passed, 11324 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The second run, on the release GDS, ended the same way, and its main and
well rules again gave no marker::

    ERROR drc          2 of 3 items passed, 11384 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

So the extra rules are **not checked**: a run that does not finish is no
pass. ``make drc-extra`` now sets ``patience = 10`` in its copy of the
configuration, which allows the rules ten hours; no run of it has finished
yet. Markers, once seen, are to be fixed at their cause; none is waived.
