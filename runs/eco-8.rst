ECO 8: bounded recovery of the ECO stage's detailed route
=========================================================

The first ECO round stopped in the second optimization iteration of its incremental detailed route, with 470
markers left::

    [ERROR DRT-1231] Pin g_gen\[2\].u_gen.u_icdf.tail_1\[26\]$_DFFE_PN_/D does not have access point
    ECO detailed route stopped (DRT-1231), routing every signal net again

The stage then removed every signal wire and routed the whole block again on the same guides, which took as long
as the first detailed route. It did not happen again in the next four rounds.

Change
------

``flow/eco_route.tcl`` (commit ``aa1a490``) replaces that step. The incremental route runs with its log captured.
When it stops on pins without an access point, the stage reads the pins from the router's messages, removes the
wires of their nets and of every signal net on the cells within 1 um of the pins' cells, and routes incrementally
again at the session's thread count. Further passes widen the reach to 3 um and 6 um. Only when the third pass
also stops are all signal wires removed for a whole-block route, and the log says so. A stop for any other reason,
or a pin that the database does not know, fails the stage.

The parsing and the wire removal were run on their own in a session on the release 1.0 database, fed with the
message of the first round. They found the pin and removed the wires of 71, 231 and 511 nets for the three reaches
(41, 210 and 658 cells).

Planted case
------------

``make eco-case`` copies the ECO stage's routed database, puts one new cell flush against a routed pin and routes
it with the same procedure. ``scripts/eco_case/plant.tcl`` picks the scan flop whose ``D`` pin lies closest to a
cell edge with a free gap beside it, and buffers one input of the other neighbour, so that the victim's nets keep
their wires. On the release 1.0 database (run signoff-4)::

    Victim pin u_failure.acc_sum\[73\]$_DFFE_PP_/D, 0.284 um from its left edge, net u_failure.acc_sum\[89\]
    Net _50512_ loses its wires
    Net eco_planted_net16811 loses its wires
    Planted BUFx2_ASAP7_75t_L at (7.992, 34.560) um, left of u_failure.acc_sum\[73\]$_DFFE_PP_
    ECO route: pass 0 routed in 1560 s
    Planted case routed after 0 recovery passes in 1560 s
    Elapsed 1592.69 s, peak 27926012 kB

The planted cell did not take the pin's access point. The route ended clean in its first pass, with 5 markers
after the first iteration and none after the third, so the recovery passes did not run on this case. Of the
26 minutes, pin access took 4 and the first two iterations 21, since each iteration visits the whole die however
few nets are open. The planting took 44 s.

Release 1.0.1's ECO stage (``make signoff`` in a fresh clone of ``aa1a490``) also routed in its first pass, in
1,345 s of a 1,537 s stage, with the figures of signoff-4.

Replay of the first ECO round
-----------------------------

Since the planted case did not stop, the first ECO round was replayed with the new route step: its routed database
(route stage of commit ``8fc8659``) and the ECO stage of that commit in a worktree, with only its DETAILED ROUTE
section replaced by ``route_with_recovery``, at 8 threads. A first attempt was stopped by the kernel's memory limit
while the sign-off run of release 1.0.1 shared the machine. The second ran alone::

    ECO cells changed: 358, cells touched: 706, nets rerouted: 1662
    [ERROR DRT-1231] Pin g_gen\[2\].u_gen.u_icdf.tail_1\[26\]$_DFFE_PN_/D does not have access point
    ECO route: pass 0 stopped after 1380 s (DRT-1231), pins without access: 1
    ECO route: recovery pass 1, 42 cells within 1.0 um of g_gen\[2\].u_gen.u_icdf.tail_1\[26\]$_DFFE_PN_/D, 69 nets lose their wires
    [INFO DRT-0199]   Number of violations = 470.
    ECO route: pass 1 routed in 1728 s
    Elapsed 3297.07 s, peak 27991780 kB

The stop came back on the same pin at the same point, so the case is deterministic at 8 threads. The first recovery
pass got past the access point and ran all 64 iterations without a stop, but ended with 470 markers (145 shorts,
166 end-of-line keep-outs, 79 metal spacings and others). They lie across the die, around that round's new cells
(for example at (34.0, 19.6) and (113.7, 59.6) um on M2), not around the pin. That round placed its cells without
the free site that later rounds keep beside each new cell, and only the whole-block route of the original run
cleared them (0 markers, 3,174 s for the whole stage).

The route step of ``aa1a490``, and so of release 1.0.1, took a pass without a stop as routed whatever its markers.
The later commit counts the router's last marker figure in the captured log. A pass that ends with markers goes
straight to the whole-block route, and a whole-block route that stops or leaves markers fails the stage, as does
a log without a marker count. The count was checked on the captured logs (470 for this replay, 0 for the planted
case and for release 1.0.1's ECO stage, and a failure on a log without a count). The changed step was not run end
to end: on this replay it would add a whole-block route of about an hour after the 52 minutes above, so the
bounded recovery saves time only where the pass around the pin clears every marker.

Release 1.0.1 is not affected: its ECO stage routed in the first pass with no marker left, and the sign-off run's
routing checks passed.

