Release 1.2
===========

Release 1.2 is a new layout of the RTL of commit ``745d0e6``, which mends four faults of the RTL frozen at
``5e4897a``: the loader FIFO and its head pointer are cleared at run start only, so the frame being decoded at a
stop or at the last frame of a ``FRAME_LIMIT`` run keeps its words; the ``SNAP_*`` words are cleared at a core reset
only once the reset handshake shows the APB ends held (``apb_held``); a command crossing's pending bit is masked
while its issuing end is held; and ``COMMAND`` takes its bits from byte lane 0 only where ``apb_pstrb[0]`` is 1.
The tests for the four are in ``runs/bench-5.rst``. The flow, constraints, limits and sign-off configuration are
release 1.1.2's, apart from the reasons of two crossing entries.

How it was run
--------------

The layout stages ran in this repository's checkout, whose build folder was an empty folder under
``/var/cache`` (the machine had been replaced, so no earlier database was present). ``make THREADS=8 gds``
started at 17:17 UTC at commit ``745d0e6``; the testbench and documents were being edited in the same checkout
meanwhile, and none of the layout's inputs changed. The rest ran once the tree was committed and clean, at commit
``db437e0``, the hand-off groups beside each other::

    make THREADS=8 gds                                               (200 min)
    make THREADS=4 -j3 handoff  |  make THREADS=2 checks             (19 and 8 min)
    make THREADS=8 signoff SIGNOFF_ARGS=--record                     (35 min; every stage up to date)
    make THREADS=2 -j4 -k readback, then hold-cells, picture, cell-kinds
    signoff run signoff/pavia_efe.toml --release --out build/signoff_release
    make THREADS=2 checks-bad, then make THREADS=2 -j4 -k readback-bad

It was not repeated in a separate fresh clone. Detailed routing took 6,088 s and the ECO stage 3,069 s, against
2,378 and 1,477 s for release 1.1.2's rebuild; testbench builds and mutant runs of 4 threads shared the machine
during both.

Verdicts
--------

::

    make signoff:           SIGNOFF PASS pavia_efe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                            faults, record (run with --record)
    signoff run --release:  SIGNOFF PASS pavia_efe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                            (20 min)
    make checks:            passed (SLVT 0.19% of 63,318 cells, utilization 53.38%, aspect 2.010, pin sides and
                            order, capture lanes, slices 7,866 registers, reset simulation with 0 unknown control
                            outputs, scan shift through 8 chains and 12,313 flops)
    make checks-bad:        all 15 bad inputs failed (15 min)
    make handoff:           GDS, LEF, netlist, early and late Liberty (624 arcs each) and SPEF at SS, TT and FF,
                            func.sdc, shift.sdc, views.sdc
    make readback:          62 PASS lines, no FAIL
    make readback-bad:      all 17 bad views, 9 bad Liberty models and 4 bad constraints failed (3 min)
    make hold-cells:        3,913 hold cells (scan only 316, both 1, functional only 3,596)
    make cell-kinds:        53,716 logic, 3,913 hold, 2,130 repair, 2,400 clock, 629 port buffers, 530 ties,
                            63,318 in all

``signoff/pending`` is empty. ``runs/signoff.csv`` was rewritten by ``--record`` and is committed as written.

Figures against release 1.1.2
-----------------------------

From ``runs/signoff.csv`` before and after (release 1.1.2's ``report.json`` is not on this machine)::

    figure                     release 1.1.2   release 1.2
    synthesized cells                 58,043        57,931
    cell area, um2                   9,630.0       9,706.2
    worst setup (SS), ps               +78.7         +43.3
    worst hold (FF), ps                 +3.3          +5.9
    TT power, workload, mW             71.36         71.60
    wire length, um                  490,007       503,125
    timed endpoints                   51,908        51,912

The worst setup path at SS is now ``cap_tready`` to a clock gate's enable (``_93003_/ENA``), an input with a
450 ps budget. Other figures of signoff-9: hold +17.9 ps at SS and +15.1 ps at TT, setup +183.2 ps at TT and
+262.1 ps at FF, port skew 24.9 ps at SS, skew over the flops 96.4 ps, clock slew 49.2 ps at TT, data slew
283.2 ps at SS, IR drop 1.46% on VDD and 2.01% on VSS. The flow's own figures were +53.4 ps setup and -8.3 ps hold
after detailed routing; the ECO stage added 361 hold buffers and routed clean in its first pass (2,774 s), leaving
+53.4 and +5.9 ps.

Hold buffers
------------

``make hold-cells`` against release 1.0 (``runs/release-1.1.1.rst``)::

    class                  1.0 cells   1.1.1 cells   1.2 cells   1.2 of 1.0
    scan only                  3,401           302         316         9.3%
    scan and functional        1,442             0           1         0.1%
    functional only            6,017         2,604       3,596        59.8%
    total                     10,860         2,906       3,913        36.0%

The functional-only class misses release 1.1's target of at most half of release 1.0's (3,008). By stage the
clock tree stage inserted 2,944 (release 1.1.1: 2,537), global route 608 (199) and the ECO stage 361 (170).
The new placement is the only change behind it, and its cause was not measured (``make analysis`` was not run).
The largest group is flop to flop, 2,478 cells, with 825 on paths to the SRAMs.

Timing models
-------------

The read-back's worst differences, model minus netlist, all within their interpolation bounds:

======  =====================  ======================  =========  =========
corner  clock-to-output, late  clock-to-output, early  setup      hold
======  =====================  ======================  =========  =========
SS      -0.058 ps              -0.036 ps               -0.001 ps  +0.001 ps
TT      -0.025 ps              -0.017 ps               +0.001 ps  +0.001 ps
FF      -0.008 ps              -0.005 ps               -0.001 ps  +0.001 ps
======  =====================  ======================  =========  =========

The clock-to-output extremes are all at ``load_tready``.

Not run
-------

* A fresh-clone rebuild of this commit.
* ``make analysis`` on the new layout, and the planted ECO cases of run eco-9.
* The GDS was not compared with any other build of this layout.
