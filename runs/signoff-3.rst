Sign-off 3: the leaf buffer clock tree
======================================

The checkout of run signoff-2, brought to commit ``2d181e7``, rebuilt the layout from the clock tree stage with
the leaf buffers moved to their flops (run cts-5), then ran ``make signoff SIGNOFF_ARGS=--record`` with the
pending list cut to the one miss that the ECO round left. It ended::

    SIGNOFF OPEN pavia_efe (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Stage runtimes at 8 threads: clock trees 214 s, global route 590 s, detailed route 3,337 s (28.1 GB), ECO round
1,804 s (29.7 GB), fill and final database 107 s.

==========================  ======================================  ======================================
figure                      signoff-2                               signoff-3
==========================  ======================================  ======================================
setup, func                 +27.6 SS, +193.6 TT, +270.1 FF ps       +24.6 SS, +200.3 TT, +272.4 FF ps
hold, func                  +28.4 SS, +17.7 TT, +9.8 FF ps          +24.8 SS, +17.8 TT, +9.3 FF ps
clock slew at TT            79.2 ps, 129 pins over 60               54.2 ps, none over
port skew, SS               41.9 ps                                 38.2 ps
latency, skew (SS)          373, 104 ps                             371, 104 ps
static drop VDD, VSS        1.46%, 1.94%                            1.50%, 1.91%
power (TT, workload)        72.8 mW                                 72.8 mW
placed cells, SLVT          72,001, 0.14%                           71,321, 0.13%
utilization                 55.1%                                   54.9%
router, DRC, LVS markers    0, 0, 0                                 0, 0, 0
data slew over 320 ps       none                                    one pin, 331.7 ps
==========================  ======================================  ======================================

The project's checks passed on the final database (``make checks``: SLVT, outline and utilization, pins, slices,
reset simulation, scan shift through all eight chains). ``make checks-bad`` and ``make handoff`` were not run on
this database.

The open pin, ``_87225_/A``, sits on ``net3688``, which a ``BUFx5`` inserted at placement (``place3689``, at x
11.7 um) drives to two gates at x 88 and 135 um. The routed database had four such pins at SS; the ECO round's
repair cleared the others but left this 125 um wire in one piece. Why repair keeps that buffer so far from its
loads was not read.
