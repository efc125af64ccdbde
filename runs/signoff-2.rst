Sign-off 2: the frozen RTL from a clean checkout
================================================

A fresh clone of commit ``e90f160`` with an empty build folder ran ``make`` through every stage, from synthesis
of the frozen RTL (``5e4897a``) to GDS, then ``make signoff SIGNOFF_ARGS=--record``. The clone took commit
``2132b24`` (leaf clusters of 8 flops within 18 um, a 25% slew margin at global route) before the clock tree stage
and ``ae8393e`` (the ECO stage also runs on slew and capacitance violations) before the ECO stage, so the layout is
what the flow scripts of ``ae8393e`` build. Later commits up to ``7538866`` changed only documents, the picture
script's first line and the pending list. The make process was stopped once while the detailed route ran, and
``make`` was started again after the router had finished on its own, so no stage ran twice.

The first sign-off run ended::

    SIGNOFF FAIL pavia_efe (not signed off): 19 passed; failed: gatesim, rtl, routing, power, ir, drc, slack,
    electrical, record; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every failure but ``clocks`` was a pending row with nothing left under it, such as::

    fail pending/setup/func/SS: nothing fails under the pending row pavia_efe:slack:setup/func/SS: remove the row

The clean-checkout run of the previous session failed the same checks, with ``ir`` open instead of failed. Its
reports were lost with that machine, so whether its ``gatesim`` and ``rtl`` failures were stale rows too was not
read. This session ``--only gatesim,rtl`` passed on the placed, clock tree and global route databases of the first
layout, and on that layout's global route database after fill. With the pending list cut to the clock slew row, the
second run of ``make signoff`` (no stage rebuilt) ended::

    SIGNOFF OPEN pavia_efe (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``record`` wrote ``runs/signoff.csv`` from this run, so it compared nothing.

Stage runtimes
--------------

All at 8 threads, with sign-off looks and a clock tree trial running beside the flow, so the times are a little
long.

=====================================  ==========  ==========
stage                                  time        peak memory
=====================================  ==========  ==========
synthesis                              1.7 min
floorplan to detailed placement        10.4 min
scan stitching                         14 s        1.0 GB
clock trees and repair                 244 s       1.7 GB
global route and repair                921 s       2.9 GB
detailed route                         3,623 s     28.1 GB
ECO round                              2,632 s     29.4 GB
fill and final database                97 s        2.8 GB
GDS, picture, clock report             about 1 min
project checks                         5.5 min
sign-off run                           about 11 min
=====================================  ==========  ==========

Results
-------

=========================  ==================================================  ==================
figure                     result                                              target
=========================  ==================================================  ==================
setup, func                +27.6 ps SS, +193.6 ps TT, +270.1 ps FF             0
hold, func                 +28.4 ps SS, +17.7 ps TT, +9.8 ps FF                0
setup, shift               +559.8 ps SS, +672.1 ps TT, +733.3 ps FF            0
hold, shift                +28.4 ps SS, +17.7 ps TT, +9.8 ps FF                0
TNS                        0 in every mode and corner                          0
global route overflow      0                                                   0
router markers             0 after the ECO round                               0
DRC (deck), antenna        0 markers; the kit has no antenna rules             0
LVS                        0 opens, 0 shorts of 72,442 nets                    0
placed cells               72,001, SLVT 0.14%                                  SLVT at most 32%
utilization                55.1%                                               54%
power (TT, workload)       72.8 mW, 52.6 mW of it in the macros                
static drop                VDD 1.46% (10.2 mV), VSS 1.94% (13.6 mV)            2.5% per rail
clock latency, skew        373 ps, 104 ps (SS)                                 
port skew                  41.9 ps SS, 35.1 ps TT, 31.3 ps FF                  50 ps
clock slew at TT           79.2 ps, 129 of 12,320 pins over                    60 ps
=========================  ==================================================  ==================

The power is 63.2 mW internal, 8.2 mW switching and 1.4 mW leakage, with 6.0 mW in the clock network. The macros
draw 5.5 mW for each register file and 2.8 mW for the set table in the workload, above the 3 and 2 mW that the drop
must assume, so nothing is added for them. The utilization is within the two points that the outline check
allows.

Worst paths by class (SS for setup, the worst corner for hold)::

    setup/func/SS         +27.6 ps  u_decoder.load_ready$_SDFF_PP1_/QN to _88591_/ENA
    output_setup/func/SS  +129.6 ps u_rst_core.reset_q[1]$_DFF_P_/QN to cap_tvalid
    recovery/func/SS      +549.7 ps rst_n to u_rst_core.release_q[0]$_DFF_PN0_/RESETN
    hold/func/FF          +9.8 ps   u_loader.g_lane[0].partial[5]$_DFFE_PP_/QN to u_loader.g_lane[0].entry[1][5]$_DFFE_PP_/D
    hold/func/SS          +28.4 ps  scan_in[6] to g_gen[1].u_gen.b2[29]$_DFFE_PP_/SI
    output_hold/func/FF   +18.7 ps  u_failure.res_tdata[56]$_DFFE_PP_/QN to res_tdata[56]
    setup/shift/SS        +559.8 ps rst_n to _97552_/A

Clock figures of the final database from ``scripts/clock_report.tcl`` (SS, late arrivals with derate)::

    group                          pins  corner    min_ps   mean_ps    max_ps   skew_ps    dev_ps
    clk registers                 12092    late     352.6     401.6     464.0     111.5      62.5
    pclk registers                  238    late     137.3     140.8     150.9      13.6      10.1
    clk SRAM pins                    19    late     413.4     431.7     449.8      36.4      18.3
    stream output registers         323    late     371.7     397.2     423.5      51.7      26.2
    lane means                       32    late     406.2     411.1     421.1      14.8       9.9

The project's checks on the final database all passed (``make checks``), and ``make checks-bad`` made each of its
15 bad inputs fail on this database::

    PASS slvt: SLVT share 0.14% of 72001 cells, limit 32%
    PASS utilization: utilization 55.06%, target 54% +/- 2 points
    PASS aspect: width over height 1.971, range 1.8 to 2.2
    PASS pin_order: 392 south pins in order
    PASS slices: 7866 lane registers, all inside their band
    PASS reset_sim: 0 unknown control outputs in 16899 samples
    PASS scan_shift: 8 chains, 12312 flops, every scan_out bit and flop state as listed

``make handoff`` then wrote the GDS, LEF, netlist, both mode SDCs, and Liberty and SPEF at SS, TT and FF from the
final database, each corner in a session of its own. The views were not read back by another tool.

Routing and the ECO round
-------------------------

Global route ended with no overflow and M7 at 1.6% of its tracks. With extracted wires the detailed route left
27.4 ps of setup, 1.4 ps of hold to repair and 33 pins over the 320 ps slew limit, all scan hops from a decision
register's QN to a distant SI and the gates beside it. The first layout of this session, routed before the
larger slew margin at global route, had 100 such pins and up to 398 ps. The ECO
round added 30 slew buffers and 360 hold buffers, rerouted the 1,934 nets around the 390 changed cells, and its
incremental route reached zero markers in its ninth iteration without losing an access point. Its timing with the
extracted wires was +27.6 ps setup and +9.8 ps hold, with no slew or capacitance violation.

The same round on the first layout of this session (run eco-2) lost an access point on a generator register's D
pin in its third iteration and fell back to a full reroute, which was stopped when the grid change made that
layout obsolete.

Clock slew
----------

The one real miss is clock slew at TT. The worst pins are the far flops of gated loader branches that sit in the
channels between the macros, for example ``u_loader.g_lane[17].entry[6][5]``, whose leaf buffer stands 25 to 30
um east of its 12 flops, across a macro. Smaller leaf clusters did not help, since the distance comes from where
the buffer can be placed, not from the cluster's size:

=========================  ==========================  ====================
leaf clusters              clock slew at TT            run
=========================  ==========================  ====================
20 flops over 40 um        80.0 ps                     signoff-1
12 flops over 25 um        73.6 ps, 85 pins            route-4 (``--only clocks``)
8 flops over 18 um         79.2 ps, 129 pins           signoff-2
=========================  ==========================  ====================

Placement estimates at SS put every clock pin but one under 61 ps, so the tree builder does not see the loss,
which comes from the long leaf wires after routing. A clock tree stage that places a leaf buffer at its flops'
centroid, or gives the loader entries in the channels a branch of their own, was not tried. The tree builder's
``-obstruction_aware`` option is obsolete in this version and changed nothing.

What was not checked
--------------------

- The slew margin of 25% at global route was chosen from the 38% gap of the first layout. Its effect is the drop
  from 100 to 33 pins over the limit before the ECO round, on a layout whose grid changed too, so the two causes
  were not separated.
- The macros' timing views are typical only, so paths through them are estimates at SS and FF.
