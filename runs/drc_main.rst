=================================
drc_main: DRC of the final GDS
=================================

1. Run
======

The clean sign-off run signoff_first was stopped during drc, so the drc
check was run again alone on the same GDS and database, those of the clean
checkout of commit 6790bf1, with ``signoff run --only drc`` on 8 cores. The
kit's extra rules were left out (``decks.extra_rules = false``), as a
release run of a design over 10,000 cells does. It took 47 minutes.

2. Result
=========

The main deck found no marker: its front-end, back-end and well parts each
wrote an empty marker database. The density rules left 34 markers in 7
rules, each already in signoff/pending, so the check reads OPEN::

    OPEN  drc          3 of 10 items passed, 2832 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
            fail rule/M1Fil.h: 7 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...'
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The rules and their figures are listed below.

==========  =======================================  ====================================
Rule        Figure                                   Cause
==========  =======================================  ====================================
AFil.g      Activ 33.16% against 35%                 no Activ fill in the GDS
M2.j        Metal2 34.97% against 35%                metal fill short of the global minimum
M1Fil.h     7 windows of 800 um under 25%            core centre between the bank columns
M2Fil.h     8 windows                                as M1Fil.h
M3Fil.h     8 windows                                as M1Fil.h
M4Fil.h     7 windows                                as M1Fil.h
M5Fil.h     2 windows                                as M1Fil.h
==========  =======================================  ====================================

3. Next
=======

An own tiled fill of Activ and GatPoly, and metal fill that reaches the
core centre between the bank columns, are the next flow work. The extra
rules were not run on this GDS.
