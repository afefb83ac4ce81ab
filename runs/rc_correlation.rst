=================================================
rc_correlation: global-route wire RC by layer
=================================================

1. Cause
========

Timing on the global routes is estimated from one resistance and one
capacitance per um for each layer. The flow gave Metal2 to Metal5 the same
figures (0.52 ohm/um, 0.17 fF/um) at both corners and left TopMetal1 to the
technology LEF. Sign-off extracts with the kit flow's OpenRCX rules and then
scales capacitance by 1.12 at the slow corner and 0.88 at the fast corner,
so the estimate had too much resistance and, at the fast corner, too much
capacitance.

2. Run
======

The databases of the second clean sign-off run were used as they are:
5_2_route (detailed routes) with the flow's nominal extraction of it, and
5_1_grt (global routes with guides). scripts/rc_compare.tcl was run from
the project root, once to fit and three times to time 5_1_grt:

.. code-block:: sh

   RC_DATABASE=.../5_2_route.odb RC_SPEF=.../5_2_route.spef \
       openroad -exit -no_init -threads 4 scripts/rc_compare.tcl
   RC_CHECK=current|fitted|spef RC_GRT_DATABASE=.../5_1_grt.odb RC_SPEF=.../5_2_route.spef \
       openroad -exit -no_init -threads 2 scripts/rc_compare.tcl

The fit takes the routed length of every net on every layer and its vias
per cut from the wires of 5_2_route, and the net's total resistance and
capacitance (coupling grounded) from the SPEF. All 53,115 extracted nets
matched. Resistance is fitted by least squares on the layers and cuts
together, capacitance on the layers. Via capacitance is not fitted, since
the extraction gives vias none. The fit took 60 s.

3. Fitted values
================

The fitted values per layer are listed below against the flow's and the
technology LEF's (nominal, before the corner scaling). Share is the layer's
part of all routed signal and clock length.

=========  =========  ==========  ========  ========  ========  ========
Layer      Share (%)  Clock (%)   R fit     C fit     R flow    C flow
                                  ohm/um    fF/um     ohm/um    fF/um
=========  =========  ==========  ========  ========  ========  ========
Metal1     0.33       0.09        0.692     0.102     0.844     0.069
Metal2     26.62      20.36       0.439     0.118     0.520     0.170
Metal3     36.73      43.96       0.441     0.164     0.520     0.170
Metal4     22.31      25.68       0.436     0.145     0.520     0.170
Metal5     13.76      9.72        0.440     0.156     0.520     0.170
TopMetal1  0.25       0.20        0.0137    0.113     0.0128    0.111
=========  =========  ==========  ========  ========  ========  ========

The LEF gives 0.515 ohm/um and 0.089 to 0.093 fF/um on Metal2 to Metal5.
Metal1 carries only pin access after detailed route and is not used by the
global router. The fitted via resistances are 20.04 to 20.09 ohm on Via1 to
Via4 and 3.81 ohm on TopVia1, against 20 and 4 ohm in the LEF, so the LEF's
via values stand and need no set_layer_rc -via.

The resistance fit is exact to 0.6% rms on the 4,056 nets over 200 um.
Capacitance is not: 20.9% rms on the same nets, against 27.6% at the flow's
figures, because a net's capacitance per um depends on its neighbours. A
cross-check on nets with 80% or more of their length on one layer gives
the same resistance and a capacitance within 0.01 fF/um on Metal3 to
Metal5 (Metal2 0.127). A fit of capacitance on nets over 200 um alone
(RC_FIT_MIN_LENGTH=200) gave Metal2 0.106 fF/um and the other layers within
0.004 fF/um.

4. Timing on the global routes
==============================

5_1_grt was timed with the two corners in one session, as in the flow, on
the flow's values, on the fitted values (slow C x1.12, fast C x0.88, R
unscaled, set per corner) and on the extraction of 5_2_route scaled through
its C_UNIT line as at sign-off. Setup is at the slow corner, hold at the
fast corner.

=======================  =========  =========  =========  ===================
Parasitics               Setup WNS  Setup TNS  Hold WNS   Endpoint slack
                         (ns)       (ns)       (ns)       minus SPEF's (ns)
=======================  =========  =========  =========  ===================
Flow's values            -0.228     -1.9       +0.013     mean -0.151, rms 0.266
Fitted, all nets         -0.045     -0.1       +0.007     mean -0.098, rms 0.215
Fitted, nets over 200um  +0.057     0.0        +0.003     mean -0.069, rms 0.195
Extraction (SPEF)        -0.037     -0.1       -0.007
=======================  =========  =========  =========  ===================

The endpoint comparison covers 23,972 endpoints. The last row of statistics
of the long-net fit was formed outside the script from its endpoint file.
On this database the gap at global route was 0.19 ns of setup, not the
0.7 ns that the route stage allows for. The fit made with all nets closes it to 8 ps
and stays on the pessimistic side. The long-net fit reads 94 ps
optimistic, so it is not used.

Single endpoints still differ both ways, because the global routes do not
follow the detailed routes. The worst endpoints at the slow corner read:

============================================================  ========  ========  ========
Endpoint                                                      Flow      Fitted    SPEF
============================================================  ========  ========  ========
u_core.g_front[2].u_anode_fifo.u_sram.u_macro/B_ADDR[1]       +0.176    +0.430    -0.037
_50520_/GATE                                                  -0.103    +0.085    -0.025
u_core.u_merge.link[0].u_link.count[0]$_DFFE_PN0P_/D          -0.001    +0.282    -0.021
u_core.u_combiner.entry_age[9]$_SDFFE_PP0P_/D                 -0.188    +0.012    -0.012
u_core.u_combiner.entry_age[2]$_SDFFE_PP0P_/D                 -0.167    +0.031    -0.009
============================================================  ========  ========  ========

The longest two-pin nets of 5_1_grt gave the following wire capacitance and
driver-to-load wire delay at the slow corner.

==========  ==========  ==============  ==============  ==============
Net         Span (um)   Flow            Fitted          SPEF
==========  ==========  ==============  ==============  ==============
net20689    2427        0.415 / 0.277   0.365 / 0.216   0.283 / 0.184
net20688    2313        0.394 / 0.265   0.389 / 0.230   0.262 / 0.169
net20687    2200        0.376 / 0.223   0.319 / 0.168   0.259 / 0.139
net20652    2065        0.351 / 0.236   0.343 / 0.202   0.273 / 0.185
net25194    2054        0.350 / 0.198   0.314 / 0.146   0.199 / 0.099
==========  ==========  ==============  ==============  ==============

Each cell gives pF / ns. The long nets keep 20% to 50% of extra
capacitance in the estimate because they run through the open channels of
the macro field with few neighbours, which a value per layer cannot show.
net20689, for example, has 1,579 um on Metal2 and 833 um on Metal3 in the
routed database and 0.253 pF nominal, 0.104 fF/um.

5. Settings
===========

In this OpenROAD, set_layer_rc and set_wire_rc accept -corner. A probe on
5_1_grt read 0.365 pF at the slow corner and 0.287 pF at the fast corner
on net20689 after the per-corner settings, and a later change to the fast
corner alone left the slow figure as it was. set_layer_rc without -corner
also writes the figures into the database's layers, which OpenRCX ignores
when it reads its rules. The per-corner calls must follow any call without
-corner.

6. Not run
==========

No flow stage was run with the new values, so their effect on repair at
global route and on the sign-off slack is not known. Hold at the fast
corner was read on one database only, where it moved by 6 ps. The
extraction used is the flow's nominal one, which takes the same rules and
the LEF's via resistances as sign-off, so it was not repeated with the via
resistances set by hand. Only one routed database was fitted.
