IR 1: static drop of the first power grid
=========================================

The first routed database built by ``make`` from RTL ``5e4897a`` (commit ``8fc8659``: placement, clock tree, global
and detailed route, no ECO) was judged with ``signoff run --only power,ir,slack,clocks,electrical`` on the routed
database. Power passed and the drop did not::

    PASS  power        4 of 4 items passed, 199 s
    FAIL  ir           0 of 2 items passed, 299 s
            fail drop/VDD: 11.231 % (at most 2.5), 78.6 mV at u_decoder.u_sign.u_macro (219.38, 97.824)
            fail drop/VSS: 10.339 % (at most 2.5), 72.4 mV at u_decoder.u_post_1.u_macro (60.249, 97.44)
    figures: power_mw=71.901

The workload draws 71.9 mW at TT, of which 52.6 mW is in the ten macros (5.5 mW for each register file, 2.8 mW
for the set table), 5.2 mW in the clock network and 1.4 mW leakage. The Liberty figures of the macros exceed the
3 and 2 mW that the drop must assume, so nothing is added for them.

Cause
-----

The drop was 26 mV even at cells beside a connection point and rose to 65 to 79 mV along the north edge, where the
macros draw three quarters of the current. Weighting the solver's segment currents with the drawn strap widths
puts about 64% of the resistive loss in M9, 12% in M6, 11% in M7, 7% in M8 and 3% in M5. The grid had one M9
strap and one M8 strap of 1.6 um per rail every 21.6 um, and one M7 strap every 21.6 um, so all of the current
passed through 50 M8 to M9 via arrays. The kit gives M8 and M9 0.4 ohm per square and a width limit of 2 um, so a
single wider strap is not available. An 8.4 um wide macro could also miss every M7 strap of its rail.

Fix
---

Commit ``e90f160`` gives each rail an M9 strap of 2 um every 7.2 um, aligned so that a VDD strap lies under every
VDD connection point and a VSS strap under every VSS one, an M8 strap of 1.6 um every 5.4 um, an M7 strap every
10.8 um, and M7 straps every 2.7 um over each macro. To judge the change before a new layout, the supply wires and
pins of the same routed database were removed and the new ``flow/pdn.tcl`` was run on it. That database is not a
legal layout, since the new M7 straps cross signal wires, but the supply nets are complete::

    PASS  ir           2 of 2 items passed, 305 s
    figures: ir_drop_pct=1.988 ir_drop_mv=13.915

=========  ==================  ==================
rail       first grid          new grid
=========  ==================  ==================
VDD        11.23% (78.6 mV)    1.68% (11.7 mV)
VSS        10.34% (72.4 mV)    1.99% (13.9 mV)
=========  ==================  ==================

Signals use M7 for only 1.6% of its tracks at global route, so the denser M7 straps cost little routing. The
layout of run signoff-2 is built with the new grid from floorplan on.
