Release 1.1.2
=============

Release 1.1.2 is release 1.1.1's layout with new timing views. Each corner has an early and a late timing model,
whose arcs are the block's own earliest and latest figures with its on-chip variation inside, and whose supplies are
``pg_pin`` groups; the hand-off sessions read the constraints after the parasitics. The RTL (frozen at
``5e4897a``), the testbench, the constraints, every limit and every stage session of the flow are those of release
1.1.1, so the layout is unchanged (below).

Every command below ran in one fresh clone of commit ``4a05c16``, whose build folder was an empty folder under
``/var/cache``, starting 108 minutes into the session (the session's first part wrote and tried the new views on
a rebuild of release 1.1.1). The first ran alone; the others ran in three groups side by side, as listed::

    make THREADS=8 signoff SIGNOFF_ARGS=--record
    signoff run signoff/pavia_efe.toml --release --out build/signoff_release  |  make THREADS=4 checks  |  make THREADS=4 -j3 handoff
    make THREADS=4 -j4 -k readback  |  make THREADS=4 checks-bad  |  make THREADS=4 hold-cells  |  make THREADS=4 picture
    make THREADS=4 -j4 -k readback-bad  |  make THREADS=4 cell-kinds

``--record`` wrote ``runs/signoff.csv``, which came out byte for byte as committed (release 1.1.1's figures). No
file of the clone changed. A planted ECO case of run eco-9 shared the machine from the end of ``make signoff``'s ECO
stage until it was stopped at 03:43 UTC, during the second line's commands, when free memory fell under 2.5 GB
(``runs/eco-9.rst``); no command of the release was stopped.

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
    make handoff:           GDS, LEF, netlist, early and late Liberty and SPEF at SS, TT and FF, func.sdc,
                            shift.sdc, views.sdc
    make readback:          every read-back passes: LEF, GDS, netlist ports, the Liberty pairs at SS, TT and FF
                            (pins, supply pins, setup, hold, late and early clock-to-output), and the constraints
                            (func, shift, views at SS and FF); 62 PASS lines, no FAIL
    make readback-bad:      all 17 bad views, 9 bad Liberty models and 4 bad constraints failed
    make hold-cells:        passed: 2,906 hold cells (scan only 302, functional only 2,604), as release 1.1.1
    make cell-kinds:        passed: 53,859 logic, 2,906 hold, 2,043 repair, 2,395 clock, 629 port buffers,
                            530 ties, 62,362 in all, as release 1.1.1
    make picture:           written, byte for byte equal to runs/release-1.1.1.png

``signoff/pending`` is empty.

Layout against release 1.1.1
----------------------------

The layout equals release 1.1.1's:

* ``6_final.v`` has SHA-256 ``44bdaa5a8abee7a91987461a53dc33d51878287453d9e37e53e05b73668b7484`` and ``6_final.def``
  ``2da7575c4a292aa24c30ee098abb84e7f95f769cfb8e7e23ffdc324e4dd49924``, the values of ``runs/release-1.1.1.rst``.
  The stitched database (``4_1_stitch.odb``) has release 1.1's and 1.1.1's SHA-256 (``e437eb1e…1355``).
* The stages gave release 1.1.1's counts and slacks: routed setup +57.7 ps and hold +5.3 ps, 170 ECO hold buffers,
  the ECO stage's route clean in its first pass (1,310 s).
* The sign-off figures written by ``--record`` equal release 1.1.1's in all 17 (setup +78.68 ps, hold +3.31 ps,
  cell area 9,630 um2, 71.363 mW, wire length 490,010 um).
* The GDS was not compared with release 1.1.1's file, which this machine no longer holds. It was compared with the
  GDS of this session's other rebuild of the same layout (``make gds`` started at commit ``7dc8d5c``): equal content by
  ``scripts/release/gds_equal.py`` (133 cells, 717,721 shapes, 43 layers); the files differ from byte 18 on, in the
  library header's write time.

Timing models
-------------

``make handoff`` wrote ``pavia_efe_<corner>_late.lib`` (setup, ``read_liberty -max``) and
``pavia_efe_<corner>_early.lib`` (hold, ``read_liberty -min``) for SS, TT and FF, each with 624 arcs: the clock
tree paths of ``clk`` and ``pclk``, 125 setup and 125 hold arcs (two reset inputs have setup arcs only), and
366 clock-to-output arcs, as tables over the clock pin's transition (0 to 320 ps) and the output driver's load
index. Both carry ``VDD`` and ``VSS`` as ``pg_pin`` groups with the corner's ``voltage_map``. The three sessions
took 1,014 s side by side at 4 threads each, of which 749 to 762 s measuring the arcs
(``flow/handoff_arcs.tcl``). The measured arcs (``build/flow/handoff_work/pavia_efe_<corner>.arcs.tsv``) equal byte for byte those of this
session's rebuild of the layout, where the read-back was first run, and so do the models apart from their header.

The read-back times each pair in OpenSTA under ``views.sdc`` with a derate of 1.0 on the model's cell, against
the netlist with its SPEF, and bounds each arc by its table interpolation (``scripts/readback/liberty_compare.py``).
Worst difference, model minus netlist, with the arc's bound (release 1.1.2) and the same figure for the single-arc
model of ``write_timing_model``, which is the form of release 1.1.1's models, timed as release 1.1.1's read-back
timed it (``views.sdc``'s derates applied to the model, 50 ps tolerance):

======  ====================  ===================================  =============================================
corner  quantity              release 1.1.2 (bound)                single-arc model (release 1.1.1's read-back)
======  ====================  ===================================  =============================================
SS      clock-to-output late  -0.088 ps at load_tready (0.388)     +16.1 ps at apb_pslverr
SS      clock-to-output early -0.049 ps at load_tready (0.341)     +166.3 ps at res_tvalid
SS      setup limit           +0.001 ps at apb_paddr[2] (0.010)    +35.5 ps at apb_paddr[4] (optimistic)
SS      hold limit            +0.001 ps at load_tdata[13] (0.010)  -22.9 ps at scan_in[5] (optimistic)
TT      clock-to-output late  -0.044 ps at load_tready (0.337)     +10.4 ps at apb_pslverr
TT      clock-to-output early -0.024 ps at load_tready (0.301)     +127.0 ps at res_tvalid
TT      setup limit           +0.001 ps at apb_paddr[11] (0.010)   +26.0 ps at apb_paddr[4] (optimistic)
TT      hold limit            +0.001 ps at load_tdata[27] (0.010)  -17.5 ps at scan_in[5] (optimistic)
FF      clock-to-output late  -0.025 ps at load_tready (0.260)     +7.2 ps at apb_pslverr
FF      clock-to-output early -0.014 ps at load_tready (0.232)     +103.5 ps at res_tvalid
FF      setup limit           +0.001 ps at apb_paddr[2] (0.010)    +20.6 ps at apb_paddr[4] (optimistic)
FF      hold limit            -0.001 ps at apb_pwdata[2] (0.010)   -14.5 ps at scan_in[5] (optimistic)
======  ====================  ===================================  =============================================

The right column was timed on this session's rebuild with release 1.1.1's ``liberty_model.tcl``,
``liberty_measure.tcl`` and ``liberty_compare.py`` (commit ``7dc8d5c``) and the skeleton models that
``write_timing_model`` wrote in the hand-off sessions; its early clock-to-output figures equal those of
``runs/release-1.1.1.rst``. Besides the early clock-to-output, which was the listed miss, the single-arc models
were optimistic for setup and hold by up to 35.5 and 22.9 ps at SS: ``write_timing_model`` computes its arcs with
the derates set aside, so a setup requirement lacks the 5% of the data path and of the capture clock, while the
chip's derate on the model adds neither. Release 1.1.1's tolerance of 50 ps let both pass.

The largest bound over all outputs is 2.2 ps (at the widest load interval); the read-back point's own bounds are
0.23 to 0.65 ps. Two figures are listed and not judged, as before: the reset inputs, bounded by
``set_max_delay -ignore_clock_latency`` on the netlist.

Bad inputs
----------

``make readback-bad`` gave each bad Liberty input its own failure (the models are damaged by the scripts of
``tests/cases/readback/liberty/``, named item, corner, view and damage)::

    clock_to_output-SS-late-slow_cap_tvalid            FAIL clock_to_output/SS: +343.099 ps at cap_tvalid, outside its bound
    clock_to_output_min-SS-early-res_tvalid_2ps_later  FAIL clock_to_output_min/SS: +1.995 ps at res_tvalid, optimistic
    clock_to_output_min-SS-early-single_arc_model      FAIL clock_to_output_min/SS: worst +199.657 ps at res_tvalid,
                                                       all 366 outputs optimistic by over 1 ps
    hold-TT-early-cap_tready_150ps_early               FAIL hold/TT: -150.000 ps at cap_tready, optimistic
    pins-FF-early-vdd_as_signal                        FAIL pins/FF: early model pins that are no LEF signal pin: VDD
    pins-TT-late-no_res_tready                         FAIL pins/TT: res_tready missing on the model
    setup-FF-late-load_tdata_200ps_late                FAIL setup/FF: -200.000 ps at load_tdata[5], outside its bound
    supply-TT-late-no_pg_pins                          FAIL supply/TT: the late model has no pg_pins
    model-SS-absent                                    FAIL model/SS: the model session cannot read the late model

The single-arc model as early view fails on every output, not only on the four that release 1.1.1's 50 ps
tolerance caught: with the derate of 1.0 that the chip applies, its late arcs stand 36 to 200 ps after the block's
earliest arrivals at SS. Its setup and hold arcs and its plain VDD and VSS pins fail too; the case names the early
clock-to-output item.

Measurements
------------

The port reference registers. A stage session of ``make analysis`` (``scripts/analysis/stage_slack.tcl``), which
now reads the constraints after the parasitics, timed the ECO stage's database with its SPEF at FF on this
session's rebuild of the layout: the path from ``scan_in[6]`` to ``g_gen[2].u_gen.a3[26]$_DFFE_PP_/SI`` has
+3.307 ps of hold in functional mode, the block's worst, as at sign-off (+3.31 ps, ``hold_slack_ns=0.003307`` in
the record of run signoff-8). With the old reading order, release 1.1.1's ``make analysis`` gave -1.7 ps on the same
path. The session left no endpoint under zero (25,764 functional endpoints). ``make analysis`` as a whole was not
run on this release.

Runtimes
--------

At 8 threads: ``make signoff`` 6,547 s (detailed route 2,378 s, ECO stage 1,477 s at 27.2 GB with the route clean in
its first pass in 1,310 s). At 4 threads, side by side: ``--release`` 902 s, checks 485 s, handoff 1,014 s, readback
219 s, hold-cells 307 s, picture 10 s, checks-bad 735 s, readback-bad 129 s, cell-kinds 5 s. The release took 2 h 20
min from the clone to the last command.

Not run
-------

``make analysis`` as a whole, and ``make eco-case`` (the one-cell case), were not run on this release; one stage
session of ``make analysis`` ran on the session's other rebuild of the same layout (Measurements), as did the
planted cases of run eco-9. The GDS was not compared with release 1.1.1's file (Layout against release 1.1.1).
