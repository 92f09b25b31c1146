The kit's extra DRC rules on the release 1.2 GDS
================================================

The sign-off's DRC check with the kit's extra rules (``make drc-extra``,
``patience = 10``, the extra rules on one core) was started at 13:11 on the
final GDS of release 1.2 in the working tree, built from the RTL of commit
d02029e with the scripts of 136b4eb; its layout is the clean checkout's
(``runs/release-3.rst``: the same DEF byte for byte, and a GDS that differs
only in date stamps). The machine ran the whole sign-off, a clean-checkout
``make signoff`` and CI beside it.

The reports of the main (front- and back-end) and well rules, written by
13:59, hold no marker; the sign-off gives its verdict only once the extra
rules end, and those were still running at 18:11, when this record was
written: 5 h after the start and 4 h 47 min into the extra rules on that
one core (the 1.0 GDS took 3 h 35 min for them on a quieter machine,
``drc-extra-2``). No result of the
extra rules is on record for release 1.2.

Metal density is not checked, since no metal fill is drawn.
