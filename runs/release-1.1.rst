Release 1.1
===========

Release 1.1 is the layout of run signoff-6 with its hand-off views. It cuts the hold buffers of release 1.0 at
their cause: the SRAM clock pins are clocked before their flops instead of after them, the scan chains are
stitched again by clock leaf net once the tree is built, the hold margins come from release 1.0's measured loss,
and the core is one step of eight rows lower. The RTL (frozen at ``5e4897a``), the testbench, the constraints and
every limit are those of release 1.0. The changes were judged at global route in runs hold-1 to hold-4
(``runs/hold-1.rst``), and this run is their one detailed route.

Release 1.1 missed the functional-only hold-cell target. Release 1.1.1 (run signoff-7, ``runs/release-1.1.1.rst``)
is the next attempt, with the macro clock fed one level higher, and meets it.

Every command below ran in one fresh clone of commit ``8f4553e``, whose build folder was an empty folder, starting
about 1 h 35 min into the session. The first ran alone; the others ran in three groups side by side, as listed::

    make THREADS=8 signoff SIGNOFF_ARGS=--record
    signoff run signoff/pavia_efe.toml --release --out build/signoff_release  |  make THREADS=4 checks  |  make THREADS=4 handoff
    make THREADS=4 hold-cells  |  make THREADS=4 checks-bad  |  make -k -j4 readback
    make -j4 readback-bad  |  make THREADS=4 picture

``--record`` rewrote ``runs/signoff.csv`` with the run's figures (cell area, core and die area, hold and setup slack,
power, wire length); that file is committed as the clone wrote it. No other file of the clone changed.

Verdicts
--------

::

    make signoff:           SIGNOFF PASS pavia_efe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                            faults, record (run with --record)
    signoff run --release:  SIGNOFF PASS pavia_efe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make checks:            passed (SLVT 0.16% of 63,267 cells, utilization 53.35%, aspect 2.010, pin sides and
                            order, capture lanes, slices 7,866 registers, reset simulation, scan shift through
                            8 chains and 12,312 flops)
    make checks-bad:        all 15 bad inputs failed
    make handoff:           GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, func.sdc, shift.sdc, views.sdc
    make readback:          LEF, GDS, netlist ports and constraints (func, shift, views at SS and FF) pass; Liberty
                            fails clock_to_output_min at SS, TT and FF, and passes pins, setup, hold and late
                            clock-to-output at each
    make readback-bad:      all 17 bad views, 5 bad Liberty models and 4 bad constraints failed
    make hold-cells:        passed (counts below)

``signoff/pending`` is empty. The Liberty read-back's early clock-to-output stays the listed miss of release 1.0:
+162.5 ps at SS, +126.4 ps at TT and +104.6 ps at FF on ``res_tvalid`` (release 1.0.1: +143.5, +106.8, +85.3 ps).
``6_final.v`` has SHA-256 ``0c4325c0c6fac323866f0686dc2ab5ff9891b99a1fdccbbcbc0ec2575192b70c`` and
``6_final.def`` ``bc2dad7a5554380607909237912efe700032fb83b41409e150058f2aa9e3f9a6``.

Hold cells
----------

``make hold-cells`` on the final database, against release 1.0 (run signoff-4, ``runs/analysis-1.rst``), by the
same committed script:

=====================  ==============  =============  ==============  =============  ==============
class                  1.0 cells       1.1 cells      1.0 area um2    1.1 area um2   1.1 of 1.0
=====================  ==============  =============  ==============  =============  ==============
scan only              3,401           297            247.93          21.65          8.7%
scan and functional    1,442           1              105.12          0.07           0.1%
functional only        6,017           3,506          438.64          255.59         58.3%
total                  10,860          3,804          791.69          277.31         35.0%
=====================  ==============  =============  ==============  =============  ==============

The database holds no delay cell. By stage, the clock tree stage inserted 3,281 (220 scan only, 3,061
functional), global route 350 and the ECO stage 173 (76 scan only, 1 both, 96 functional); detailed route and the
final stage none.

The total is at 35% of release 1.0's, as cells and as area, and the scan classes at under 9%. **The functional-only
class is not halved: 3,506 cells and 255.59 um2, 58.3% of release 1.0's, against the target of at most half
(3,008 cells, 219.3 um2).** By the worst path through each functional cell at FF:

==================  =========  =========
kind                1.0 cells  1.1 cells
==================  =========  =========
to SRAM inputs      4,476      1,298
flop to flop        2,577      1,934
from input ports    286        262
from crossings      116        5
through shifters    4          8
total               7,459      3,507
==================  =========  =========

What limits the functional class:

* To SRAM inputs, 1,298 cells (879 at the posterior macros, 416 at the v2c macros, 3 at the sign macro): the SRAM
  views ask for 50 ps of hold on every input at every corner, since they are typical only, and a flop's
  clock-to-QN at FF is about 30 to 35 ps. The macro clock pins now arrive 22 to 42 ps before the median register
  at SS on the placement estimate (about half that at FF), which does not cover the 50 ps with the 10 ps
  uncertainty and the derates. The paths through these cells keep a median of 20.7 ps of hold at FF. Clocking the
  macros earlier costs write setup, which kept +204 ps at global route in hold-4, and was not tried further.
* Flop to flop, 1,934 cells, of which 786 end in the failure unit, 386 in the lanes, 384 in the loader and 222 in
  the bias injector. ``runs/analysis-1.rst`` traced these to paths between gated branches and the ungated register
  tree, which part at the ``clk`` port and so get no CRPR credit (23.3 ps of derate at FF on the typical path), and
  to the decision columns' gates, which the tree builder's delay buffers leave up to 70 ps late. Neither the tree's
  shape nor the branch balance was changed in this release.
* From input ports, 262 cells in the bias injector: the load stream's hold budget (minimum input delay 0 from the
  stream registers' mean arrival) against flops that arrive later than that mean.

The cut that was made came from causes: the scan classes fell from 4,843 to 298 with no delay cell, and the
SRAM inputs from 4,476 to 1,298.

Figures against release 1.0
---------------------------

Written by ``scripts/release/compare_figures.py`` from the two sign-off runs' ``report.json`` (signoff-4's
figures equal signoff-5's, which the comparison read). The script stops with ``FAIL`` on a report it cannot read
or a figure that is missing or not a number; it was seen to fail on
``tests/cases/release/report-figure_not_a_number.json`` and on an absent report. Power is at TT on the workload
run of the bench, the same run for both:

::

    ===============================  ===========  ===========  ========
    figure                           release 1.0  release 1.1  change
    ===============================  ===========  ===========  ========
    cell area, um2                   10,329.6     9,697.2      -6.1%
    macro area, um2                  3,230.3      3,230.3      +0.0%
    routed cells                     71,322       63,267       -11.3%
    utilization, %                   54.87        53.35        -2.8%
    die area, um2                    26,328.0     25,840.4     -1.9%
    TT power, workload, mW           72.83        71.51        -1.8%
    of it, clock network, mW         6.01         5.97         -0.7%
    internal, mW                     63.23        62.82        -0.6%
    switching, mW                    8.22         7.31         -11.1%
    leakage, mW                      1.381        1.379        -0.2%
    of it, SRAM macros, mW           52.56        52.58        +0.0%
    clk skew over the registers, ps  104.4        103.0        -1.3%
    port skew, ps                    38.2         40.9         +7.2%
    clock slew, ps                   54.2         54.7         +0.9%
    worst setup, ps                  +24.8        +74.6        +49.8 ps
    worst hold, ps                   +9.4         +9.9         +0.4 ps
    static IR drop, %                1.91         1.89         -1.2%
    wire length, um                  637,227      491,404      -22.9%
    ===============================  ===========  ===========  ========

    =======================  ===========  ===========  ========
    figure                   release 1.0  release 1.1  change
    =======================  ===========  ===========  ========
    setup_slack_func_SS, ps  +24.8        +74.6        +49.8 ps
    setup_slack_func_TT, ps  +200.9       +212.0       +11.1 ps
    setup_slack_func_FF, ps  +272.6       +286.7       +14.1 ps
    hold_slack_func_SS, ps   +26.6        +23.2        -3.4 ps
    hold_slack_func_TT, ps   +17.8        +16.7        -1.2 ps
    hold_slack_func_FF, ps   +9.4         +9.9         +0.4 ps
    hold_slack_shift_SS, ps  +26.6        +23.2        -3.4 ps
    hold_slack_shift_TT, ps  +17.8        +16.7        -1.2 ps
    hold_slack_shift_FF, ps  +9.4         +9.9         +0.4 ps
    workload_energy_nj       2416.25      2372.31      -1.8%
    =======================  ===========  ===========  ========

The clock skew is sign-off's figure over the ``clk`` flops' latencies (midway between early and late arrival):
301.7 to 404.7 ps at SS in release 1.1, 338.2 to 442.6 ps in release 1.0. The SRAM macros' 52.6 mW is most
of the internal power, which moved by 0.6%; the switching power fell by 11.1% with the wire length (22.9%). The other targets of release 1.0 hold: data slew 300.5 ps at SS (limit 320; 289.3 ps in
release 1.0), IR drop 1.39% on VDD and 1.89% on VSS at 71.5 mW, SLVT 0.16%, pins and slices pass, no router, DRC
or LVS marker on the DRC deck's sample of windows.

Cells
-----

The 63,267 routed cells by the name that each stage gives its cells (taps, fill and macros not counted), counted
by ``make cell-kinds`` (``scripts/analysis/cell_kinds.tcl``), which was written and run on these databases after
this release:

==================================  ===========  ===========
cells                               release 1.0  release 1.1
==================================  ===========  ===========
logic from synthesis and scan       53,859       53,859
hold buffers                        10,860       3,804
repair buffers (placement to ECO)   3,078        2,050
clock tree buffers and loads        2,363        2,395
port and scan enable buffers        632          629
tie cells                           530          530
==================================  ===========  ===========

The table first given here came from a script that was not committed and put the tie cells, the repair stage's
``load_slew`` buffers and the tree's ``delaybuf`` cells under logic (54,634 and 54,586); the totals were right.
Long-wire repair buffers (``wire*``) fell from 876 to 124, since the scan hops are now short.

Floorplan and supply
--------------------

The core is 221.4 x 110.16 um (release 1.0: 221.4 x 112.32 um) and the die 225.72 x 114.48 um, 25,840.4 um2, at
the same width, pin order and macro row. The chip grid's connection points are unchanged (integration notes,
Power): the M9 straps keep their x positions, and the three rows of points at y = 14.4, 57.6 and 100.8 um stay
inside the die. The sign-off IR drop above was computed from those points.

.. image:: release-1.1.png

The picture is the floorplan of the final database, drawn without wires by ``make picture``.

Clocks
------

The clock report of the final database (``build/flow/reports/clock_6_final.txt``, written by ``make signoff``),
late at SS and early at FF, in ps:

=======================  =====  ======================  ======================
group                    pins   SS late, mean (range)   FF early, mean (range)
=======================  =====  ======================  ======================
clk registers and SRAMs  12092  379.7 (251.0 to 435.4)  199.0 (146.5 to 228.1)
clk SRAM pins            19     346.1 (251.0 to 367.8)  188.8 (146.5 to 203.4)
stream input registers   145    356.7 (214.1 to 364.4)  187.9 (118.6 to 192.1)
stream output registers  322    376.0 (354.6 to 387.9)  197.6 (185.3 to 203.4)
pclk registers           238    161.9 (117.0 to 182.8)  85.3 (61.9 to 102.3)
lane means               32     375.9 to 389.1          196.9 to 204.7
=======================  =====  ======================  ======================

The registers' row includes the 19 SRAM clock pins; its minimum is the trapping-set macro's, which its feed two
levels up puts 129 ps before the registers' mean at SS.

Runtimes
--------

At 8 threads: ``make signoff`` 5,804 s (stages: clock tree 217 s, global route 355 s, detailed route 2,282 s at
25.8 GB, ECO 1,278 s at 27.1 GB with 173 hold buffers, 2 slew buffers, routed clean in its first pass, final 78 s;
the sign-off run about 9 minutes). At 4 threads, side by side: ``--release`` 561 s, checks 268 s, handoff 458 s,
hold-cells 260 s, checks-bad 518 s, readback 140 s, readback-bad 94 s, picture 9 s.

Not run
-------

* ``make analysis`` (the full measurements of ``runs/analysis-1.rst``) was not run on release 1.1; only the hold
  cell count was.
* ``make eco-case`` was not run on this database.
* The DRC deck ran on its sample of windows, as in every release; the rest of the die was not checked.
* The ECO stage's recovery passes did not run, since its route ended clean in its first pass.
* CI (``.ci/run`` in a fresh clone of ``8f4553e`` with an empty HOME) passed locally in 13 min 25 s.
