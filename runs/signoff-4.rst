Sign-off 4: SIGNOFF PASS from a clean checkout
==============================================

A fresh clone of commit ``3daa386``, with ``build/`` a link to an empty cache folder, ran ``make THREADS=8
signoff``: synthesis, every physical stage to GDS, the project's checks on the final database and the whole
sign-off run. It took 2 h 14 min and ended::

    SIGNOFF PASS pavia_efe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against signoff-3 the flow differs in the ECO stage alone, which now splits long routed wires that repair
leaves over 95% of the slew limit (run eco-7), and the limits hold the outline goal set at RTL freeze. The
stages before the ECO stage gave the same figures as those of signoff-3's checkout (global route: setup +38.39
ps, hold +9.70 ps in both). The ECO stage split one net, net3688, and its slow pin fell from 331.7 ps to
71.9 ps.

Stage runtimes at 8 threads: clock trees 227 s, global route 677 s, detailed route 3,483 s (27.8 GB), ECO round
1,677 s (29.7 GB), fill and final database 107 s. The clean-checkout run shared the machine with a CI run for
its first 15 minutes.

==========================  ======================================  ======================================
figure                      signoff-3                               signoff-4
==========================  ======================================  ======================================
verdict                     OPEN, one data slew pin pending          PASS, nothing pending
setup, func                 +24.6 SS, +200.3 TT, +272.4 FF ps       +24.8 SS, +200.9 TT, +272.6 FF ps
hold, func                  +24.8 SS, +17.8 TT, +9.3 FF ps          +26.6 SS, +17.8 TT, +9.4 FF ps
data slew, worst pin (SS)   331.7 ps, one pin over 320              289.3 ps, none over
clock slew at TT            54.2 ps                                 54.2 ps
port skew, clk (SS)         38.2 ps                                 38.2 ps
static drop VDD, VSS        1.50%, 1.91%                            1.50%, 1.91%
power (TT, workload)        72.8 mW                                 72.8 mW
placed cells, SLVT          71,321, 0.13%                           71,322, 0.13%
utilization                 54.9%                                   54.9%
die area                    26,328 um2                              26,328 um2 (goal at most 26,800)
router, DRC, LVS markers    0, 0, 0                                 0, 0, 0
==========================  ======================================  ======================================

Shift mode has the same setup and hold minima as func at each corner. The clock report of the final database
gives the ``clk`` registers a late latency of 364.8 to 475.9 ps at SS (mean 399.3 ps).

Project checks
--------------

``make checks`` passed within the run on the final database::

    PASS slvt: SLVT share 0.13% of 71322 cells, limit 32%
    PASS utilization: utilization 54.87%, target 54% +/- 2 points
    PASS aspect: width over height 1.971, range 1.8 to 2.2
    PASS pin_order: 392 south pins in order
    PASS slices: 7866 lane registers, all inside their band
    PASS reset_sim: 0 unknown control outputs in 16899 samples
    PASS scan_shift: 8 chains, 12312 flops, every scan_out bit and flop state as listed

``make checks-bad`` then ran on the same database, and all 15 bad inputs failed their check. ``make handoff``
wrote the GDS, LEF, netlist, SDCs, and Liberty and SPEF at SS, TT and FF from it, each corner in a session of its
own. No other tool has read those views back.

Notes
-----

``signoff run --record`` then ran on the same database to renew ``runs/signoff.csv`` with this run's figures. It
also ended SIGNOFF PASS, with the record check not applicable since it writes the figures.

The sign-off's notes on this run stand as they were in signoff-3. The macros' timing and power views are
typical only, so paths through them are estimates at SS and FF. The DRC deck ran on 56 of the die's 276
windows of 10 um, as the sign-off samples them. Two more draws on the same GDS (``signoff run --only drc --seed
2`` and ``--seed 3``) passed too, on 56 windows each, which may overlap the first draw's. The RTL-to-netlist comparison rests on 20,000 random cycles
for 5 of its 38,733 compare points, and both equivalence checks compare with scan_en and scan_mode at 0.
