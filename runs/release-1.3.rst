Release 1.3
===========

Release 1.3 is a new layout of release 1.2's RTL (commit ``745d0e6``) with a changed clock tree stage (commit
``c465faf``): each clock gate of more than 300 registers is cloned by groups of about 240 registers in order of x
before the tree is built, and each SRAM clock pin clocked less than 65 ps before the median register is fed one tree
level higher. Both changes come from the measurements of release 1.2's database (``runs/analysis-2.rst``) and were
judged at global route (run hold-8, ``runs/hold-6.rst``). Constraints, limits, sign-off configuration and every
other flow script are release 1.2's.

How it was run
--------------

Release 1.3 is signed off by run signoff-11, a rebuild of commit ``d66e8d5`` from nothing: a fresh clone of the
repository at that commit, whose ``build`` link pointed at an empty folder, an empty ``HOME``, and nothing copied
in. The commands::

    make THREADS=8 signoff SIGNOFF_ARGS=--record     3 h 59 min 45 s: synthesis to GDS in 3 h 23 min, then the
                                                     project's checks and signoff run
    make THREADS=4 -j3 handoff                       27 min 20 s, started beside make signoff once its signoff run
                                                     had begun, and ended before it
    signoff run signoff/pavia_efe.toml --release --out build/signoff_release      24 min 38 s, after make signoff
    make THREADS=4 checks, make THREADS=2 -j4 -k readback, make THREADS=4 hold-cells
                                                     side by side, beside the --release run
    make THREADS=2 checks-bad, make THREADS=2 -j4 -k readback-bad, make THREADS=2 picture clock-report,
    make THREADS=2 cell-kinds                        side by side, after those

Of the stages, detailed routing took 5,889 s (27.9 GB) and the ECO stage 3,202 s (28.0 GB); the GDS was written
3 h 23 min after the start. ``make handoff`` was started again after ``make signoff`` as the run's script had it,
and found every view up to date.

Every database of the rebuild equals the one that run signoff-10 judged: synthesis to the clock tree stage, the
detailed route, the ECO stage and the final database byte for byte, the final DEF and netlist byte for byte, the
final SPEF but for its date line, and the GDS by content (``scripts/release/gds_equal.py``: 133 cells, 725,057
shapes, 43 layers). Only the global route database differs as a binary file; its DEF and route guides, written by
a scratch OpenROAD session from each, are equal byte for byte. So every figure below is the same in both runs.
``make picture`` drew ``runs/release-1.3.png`` byte for byte again, the clock report
(``build/flow/reports/clock_6_final.txt``) is the same, and ``runs/signoff.csv`` was rewritten unchanged. The
hand-off views equal those written from signoff-10's database: LEF and netlist byte for byte, the GDS by content,
and the Liberty models and constraints but for the commit in their header line, the order of a pin's two timing
groups where it is timed against both clocks (FF models), and the order of two derate lines (constraints).

Run signoff-10, the first sign-off run of this layout, did not rebuild: it ran at commit ``67d7bd8`` on a build
folder made from release 1.2's (synthesis to stitching), the clock tree and global route databases of run hold-8
(4 threads, commit ``c465faf``), and a detailed route, ECO stage, final stage and GDS made by ``make THREADS=8
gds`` at commit ``c465faf`` on that folder; make found every stage up to date. Its verdicts were the same as
signoff-11's.

Verdicts
--------

::

    make signoff:           SIGNOFF PASS pavia_efe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                            faults, record (run with --record); the project's checks inside it passed
    signoff run --release:  SIGNOFF PASS pavia_efe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make checks:            passed (SLVT 0.19% of 62,470 cells, utilization 53.12%, aspect 2.010, pin sides and
                            order, capture lanes, slices 7,866 registers, reset simulation with 0 unknown control
                            outputs, scan shift through 8 chains and 12,313 flops)
    make checks-bad:        all 15 bad inputs failed (16 min)
    make handoff:           GDS, LEF, netlist, early and late Liberty and SPEF at SS, TT and FF, func.sdc,
                            shift.sdc, views.sdc
    make readback:          62 PASS lines, no FAIL
    make readback-bad:      all 17 bad views, 9 bad Liberty models and 4 bad constraints failed
    make hold-cells:        3,061 hold cells (scan only 268, both 1, functional only 2,792)
    make cell-kinds:        53,716 logic, 8 cloned clock gates, 3,061 hold, 2,124 repair, 2,402 clock, 629 port
                            buffers, 530 ties, 62,470 in all

``signoff/pending`` is empty. ``runs/signoff.csv`` was rewritten by ``--record`` in run signoff-11 and is committed
as written.

Figures against release 1.2
---------------------------

Written by ``scripts/release/compare_figures.py`` from the two sign-off runs' ``report.json`` (signoff-9 and
signoff-11):

===============================  ===========  ===========  ========
figure                           release 1.2  release 1.3  change
===============================  ===========  ===========  ========
cell area, um2                   9,706.2      9,642.1      -0.7%
macro area, um2                  3,230.3      3,230.3      +0.0%
routed cells                     63,318       62,470       -1.3%
utilization, %                   53.38        53.12        -0.5%
die area, um2                    25,840.4     25,840.4     +0.0%
TT power, workload, mW           71.60        71.55        -0.1%
of it, clock network, mW         6.14         6.12         -0.4%
internal, mW                     62.83        62.80        -0.0%
switching, mW                    7.39         7.37         -0.3%
leakage, mW                      1.379        1.379        -0.0%
of it, SRAM macros, mW           52.57        52.57        -0.0%
clk skew over the registers, ps  96.4         78.5         -18.5%
port skew, ps                    24.9         30.2         +21.7%
clock slew, ps                   49.2         50.9         +3.5%
worst setup, ps                  +43.3        +58.8        +15.5 ps
worst hold, ps                   +5.9         +8.2         +2.4 ps
static IR drop, %                2.01         2.03         +0.7%
wire length, um                  503,125      500,083      -0.6%
===============================  ===========  ===========  ========

The worst setup path at SS is ``u_cdc_config.data_out[68]`` to ``u_bias.scaled_high_3[0][15]`` (+58.8 ps); the
port path ``cap_tready`` to ``_93003_/ENA`` is the worst at TT (+213.0 ps). Other figures of signoff-10: setup
+284.2 ps at FF, hold +13.2 ps at SS (the sign macro's read data into a lane's ``sign_old``) and +14.1 ps at TT,
data slew 300.8 ps at SS (limit 320), IR drop 1.43% on VDD and 2.03% on VSS, the ``clk`` registers clocked at
361.3 ps mean latency at SS against 417.2 ps in release 1.2. The flow's own figures were +58.7 ps setup and
-10.6 ps hold after detailed routing; the ECO stage added 155 hold buffers and routed clean in its first pass
(2,739 s), leaving +58.8 and +9.7 ps.

Hold buffers
------------

``make hold-cells`` against release 1.0 (``runs/release-1.1.1.rst``) and release 1.2 (``runs/release-1.2.rst``)::

    class                  1.0 cells   1.1.1 cells   1.2 cells   1.3 cells   1.3 area um2   1.3 of 1.0
    scan only                  3,401           302         316         268          19.54         7.9%
    scan and functional        1,442             0           1           1           0.07         0.1%
    functional only            6,017         2,604       3,596       2,792         203.54        46.4%
    total                     10,860         2,906       3,913       3,061         223.15        28.2%

Every class is at most half of release 1.0's, as cells and as area (the functional-only target is at most 3,008
cells and 219.3 um2). By stage, the clock tree stage inserted 2,342 (release 1.2: 2,944), global route 564 (608)
and the ECO stage 155 (361). By kind of path, the functional cells in front of SRAM inputs fell from 825 to 535
(posterior macros 426, variable-to-check macros 109), flop to flop from 2,478 to 1,881: the lanes from 1,158 to
409, while the failure unit rose from 738 to 1,060 and the sequencer from 21 to 63. 101 cells now stand on paths
from SRAM outputs into the bias injector (97) and the lanes (4), behind the trapping-set and sign macros, which
are clocked first; their paths keep a median of 108.0 ps of hold at FF. ``runs/analysis-3.rst`` traces both rises:
the failure unit's copies into the registers of clock gate ``_93001_`` now capture after their launch, and the
trapping-set macro's clock hangs one buffer below the root, so that its read data bind hold at SS.

Timing models
-------------

The read-back's worst differences, model minus netlist, all within their interpolation bounds:

======  =====================  ======================  =========  =========
corner  clock-to-output, late  clock-to-output, early  setup      hold
======  =====================  ======================  =========  =========
SS      -0.074 ps              -0.046 ps               -0.001 ps  +0.001 ps
TT      -0.024 ps              -0.017 ps               -0.002 ps  -0.001 ps
FF      -0.014 ps              -0.008 ps               -0.001 ps  +0.001 ps
======  =====================  ======================  =========  =========

The clock-to-output extremes are all at ``load_tready``.

Not run
-------

* The planted ECO cases of run eco-9 on this layout.
