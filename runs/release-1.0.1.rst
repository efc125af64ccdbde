Release 1.0.1
=============

Release 1.0.1 is the layout of run signoff-5 with its hand-off views. It adds hand-off constraints that load
without the sign-off install and the ECO stage's bounded recovery from a lost pin access point, and it leaves the
layout of release 1.0 as it was.

Every command below ran in one fresh clone of commit ``aa1a490``, whose build folder was an empty folder, in this
order, starting about one hour into the session::

    make THREADS=8 signoff SIGNOFF_ARGS=--record
    signoff run signoff/pavia_efe.toml --release --out build/signoff_release
    make THREADS=8 checks
    make THREADS=8 checks-bad
    make THREADS=8 handoff
    make -j4 readback
    make -j4 readback-bad
    make readback-liberty-FF

``make -j4 readback`` stopped scheduling after the SS Liberty read-back failed, as expected, so the FF Liberty
read-back was run on its own afterwards in the same clone. No file of the clone changed: ``--record`` wrote
``runs/signoff.csv`` with the same 17 figures that it held, and ``git status`` stayed clean.

Verdicts
--------

::

    make signoff:           SIGNOFF PASS pavia_efe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                            (run with --record: 28 passed, record not applicable)
    signoff run --release:  SIGNOFF PASS pavia_efe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make checks:            passed (SLVT 0.13%, utilization 54.87%, aspect 1.971, pins, slices, reset simulation,
                            scan shift through 8 chains and 12,312 flops)
    make checks-bad:        all 15 bad inputs failed
    make handoff:           GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, func.sdc, shift.sdc, views.sdc
    make readback:          LEF, GDS, netlist and constraints pass; Liberty fails clock_to_output_min at SS, TT, FF
    make readback-bad:      all 17 bad views, 5 bad Liberty models and 4 bad constraints failed

``signoff/pending`` is empty. The sign-off run's 100 figures equal those of run signoff-4 except the RTL simulation's
run time: setup +24.8 ps at SS, hold +9.4 ps at FF, data slew 289.3 ps, clock slew 54.2 ps at TT, port skew 38.2 ps,
drop 1.50% and 1.91%, 72.8 mW, 71,322 cells, die 26,328 um2.

Layout against release 1.0
--------------------------

=====================  ============================================================================
view                   release 1.0.1 against release 1.0
=====================  ============================================================================
``6_final.v``          the same, SHA-256 ``dc657e044468ba1ec93f57847e2637119c8cafa29be4960ad8337016d9fef676``
``6_final.def``        the same, SHA-256 ``cc4946fd0ea56d8f90b4bb6b1317717e09eef7e964a72de9747c82e660c69a22``
``6_final.gds``        equal content (``scripts/release/gds_equal.py``), 131 cells, 835,027 shapes, 43 layers
Liberty, LEF, netlist  byte for byte equal
SPEF                   equal but for the date line
=====================  ============================================================================

The GDS files differ from byte 18 on, in the library header's write time. ``gds_equal.py`` compares cells,
instances, shapes and texts with KLayout's layout comparison, and it fails on a copy with one wire moved by one
grid step (``tests/cases/release/gds-one_wire_moved.py``) and on the GDS of signoff-3 (39,309 differences). Every
stage up to the ECO stage reported the same slack as signoff-4, and the ECO stage routed in its first pass.

Hand-off constraints
--------------------

``make readback-sdc`` times each written mode on the hand-off netlist and SPEF in OpenSTA, inside a mount namespace
in which the sign-off install is replaced by an empty folder, and holds it to the source mode timed on the database
with the install. Each pair agrees in all 1,510 commands (1,377 for ``views.sdc``) apart from the reference register,
and within 1.1 ps in every path group and port:

=====  ======  ===================  ===============================  ==============
mode   corner  reference ``clk``    path groups (worst difference)   ports
=====  ======  ===================  ===============================  ==============
func   SS      398.92 / 343.39 ps   +24.79 setup, +26.39 hold        0.27 ps
func   FF      242.83 / 211.34 ps   +273.19 setup, +9.44 hold        0.67 ps
shift  SS      396.57 / 343.89 ps   +5,642.03 setup, +38.06 hold     0.26 ps
shift  FF      242.57 / 211.77 ps   +5,786.79 setup, +10.58 hold     0.40 ps
views  SS      367.87 / 316.67 ps   +24.79 setup, +25.88 hold        1.10 ps
views  FF      230.79 / 201.03 ps   +277.04 setup, +9.44 hold        0.80 ps
=====  ======  ===================  ===============================  ==============

The reference column gives the late and early clock arrival of the written file's ``clk`` register. The written
files choose one register for all three corners, the source mode the nearest one at each corner, which is where
the differences come from. The source file copied unresolved, as release 1.0 handed it off, fails to load in that
namespace, and a copy with every port delay resolved at SS fails at FF by up to 642 ps on the ports.

Liberty read-back
-----------------

The timing models are byte for byte those of release 1.0, and the read-back gives the same figures: setup, hold and
late clock-to-output within 31 ps at every corner, and the early clock-to-output over the 50 ps tolerance at
``res_tvalid`` (+143.5 ps at SS, +106.8 at TT, +85.3 at FF). That check stays failing, for the reason given in the
release 1.0 record and in the integration notes' known limits.

Runtimes at 8 threads
---------------------

=========================================  ===========  =========
step                                       time         peak
=========================================  ===========  =========
``make signoff``, all                      8,143 s
clock tree stage                           228 s        1.7 GB
global route stage                         765 s        2.9 GB
detailed route stage                       3,598 s      28.3 GB
ECO stage (detailed route 1,345 s)         1,537 s      29.3 GB
fill and final database                    94 s         2.8 GB
``signoff run --release``                  591 s
``make checks``                            278 s
``make checks-bad``                        619 s
``make handoff``                           522 s
``make -j4 readback``                      199 s
``make -j4 readback-bad``                  114 s
=========================================  ===========  =========

A CI run of an unrelated commit and the analysis sessions shared the machine during the detailed route stage,
which took 115 s longer than in signoff-4.

Not run or not checked
----------------------

* ``make eco-case`` was started in the clone after the read-back and stopped after 12 s, to leave the memory to
  the replay of the first ECO round (run eco-8). The planted case had run from the same scripts on the release 1.0
  database, whose layout is the same.
* The DRC deck ran on its sample of 56 of the 276 windows. No further seeds were drawn for this release.
* The SRAMs' timing views are typical only, so their paths at SS and FF are estimates.
* The limits of the Liberty and view read-backs listed in the release 1.0 record hold here too. The constraint
  read-back compares at SS and FF only, not at TT.
* The ECO route step of ``aa1a490`` takes a pass that ends without a stop as routed, whatever markers it leaves.
  The replay of run eco-8 showed such a pass, and a later commit fixes the step. Release 1.0.1's own ECO stage
  ended its first pass with no marker, so its layout is not affected.
* The picture of the README is release 1.0's; the layout is the same, so it was not drawn again.
