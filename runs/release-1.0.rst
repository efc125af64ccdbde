Release 1.0
===========

Release 1.0 is the layout of run signoff-4 with its hand-off views. A fresh clone of commit ``3daa386``, with an
empty build folder, ran ``make THREADS=8 signoff`` from 22:22 to 00:36 (2 h 14 min), starting about one hour into
the session. The same clone then ran, in this order, ``signoff run --release``, ``make handoff``, the read-back of
every view and ``make checks``. The read-back scripts and the picture target came in later commits (up to
``5ef7325``), which were pulled into the same clone. No input of a flow stage changed between the two commits
(``git diff 3daa386 5ef7325`` is empty for ``flow/*.tcl``, ``flow/config.mk``, ``constraints/``, ``rtl/`` and
``design.json``), and no stage ran again, since the stages rerun only on a change of their inputs' content.

Verdicts
--------

::

    make signoff:           SIGNOFF PASS pavia_efe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run --record:   SIGNOFF PASS pavia_efe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff run --release:  SIGNOFF PASS pavia_efe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The figures are those of run signoff-4 (``runs/signoff-4.rst``): setup +24.8 ps at
SS, hold +9.4 ps at FF, data slew 289.3 ps, clock slew 54.2 ps at TT, port skew 38.2 ps, drop 1.50% and 1.91%,
72.8 mW, 71,322 cells, die 26,328 um2.

Read-back of the views
----------------------

``make readback`` (3 min 24 s) and ``make -j4 readback-bad`` (49 s)::

    PASS size: macro 225.720 x 116.640 um equals the die
    PASS pins: 501 pins equal the database's, supplies VSS, VDD included
    PASS pin_shapes: layers and rectangles of 501 pins equal the database's BPins
    PASS obstructions: OBS covers every routed signal shape (M1 207777, M2 874658, M3 850812, M4 263995, M5 80074, M6 29504, M7 2671)
    PASS top_cell: the single top cell is pavia_efe
    PASS bbox: pavia_efe spans (0,0;225.72,116.64), the die of the LEF
    PASS labels: 499 signal ports are labelled on their pin layer and rectangle (supplies labelled: VDD, VSS)
    PASS ports: 499 port bits of module pavia_efe equal the LEF and Liberty pins in name and direction, supplies VDD, VSS left out
    FAIL clock_to_output_min/SS: 366 figures, worst +143.5 ps at res_tvalid clock_to_output_min, tolerance 50 ps
    FAIL clock_to_output_min/TT: 366 figures, worst +106.8 ps at res_tvalid clock_to_output_min, tolerance 50 ps
    FAIL clock_to_output_min/FF: 366 figures, worst +85.3 ps at res_tvalid clock_to_output_min, tolerance 50 ps
    All 17 bad views failed
    All 5 bad Liberty inputs failed

Each corner's timing model was timed in its own session, with a wrapper around the model cell, against the
hand-off netlist with that corner's SPEF. The table holds the model's figure less the netlist's, from the port's
clock edge, in ps:

======  =====================  =======  ==================  ==================================
corner  quantity               figures  min / max           worst port
======  =====================  =======  ==================  ==================================
SS      input setup            125      +9.2 / +30.8        ``apb_paddr[2]``
SS      input hold             125      -28.5 / -9.4        ``scan_in[5]``
SS      clock to output, late  366      +11.4 / +16.5       ``cap_tlast`` (616.6 to 633.0)
SS      clock to output, early 366      +22.9 / +143.5      ``res_tvalid`` (527.1 to 670.7)
TT      setup, hold            125      worst +22.4, -21.4  ``apb_paddr[2]``, ``scan_in[5]``
TT      late, early output     366      worst +10.5, +106.8 ``cap_tlast``, ``res_tvalid``
FF      setup, hold            125      worst +17.7, -17.4  ``apb_paddr[2]``, ``scan_in[5]``
FF      late, early output     366      worst +7.3, +85.3   ``cap_tlast``, ``res_tvalid``
======  =====================  =======  ==================  ==================================

The tolerance of 50 ps is the spread that the 5% derate of the constraints gives over the longest clock insertion
(476 ps at SS), which the models' single-valued arcs cannot follow.

The early clock-to-output miss is a limit of the views, and the check stays failing. ``write_timing_model`` keeps
one clock-to-output arc per output edge, the late one. ``res_tvalid`` is driven through a gate from both
``u_failure.record_valid_q`` and the core reset synchronizer. Its late path comes from the reset flop (743 ps at SS)
and its early path from ``record_valid_q`` (527 ps), and the model's early figure follows the late arc. Four
outputs are over 50 ps at SS (``res_tvalid``, ``cap_tvalid``, ``apb_pready``, ``load_tready``). The integration
notes tell the chip to check hold on these outputs with the netlist and SPEF.

Project checks
--------------

``make checks`` passed on the final database, within ``make signoff`` and again after the read-back: SLVT 0.13%,
utilization 54.87%, aspect 1.971, pins, slices, reset simulation, and the scan shift through all eight chains.
``make checks-bad``: all 15 bad inputs failed.

Runtimes at 8 threads
---------------------

Synthesis to stitching 13 min, clock trees 227 s, global route 677 s, detailed route 3,483 s (27.8 GB), ECO round
1,677 s (29.7 GB), fill and final database 107 s, GDS about 1 min, project checks and sign-off about 20 min. The
release run took about 12 minutes, the hand-off views under 15 minutes, the read-back 3.5.

Not run or not checked
----------------------

* The DRC deck ran on a sample of the die's 10 um windows: 56 of 276 in the sign-off run, and two more draws of 56
  (seeds 2 and 3) on the same GDS, which may overlap. The rest of the die was not checked.
* The SRAMs' timing views are typical only, so their paths at SS and FF are estimates.
* The RTL comparison rests on 20,000 random cycles for 5 of its 38,733 compare points, and both equivalence checks
  compare with ``scan_en`` and ``scan_mode`` at 0.
* The Liberty read-back uses the 5 fF load and ideal input slew only, and the functional constraints only. The
  resets, four ports without timing in either view (``apb_paddr[0]``, ``apb_paddr[1]``, ``scan_en``,
  ``scan_mode``) and the clock pins' own arcs were not judged. The port check compares the SS Liberty only.
* The GDS check does not look inside the SRAMs, which have no layout, nor at labels that match no port.
* No capture cycle of scan test was simulated. The shift simulation covers shifting only.

The picture ``runs/release-1.0.png`` was drawn by ``make picture`` (``scripts/floorplan_boxes.tcl`` and
``scripts/floorplan_picture.py``) from the release database. The units of logic cells that carry no hierarchical
name are inferred from their neighbours, so the unit regions are an estimate.
