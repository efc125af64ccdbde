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

Run hold-8 ran the clock tree and global route stages of commit ``c465faf``'s ``flow/cts.tcl`` at 4 threads on
release 1.2's stitched database. A work tree of commit ``c465faf`` took those two databases into a copy of release
1.2's build folder (synthesis to stitching, whose inputs are unchanged), with the stage stamps written for the new
inputs, and ran ``make THREADS=8 gds`` from there: detailed routing 5,908 s (beside a 6-thread global route for
about 20 minutes), the ECO stage 3,088 s, the final stage and the GDS, 154 minutes in all. The same clock tree stage
run at 6 threads gave a byte-identical database, and the global route stage at 6 threads a database with the same
DEF and the same route guides (the binary files differ; the difference was not traced).

The rest ran in a clone of commit ``67d7bd8`` (later commits change only documents) on that build folder::

    make THREADS=8 signoff SIGNOFF_ARGS=--record         (44 min, every stage up to date)
    signoff run signoff/pavia_efe.toml --release --out build/signoff_release    (30 min, beside the above)
    make THREADS=2 -j3 handoff                           (40 min, started 3 min later, beside the above)
    make THREADS=2 -j4 -k readback, hold-cells, picture, checks-bad, then readback-bad and cell-kinds
    make cell-kinds and cell-kinds-bad again at commit c3509ad

The first ``make handoff`` stopped at once on a stamp file that the ``make signoff`` started beside it was writing
at the same moment; it was started again on its own and passed. Release 1.3 was not rebuilt from an empty build
folder.

Verdicts
--------

::

    make signoff:           SIGNOFF PASS pavia_efe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                            faults, record (run with --record)
    signoff run --release:  SIGNOFF PASS pavia_efe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make checks:            passed (SLVT 0.19% of 62,470 cells, utilization 53.12%, aspect 2.010, pin sides and
                            order, capture lanes, slices 7,866 registers, reset simulation with 0 unknown control
                            outputs, scan shift through 8 chains)
    make checks-bad:        all 15 bad inputs failed (17 min)
    make handoff:           GDS, LEF, netlist, early and late Liberty and SPEF at SS, TT and FF, func.sdc,
                            shift.sdc, views.sdc
    make readback:          62 PASS lines, no FAIL
    make readback-bad:      all 17 bad views, 9 bad Liberty models and 4 bad constraints failed
    make hold-cells:        3,061 hold cells (scan only 268, both 1, functional only 2,792)
    make cell-kinds:        53,716 logic, 8 cloned clock gates, 3,061 hold, 2,124 repair, 2,402 clock, 629 port
                            buffers, 530 ties, 62,470 in all (after commit c3509ad; at 67d7bd8 it stopped on the
                            8 clones as unclassified)

``signoff/pending`` is empty. ``runs/signoff.csv`` was rewritten by ``--record`` and is committed as written.

Figures against release 1.2
---------------------------

Written by ``scripts/release/compare_figures.py`` from the two sign-off runs' ``report.json`` (signoff-9 and
signoff-10):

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
are clocked first; their paths keep a median of 108.0 ps of hold at FF, and why the repair put them there was not
traced. The failure unit's rise was not traced either.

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

* A rebuild of this commit from an empty build folder.
* ``make analysis`` on the new layout, and the planted ECO cases of run eco-9.
* The GDS was not compared with any other build of this layout.
