===================================
fill_drc: own fill on the final GDS
===================================

1. Run
======

The own fill (``flow/fill.py``, commit 1cd8d40) was run by hand, with the
Makefile's KLayout settings, on the sealed and kit-filled GDS of
signoff_first (commit 6790bf1). The sign-off command then ran its drc check
alone on that file and on the same database, on 4 cores, with the kit's
extra rules left out as in every sign-off run of this design. The fill took
9 min 52 s and 1.46 GB, and drc took 2,870 s.

2. Fill
=======

The fill adds Activ squares of 3.4 um at 1.6 um space in the bands between
the seal ring, the pad ring and the core, the only area outside the cells'
wells, and a second metal pass on Metal1 to Metal5 in the gaps that the
kit's fill leaves. The second pass places boxes 1.0 um wide and 4.4, 2.0 and
1.0 um long along the routing direction, 0.42 um from drawn metal and 0.6
um from the kit's fill. On Metal1 it starts with 2.4 x 4.0 um boxes between
the rails of the filler rows. The areas it added are listed below.

========  ============  ===========
Layer     Added (mm2)   Of the die
========  ============  ===========
Activ     0.811         7.32%
Metal1    1.653         14.92%
Metal2    0.567         5.12%
Metal3    0.638         5.76%
Metal4    0.583         5.26%
Metal5    0.811         7.32%
========  ============  ===========

3. Result
=========

The deck found no marker in its 591 rules. The global densities it read
are listed below, against 33.16% Activ and 34.97% Metal2 before the fill
(drc_main)::

    Activ      Density % = 40.48%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 51.78%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 40.09%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 49.62%  [Min = 35.00%,  Max = 60.00%]

A density estimate in a script outside the repository put the lowest 800 um
window at 28.6% (Metal2), against 13.9% before. The check itself read FAIL, only because the seven density rows of
signoff/pending had nothing left under them. Those rows were then removed.

4. Not run
==========

LVS was not run on the filled GDS, and the extra rules were not run. No
clean ``make signoff`` has yet built the GDS with this fill. signoff_second
was cloned from d00ef49, before it. ``make gds`` at commit 4da3d09 on the
signoff_second database then ran the new rule through in 21 min (the fill
took 535 s and added the same areas within 0.01 mm2), but drc was not run on
that GDS.
