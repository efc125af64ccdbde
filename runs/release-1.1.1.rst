Release 1.1.1
=============

Release 1.1.1 is the layout of run signoff-7 with its hand-off views. It is release 1.1 with one flow setting
changed: the SRAM clock pins' ``BUFx12f`` is fed three levels above the leaf buffer instead of two
(``macro_clock_levels_up`` in ``flow/cts.tcl``), so that the macros are clocked earlier against their flops and
fewer hold buffers stand in front of their inputs. The setting was judged at global route and after detailed route
and the ECO stage in run hold-5 (``runs/hold-1.rst``). The RTL (frozen at ``5e4897a``), the testbench, the
constraints, every limit, the floorplan, the scan order rules and the hold margins are those of release 1.1.

Every command below ran in one fresh clone of commit ``d708abd``, whose build folder was an empty folder, starting
2 minutes into the session. The first ran alone; the others ran in three groups side by side, as listed::

    make THREADS=8 signoff SIGNOFF_ARGS=--record
    signoff run signoff/pavia_efe.toml --release --out build/signoff_release  |  make THREADS=4 checks  |  make THREADS=4 handoff
    make THREADS=4 hold-cells  |  make THREADS=4 checks-bad  |  make -k -j4 readback
    make -j4 readback-bad  |  make THREADS=4 picture

``--record`` rewrote ``runs/signoff.csv`` with the run's figures; that file is committed as the clone wrote it. No
other file of the clone changed. The clone's stitched database (``4_1_stitch.odb``) has the same SHA-256 as
release 1.1's, and its clock tree, global route, detailed route and ECO stages gave hold-5's counts and slacks
exactly (2,537 hold buffers at the tree, 2,736 at global route, routed setup +57.7 ps and hold +5.3 ps, 170 ECO
hold buffers).

Verdicts
--------

::

    make signoff:           SIGNOFF PASS pavia_efe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                            faults, record (run with --record)
    signoff run --release:  SIGNOFF PASS pavia_efe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make checks:            passed (SLVT 0.16% of 62,362 cells, utilization 53.07%, aspect 2.010, pin sides and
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
+166.3 ps at SS, +127.0 ps at TT and +103.5 ps at FF on ``res_tvalid`` (release 1.1: +162.5, +126.4, +104.6 ps),
and over the 50 ps tolerance also on ``cap_tvalid``, ``load_tready`` and ``apb_pready`` at each corner.
``6_final.v`` has SHA-256 ``44bdaa5a8abee7a91987461a53dc33d51878287453d9e37e53e05b73668b7484`` and
``6_final.def`` ``2da7575c4a292aa24c30ee098abb84e7f95f769cfb8e7e23ffdc324e4dd49924``.

Hold cells
----------

``make hold-cells`` on the final database, against release 1.0 (run signoff-4, ``runs/analysis-1.rst``), by the
same committed script:

=====================  =========  =========  =========  ============  ============  ============  ===========
class                  1.0 cells  1.1 cells  1.1.1      1.0 area um2  1.1 area um2  1.1.1 area    1.1.1 of 1.0
=====================  =========  =========  =========  ============  ============  ============  ===========
scan only              3,401      297        302        247.93        21.65         22.02         8.9%
scan and functional    1,442      1          0          105.12        0.07          0.00          0%
functional only        6,017      3,506      2,604      438.64        255.59        189.83        43.3%
total                  10,860     3,804      2,906      791.69        277.31        211.85        26.8%
=====================  =========  =========  =========  ============  ============  ============  ===========

The share is the same as cells and as area in each class, since every hold cell has the same area (0.0729 um2, that of a ``BUFx2``). **Every class is
at most half of release 1.0's, as cells and as area: the functional-only class at 43.3% (target at most 3,008
cells and 219.3 um2).** The database holds no delay cell. By stage, the clock tree stage inserted 2,537 (221 scan
only, 2,316 functional), global route 199 (3 scan only, 196 functional) and the ECO stage 170 (78 scan only, 92
functional); detailed route and the final stage none.

By the worst path through each functional cell at FF:

==================  =========  =========  =========  ======================
kind                1.0 cells  1.1 cells  1.1.1      1.1.1 median slack ps
==================  =========  =========  =========  ======================
to SRAM inputs      4,476      1,298      493        24.4
flop to flop        2,577      1,934      1,780      22.7
from input ports    286        262        263        25.6
from SRAM outputs   0          0          55         107.5
from crossings      116        5          5          22.0
through shifters    4          8          6          30.8
to output ports     0          0          2          42.9
total               7,459      3,507      2,604      23.8
==================  =========  =========  =========  ======================

The cut from release 1.1 is at the SRAM inputs (1,298 to 493: 379 at the posterior macros, 114 at the v2c macros,
none at the sign macro) and in the flop-to-flop class (1,934 to 1,780: failure unit 786 to 687, lanes 386 to 554,
loader 384 to 179, bias injector 222 to 217). The 55 cells from SRAM outputs end in the bias injector behind the
trapping-set macro, which the feed three levels up clocks first; the worst paths through them keep a median of
107.5 ps of hold at FF, and why the repair put them there was not traced. What remains, as in release
1.1: the SRAM views' 50 ps input hold at every corner, paths between gated branches and the ungated tree that part
at the ``clk`` port with no CRPR credit, the decision columns' late gates, and the load stream's hold budget from
the input ports.

Figures against release 1.0
---------------------------

Written by ``scripts/release/compare_figures.py`` from the sign-off runs' ``report.json`` (release 1.0's figures
from signoff-5, which equal signoff-4's). Power is at TT on the workload run of the bench, the same run for all:

::

    ===============================  ===========  =============  ========
    figure                           release 1.0  release 1.1.1  change
    ===============================  ===========  =============  ========
    cell area, um2                   10,329.6     9,630.0        -6.8%
    macro area, um2                  3,230.3      3,230.3        +0.0%
    routed cells                     71,322       62,362         -12.6%
    utilization, %                   54.87        53.07          -3.3%
    die area, um2                    26,328.0     25,840.4       -1.9%
    TT power, workload, mW           72.83        71.36          -2.0%
    of it, clock network, mW         6.01         5.97           -0.6%
    internal, mW                     63.23        62.72          -0.8%
    switching, mW                    8.22         7.27           -11.6%
    leakage, mW                      1.381        1.378          -0.2%
    of it, SRAM macros, mW           52.56        52.57          +0.0%
    clk skew over the registers, ps  104.4        108.4          +3.8%
    port skew, ps                    38.2         40.5           +6.1%
    clock slew, ps                   54.2         52.5           -3.1%
    worst setup, ps                  +24.8        +78.7          +53.9 ps
    worst hold, ps                   +9.4         +3.3           -6.1 ps
    static IR drop, %                1.91         1.93           +0.8%
    wire length, um                  637,227      490,007        -23.1%
    ===============================  ===========  =============  ========

    =======================  ===========  =============  ========
    figure                   release 1.0  release 1.1.1  change
    =======================  ===========  =============  ========
    setup_slack_func_SS, ps  +24.8        +78.7          +53.9 ps
    setup_slack_func_TT, ps  +200.9       +223.3         +22.4 ps
    setup_slack_func_FF, ps  +272.6       +291.6         +19.0 ps
    hold_slack_func_SS, ps   +26.6        +7.3           -19.3 ps
    hold_slack_func_TT, ps   +17.8        +6.1           -11.7 ps
    hold_slack_func_FF, ps   +9.4         +3.3           -6.1 ps
    hold_slack_shift_SS, ps  +26.6        +7.3           -19.3 ps
    hold_slack_shift_TT, ps  +17.8        +6.1           -11.7 ps
    hold_slack_shift_FF, ps  +9.4         +3.3           -6.1 ps
    workload_energy_nj       2416.25      2367.58        -2.0%
    =======================  ===========  =============  ========

Against release 1.1 (run signoff-6) by the same script: cell area -0.7%, routed cells -1.4% (63,267 to 62,362),
utilization 53.35 to 53.07%, TT power 71.51 to 71.36 mW (clock 5.97 both, internal 62.82 to 62.72, switching 7.31
to 7.27, leakage 1.379 to 1.378), clk skew 103.0 to 108.4 ps, worst setup +74.6 to +78.7 ps, worst hold +9.9 to
+3.3 ps.

Hold at every corner is met with the 10 ps uncertainty. The worst hold path at each corner runs from a scan input
port through its port buffer to the first flop of its chain (``scan_in[6]`` to ``g_gen[2].u_gen.a3[26]`` at FF,
``scan_in[5]`` to ``u_decoder.g_lane[13].u_lane.post_read[3]`` at SS): the port's input delay counts from the
``clk`` reference register's arrival, and the first flop of the chain is clocked 37 ps (FF) and 80 ps (SS) after
it, which a hold buffer and the port buffer cover. Release 1.1's worst hold was
+9.9 ps at FF. The clock skew is sign-off's figure over the ``clk`` flops' latencies (midway between early and
late arrival); it rose by 5.4 ps, and the cause was not traced. The
other targets of release 1.0 hold: data slew 288.3 ps at SS (limit 320; release 1.1 300.5 ps), IR drop 1.39% on VDD
and 1.92% on VSS at 71.4 mW, SLVT 0.16%, pins and slices pass, no router, DRC or LVS marker on the DRC deck's
sample of windows.

Cells
-----

The 62,362 routed cells by the name that each stage gives its cells (taps, fill and macros not counted), counted by
``make cell-kinds`` (``scripts/analysis/cell_kinds.tcl``) on each release's final database:

==================================  ===========  ===========  =============
cells                               release 1.0  release 1.1  release 1.1.1
==================================  ===========  ===========  =============
logic from synthesis and scan       53,859       53,859       53,859
hold buffers                        10,860       3,804        2,906
repair buffers (placement to ECO)   3,078        2,050        2,043
clock tree buffers and loads        2,363        2,395        2,395
port and scan enable buffers        632          629          629
tie cells                           530          530          530
==================================  ===========  ===========  =============

This table replaces the one in the release 1.1 record, which was counted by a script that was not committed: it put
the tie cells, the repair stage's ``load_slew`` buffers and the tree's ``delaybuf`` cells under logic. The totals
were right; the logic row now equals across releases, as it must with the RTL frozen.

Floorplan and supply
--------------------

The core, the die (225.72 x 114.48 um, 25,840.4 um2), the pins, the macro row and the chip grid's connection points
are those of release 1.1. The utilization is 53.07%, above the 53% under which the core was to be made smaller.

.. image:: release-1.1.1.png

The picture is the floorplan of the final database, drawn without wires by ``make picture``.

Clocks
------

The clock report of the final database (``build/flow/reports/clock_6_final.txt``, written by ``make signoff``),
late at SS and early at FF, in ps:

=======================  =====  ======================  ======================
group                    pins   SS late, mean (range)   FF early, mean (range)
=======================  =====  ======================  ======================
clk registers and SRAMs  12092  383.5 (205.8 to 442.1)  201.2 (123.0 to 231.9)
clk SRAM pins            19     320.7 (205.8 to 341.7)  177.8 (123.0 to 194.0)
stream input registers   145    362.7 (212.2 to 375.9)  190.8 (117.0 to 195.7)
stream output registers  322    375.9 (365.9 to 385.7)  197.0 (189.0 to 202.1)
pclk registers           238    168.0 (123.6 to 188.8)  88.8 (65.8 to 105.7)
lane means               32     379.0 to 392.3          197.9 to 207.1
=======================  =====  ======================  ======================

The SRAM clock pins' mean is 62.8 ps before the registers' mean at SS (release 1.1: 33.6 ps).

Runtimes
--------

At 8 threads: ``make signoff`` 7,203 s (stages: clock tree 262 s, global route 413 s, detailed route 2,810 s at
25.8 GB, ECO 1,580 s at 27.3 GB with 170 hold buffers and 1 long-wire buffer, routed clean in its first pass, final
100 s; the sign-off run about 13 minutes). At 4 threads, side by side: ``--release`` 739 s, checks 401 s, handoff
611 s, hold-cells 253 s, checks-bad 669 s, readback 181 s, readback-bad 126 s, picture 12 s.

Measurements and the planted ECO case
-------------------------------------

After the commands above, the same clone ran ``make THREADS=4 analysis`` (1,604 s) and ``make THREADS=8
eco-case`` (1,426 s, 25.7 GB) side by side; both passed.

* Hold at FF on the functional endpoints (13,452), from global route to detailed route on the flow's own
  extraction: median loss 0.1 ps, 99th percentile 11.6 ps, largest 26.9 ps, 189 endpoints losing over 10 ps, and
  no miss after the ECO stage. The functional repair margin at global route (12 ps) stands at that 99th
  percentile, as it stood at release 1.0's (``runs/analysis-1.rst``). Setup at SS gained a median 3.5 ps.
* On the scan hops (12,312), the same session leaves three endpoints under zero after the ECO stage, the worst
  -1.7 ps at ``g_gen[2].u_gen.a3[26]`` ``SI`` from ``scan_in[6]`` and -1.0 ps from ``scan_in[2]``: the scan input
  ports' paths into the first flop of a chain. Sign-off gives that same path +3.3 ps at FF, the block's worst
  hold. The capture side agrees to 0.01 ps; the launch differs by 5 ps, the arrival of the port delay's reference
  register. The analysis session reads the constraints before the parasitics, in the order of the flow's stage
  sessions, so the reference register is picked on estimated wires. A session on the same database and SPEF that
  reads the constraints after the parasitics (``load_session`` of ``scripts/analysis/session.tcl``) picks
  ``u_cdc_config.data_out[44]`` at 200.9 ps and times the path at +3.31 ps, as sign-off does. The flow's own
  stages therefore time port paths against a reference that can sit some ps away from sign-off's; this is listed
  in the README.
* Clock: the ``clk`` registers arrive at 383.5 ps mean late at SS (325.8 to 442.1 ps) and 201.2 ps early at FF;
  the 101 gated branches' means spread with a sigma of 21.6 ps at SS, 94% of its variance from the clock tree
  stage's delay buffers (``delaybuf``), and inside a branch the median range is 6.9 ps, the largest 57.1 ps. The SRAM clock pins arrive at 320.7 ps.
  Sign-off's sink latencies equal the session's within 0.001 ps at both corners.
* The planted case put a ``BUFx2`` flush left of ``u_decoder.g_lane[0].u_lane.u_minima.old_set[4]`` ``D``; the
  ECO stage's route ended clean in its first pass in 1,354 s, so, as in run eco-8, the recovery passes did not run.

Not run
-------

* The DRC deck ran on its sample of windows, as in every release; the rest of the die was not checked.
* The ECO stage's recovery passes did not run, neither in the release's ECO stage nor in the planted case, since
  both routes ended clean in their first pass.
