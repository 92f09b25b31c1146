The kit's extra DRC rules, run to the end
=========================================

The sign-off's DRC check with the kit's extra rules (``make drc-extra``,
``patience = 10``, the extra rules on one core) was started at the start of
the session on the final GDS of that moment, the release 1.0 layout of
commit 7670ab9 (the same DEF as commit e283edf), in a copy of the checkout so
that later builds could not touch its inputs. It finished after 3 h 46 min
of wall time, at 9.9 GB, and passed::

    PASS  drc          3 of 3 items passed, 13581 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist,
            RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
            note: density was not checked

The two earlier runs (``drc-extra-1``) had stopped at the default 180-minute
time-out; this one needed about 3 h 35 min for the extra rules alone.

Not checked: the GDS of release 1.0.1 and of the 1.1 ECO, which the chip
takes. Their layouts differ from 1.0 in the reset trees (about 180 buffers
more and their wires) and in the 55 cells and 188 rerouted nets of the ECO.
A run on them was not started, because at about four hours it would not end
within the session; their main and well rules pass in the release run
(``release-2``). Metal density is not checked, since no metal fill is drawn.
