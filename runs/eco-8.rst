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
