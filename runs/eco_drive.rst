=====================================================
eco_drive: weak buffers on failing setup paths
=====================================================

1. Change
=========

In closure_fifth the function ECO round put fanout26504, a sg13g2_buf_1, on
a net of 8 loads and 157 fF. The round judged the new net on its placement
estimate and read -0.263 ns of setup, while the extraction after it read
-0.464 ns and sign-off -0.253 ns (run record closure_fifth, section 4).

flow/eco_drive.tcl adds a round between the function and shift rounds. It
reads 6_1_eco on its own extraction at slow, takes the worst path to every
endpoint with negative setup slack, and gives each sg13g2_buf_1 and
sg13g2_buf_2 on those paths whose output slew is over 0.4 ns a
sg13g2_buf_8. If hold falls under the 0.03 ns margin it is repaired with
delay cells as in the function round. The resized cells are legalised with
every other cell locked, their nets are routed again, and the result is
saved as 6_1_drive and extracted. A round that finds no weak buffer saves
6_1_eco unchanged as 6_1_drive with a marker, and the extraction copies the
SPEFs. The shift round now starts from 6_1_drive. The change is commit
99a2760.

2. Run
======

The round ran on closure_fifth's 6_1_eco and its SPEFs, in a scratch folder
with ``openroad -exit -no_init -threads 4 flow/eco_drive.tcl`` (20 min 25 s,
most of it the detailed route). The shift round, the last extraction and
``signoff run signoff/leine_hsu.toml --only timing -j 3`` then ran on 3
threads in a clean clone of 99a2760 holding those databases. The log of
the round::

    flow: extracted 6_1_eco setup -0.46358118655977293 ns (total -11.909242817883785 ns), hold 0.031186387688336852 ns
    flow: 63 failing setup endpoints, 7 weak buffers over 0.4 ns on their paths
    flow: drive fanout26504                              sg13g2_buf_1   1.005 ns -> sg13g2_buf_8
    ...
    flow: after 7 buffers resized, setup -0.14329782210873768 ns (total -0.8786749354599582 ns), hold 0.031186387688336852 ns
    flow: 6_1_drive changed 7 cells, 13 nets routed again

The other six buffers are placement repeaters (place16864, place16922,
place17010, place17459, place18835, place18837), with 0.437 to 0.516 ns of
slew.

3. Results
==========

The flow figures are those of the extraction at sign-off's maximum RC,
and the sign-off figures those of the timing group.

=======================================  ====================  ====================
Figure                                   closure_fifth         eco_drive
=======================================  ====================  ====================
Flow setup WNS / TNS, 6_final (ns)       -0.464 / -11.909      -0.140 / -0.839
Flow hold WNS, 6_final (ns)              +0.031                +0.031
Sign-off setup, func slow (ns)           -0.253                +0.091
Sign-off hold, func fast (ns)            +0.054                +0.054
Sign-off hold, shift (ns)                +0.054                +0.054
Timed / excepted endpoints               47,979 / 12,404       47,979 / 12,404
Cell area, 6_final (um2)                 1,057,942             1,058,055
Utilization, 6_final                     52.31%                52.32%
=======================================  ====================  ====================

Every item of the timing group passed except the pending row of the setup
item, which failed because nothing was left under it. The row has been
removed. The flow read setup 0.231 ns worse than sign-off, as in the runs
before.

4. Not run
==========

Only the timing group ran on this database. The GDS, DRC, LVS, IR drop and
power were not run, and the round has not been through a clean build here.
The extraction session after the shift round exited with status 1 once,
with its summary written but not its antenna report, and passed when it
was run again by hand. The cause was not found.
