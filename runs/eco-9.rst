ECO 9: planted cases for the ECO stage's recovering route
=========================================================

The ECO stage routes its changes with ``route_with_recovery`` (``flow/eco_route.tcl``): an incremental detailed
route that, when it stops on a pin without an access point (DRT-1231), releases the wires around the pin and routes
again (reaches of 1, 3 and 6 um), and that removes every signal wire for a whole-block route after the last pass or
after a pass that ends with markers. Run eco-8 saw a recovery pass get past DRT-1231 and end with 470 markers; the
escalation to the whole-block route had never run. This record holds the planted cases built to make the first
pass need the recovery. Every case ran on the routed databases of this session's rebuild of release 1.1.1 (``make gds`` from an empty
build folder, started at commit ``7dc8d5c``; the stage scripts are unchanged since, and its ``6_final.v`` and
``6_final.def`` have release 1.1.1's SHA-256), at 8 threads, one route at a time.

Case 1: forty unpadded cells against routed D pins
--------------------------------------------------

``make eco-case-recovery`` (``scripts/eco_case/plant.tcl`` with ``PLANT_COUNT=40``) takes the ECO stage's routed
database, finds the densest of the 32 lane slices by cell area (slice 24, x 126.70 to 131.89 um), and puts a
``BUFx2`` flush against each of the forty scan flops there whose routed ``D`` pin lies nearest a cell edge with a
free gap beside it (all 0.284 um from the left edge), each buffering an input of the cell across the gap. The new
cells get no free site beside them. Eighty nets lose their wires.

::

    Densest lane slice: 24, x 126.70 to 131.89 um
    Planted cells: 40, nets without wires: 80
    Signal nets without wires before the route: 80
    [INFO DRT-0199]   Number of violations = 177.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 6.       (iteration 1)
    [INFO DRT-0199]   Number of violations = 3.       (iteration 2)
    [INFO DRT-0199]   Number of violations = 0.
    ECO route: pass 0 routed in 1106 s with 0 markers left
    worst slack max 57.36      (after extraction, slow corner)
    worst slack min 9.81       (fast corner, functional mode)
    Elapsed 1194.55 s, peak 25634872 kB

The first pass routed clean, so the recovery passes did not run. Setup after the route is +57.4 ps against
+57.7 ps on the routed database before the planting.

Pin-access screen
-----------------

Since a full route takes about 20 minutes, plantings were screened with OpenROAD's ``pin_access`` alone (3 to 6
minutes, 1.8 GB), counting the signal pins that end without a preferred access point. The screen ran as
uncommitted scripts with the steps that ``scripts/eco_case/access_screen.tcl`` now holds (with ``PLANT_COUNT=200
PLANT_VICTIMS='*' PLANT_PINS='*'`` and, for the third row, ``PLANT_MASTERS``; on a planted database without
them). No planting left a pin without one:

=======================================================================  ======  ====================
planting                                                                 cells   pins without access
=======================================================================  ======  ====================
case 1 as routed above                                                   40      0 of 225,918
``BUFx2`` against the nearest routed input pin of any cell               200     0 of 226,238
``BUFx12f``, ``BUFx4``, ``BUFx2``, ``BUFx6f`` in turn, same victims       200     0 of 226,238
case 2 below (ECO hold repair without free sites)                        451     0 of 226,398
case 3 below (a routed D pin under an M1 obstruction)                    0       0 of 225,838
=======================================================================  ======  ====================

The screen counts the access points of the unique instances. The stop of run eco-8 came in a later optimization
iteration, on a net that had kept its wires, so an instance whose row pattern fails may still show a preferred
access point here; the screen does not rule a stop out.

Case 2: the ECO stage's hold repair without free sites
------------------------------------------------------

``make eco-case-round`` (``scripts/eco_case/plant_round.tcl``) replays what the first ECO round of release 1.0 did:
the ECO stage's hold repair on the routed database, here at a 12 ps margin instead of the stage's 10 ps so that it
adds some hundreds of cells, legalized without the free site that the stage now keeps beside each new or resized
cell. The nets are released as the stage releases them: every net on a changed cell and on the cells within two
sites of one in its row. On the route stage's database of the rebuild::

    [INFO RSZ-0046] Found 444 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 451 hold buffers.
    Hold margin 12 ps: cells changed 451, abutting sides 304, cells touched 853, nets rerouted 2005
    Elapsed 88.44 s, peak 2657540 kB

A first attempt at a 20 ps margin found 10,016 endpoints to repair and was stopped before it inserted any, as far
larger than an ECO round. The release 1.0 round that stopped on DRT-1231 had changed 358 cells and rerouted 1,662
nets.

Routed by ``scripts/eco_case/route.tcl``, the same procedure as the ECO stage's route, at 8 threads (the first
attempt was stopped by a memory guard at 03:43 UTC, in the second iteration, when the release's hand-off sessions
started beside it; the second attempt ran alone with the release's last commands)::

    Signal nets without wires before the route: 2005
    [INFO DRT-0199]   Number of violations = 4563.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 347.
    [INFO DRT-0199]   Number of violations = 190.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    ECO route: pass 0 routed in 1653 s with 0 markers left
    worst slack max 57.33      (after extraction, slow corner)
    worst slack min 11.86      (fast corner, functional mode)
    Elapsed 1770.26 s, peak 26255204 kB

Again the first pass routed clean: 4,563 violations after the first iteration, none after the seventh. The 451
cells, 304 of their sides abutting routed cells, did not leave a pin without an access point on this layout, and
the recovery passes did not run. Hold at the fast corner rose from +5.3 to +11.9 ps, as the repair at 12 ps
intended; setup stayed at +57.3 ps.

Case 3: a routed pin under an obstruction
-----------------------------------------

Since no real planting made the first pass stop, ``make eco-case-blocked`` (``scripts/eco_case/plant_blocked.tcl``)
forces the case: the first scan flop by name in the densest lane slice whose ``D`` pin is routed gets an M1
routing obstruction over the pin's box, and the pin's net loses its wires. No ECO makes such an obstruction; the
case was meant to show each step of the recovery::

    Blocked pin _96027_/D in lane slice 24: M1 obstruction over (127.184 52.756) (127.336 52.814) um, net _48206_ loses its wires
    [INFO DRT-0199]   Number of violations = 2.       (iterations 0 to 2)
    [INFO DRT-0199]   Number of violations = 0.
    ECO route: pass 0 routed in 1426 s with 0 markers left
    worst slack max 57.59, worst slack min 9.80
    Elapsed 1547.62 s, peak 25817420 kB

The router reached the pin all the same, and the first pass routed clean. The obstruction covered the pin's box on
M1 only; the access point screen on the planted database also found every pin with an access point.

A second forced database (same script, ``BLOCK_LAYERS="M1 V1 M2" BLOCK_MARGIN=0.2``: the obstruction on M1, V1 and
M2, 0.2 um past the pin's box) was routed by the same ``scripts/eco_case/route.tcl`` at 8 threads, started at
05:01 UTC::

    Blocked pin _96027_/D in lane slice 24: obstruction on M1 V1 M2 over (127.184 52.756) (127.336 52.814) um and 0.200 um past it, net _48206_ loses its wires
    [INFO DRT-0199]   Number of violations = 7.       (iteration 0)
    [INFO DRT-0199]   Number of violations = 2.       (iterations 1 to 63)
    ECO route: pass 0 routed in 1827 s with 2 markers left
    ECO route: whole-block route as the last step

Again no DRT-1231: the blocked pin was reached. The two markers that every iteration left are a short on M2 and
a cut short on V1 at (126.98, 52.72) um, between the obstruction and the clock net ``clknet_leaf_297_clk_regs``,
whose routed wire runs under the obstruction's margin and kept its wires (the case releases only the blocked
pin's net). The incremental pass could not clear them, so the stage went straight to the whole-block route, the
branch that had never run: it removed every signal and clock wire and started the whole-block detailed route at
05:37 UTC. Its first iteration ended with 22,152 violations, as a first detailed route does; the route was still
running when this record was written and the work was landed, so its time, its markers and the slack after it are
not known. The markers' cause is the forced obstruction over a kept
clock wire, which no ECO makes, so no change to the stage follows from it. The local recovery passes, which run
only after a stop on a pin without an access point, still did not run.

Result
------

Three planted databases (40 and 451 new cells without free sites, and a pin under an M1 obstruction; the one-cell
case of run eco-8 before them) and the ECO stages of releases 1.1, 1.1.1 and 1.1.2 all routed clean in the first
incremental pass, in 18 to 28 minutes at 8 threads and 26 GB. Only the forced obstruction over a kept clock wire
left markers, and it reached the whole-block route, whose end was not seen. The local recovery passes have still
not run, so their times, markers and slack after are not known, and the cause of the 470 markers of run eco-8 was not
found again from marker locations. The stop of run eco-8 came from the first ECO round of release 1.0, whose
layout this machine no longer holds; rebuilding that commit's route stage to replay it would take about an hour
and a half before the ECO step, and was not done in this session. ``flow/eco_route.tcl`` is unchanged.
