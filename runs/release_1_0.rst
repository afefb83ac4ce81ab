=========================================
release_1_0: Leine-HSU release 1.0
=========================================

1. Release
==========

Release 1.0 is commit 214d178. Its clean run is closure_fourth:
``make signoff CHECKOUT=build/signoff_checkout2 THREADS=12
SIGNOFF_ARGS=--record`` on a clean clone of that commit with an empty
build folder, whose flow, GDS, views, sign-off command and own checks are
recorded in closure_fourth.rst. Once make had ended, the
sign-off command ran again in the same checkout with the release bars::

    signoff run signoff/leine_hsu.toml --release

The two verdicts are::

    SIGNOFF PASS leine_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS leine_hsu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The flow took 2 h 4 min to the final database, the GDS 20 min, the views
3.5 min, the sign-off command of make about 69 min and the release run
65 min 36 s. A first release run beside the run of make had read the
commit's runs/signoff.csv before make wrote this run's record, and failed
on the record check alone (closure_fourth, section 5).

2. Own checks
=============

The own checks ran on the same checkout, beside the sign-off command. Their
results are listed below.

=====================  ======  ====================================================
Check                  Result  Figure
=====================  ======  ====================================================
TopMetal2 spacing      pass    no gap under 5 um over 50 um in the GDS
Utilization            pass    52.32% (51.5% to 52.5%)
Bus plan               fail    link 3 0.647 ns on 1 net, gather 0.971 ns on 5 nets,
                               against 0.6 ns; the checkout's routed table was
                               signoff_second's, renewed since (0b9bb19)
Scan shift             pass    8 of 8 chains, 8,790 flip-flops
Reset, RTL             pass    every output known from reset
Reset, netlist         pass    every output known from reset
Update latency         pass    6 core cycles (limit 8)
Idle power             fail    22.5% (idle 8.189 mW, full load 36.445 mW)
=====================  ======  ====================================================

3. Views
========

``make views`` built the views below from the final database and GDS, each
timing model in an OpenROAD session of its own corner and mode. They are
build results and are not committed.

==========================================  ==========================================
View                                        Files
==========================================  ==========================================
Sealed and filled GDS with 96 bond pads     leine_hsu.gds
Placed design                               leine_hsu.def
Abstract of the die with its pad pins       leine_hsu.lef
Netlists, without and with supplies         leine_hsu.v, leine_hsu.pg.v
Parasitics per corner                       leine_hsu.slow.spef, .typ.spef, .fast.spef
Timing models, function                     leine_hsu.slow.lib, .typ.lib, .fast.lib
Timing models, shift                        leine_hsu.shift.slow.lib, .typ.lib, .fast.lib
Constraints per mode                        leine_hsu.func.sdc, leine_hsu.shift.sdc
==========================================  ==========================================

4. Open at the release
======================

The items below are open at the release, each with its figure from this
run. They are listed in signoff/pending and the README as well.

* Idle power 22.5% of full load against 15%. The ungated clock trunks and
  leaves take most of the idle clock power (4.777 mW of 8.189 mW is the
  clock network).
* Bus plan: link 3 and the gather miss the 0.6 ns slew target on 6 nets.
  The ECO bus net rule that buffers them (6c2cc00) came after the release
  and has been tried on closure_third's routed database only (run bus_eco).

5. Not run
==========

The kit's extra DRC rules were not run, since the sign-off command leaves
them out above 10,000 cells. No gate-level simulation beyond the sign-off
command's own, no ATPG and no check against a package bonding diagram were
run. The commits after 214d178 (the ECO group limit of 8 loads and the bus
net rule) have not been through a clean run.
