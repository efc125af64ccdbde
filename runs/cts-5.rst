Clock tree 5: leaf buffers at their flops
=========================================

Run signoff-2 missed the 60 ps clock slew limit at TT on 129 pins, the worst being
``u_loader.g_lane[17].entry[6][5]``. Its leaf net drives 12 loader registers in the channel between two macro
pairs, at x 86 to 93 um, from a ``BUFx12f`` at x 117 um: the tree builder's branch point fell on a macro and the
buffer was moved to the far side of it. On the clock tree database of signoff-2, 324 of 1,489 leaf nets had a
flop more than 30 um from their buffer. Placement estimates at SS kept every such pin under 61 ps, so the tree
builder and the repair after it do not see the loss, which shows once the leaf wires are routed.

Fix
---

After the tree is built, each leaf buffer more than 8 um from the centre of its flops is moved there, and the
stage's legalization then places it. On the stitched database of signoff-2 this moved 332 leaf buffers.

Both clock tree databases went through the global route stage at 4 threads, with the clock pins' slew read at
SS on global route parasitics at its end:

==========================  ==================  ==================
figure (global route, SS)   signoff-2 tree      leaf buffers moved
==========================  ==================  ==================
worst clock pin slew        93.0 ps             54.4 ps
clock pins over 60 ps       165 of 12,422       0
clock pins over 80 ps       82                  0
setup after repair          +38.0 ps            +38.4 ps
hold after repair           +8.7 ps             +9.7 ps
hold buffers, tree stage    9,752               9,880
design area                 13,662 um2          13,609 um2
==========================  ==================  ==================

The worst pin of the first column is the worst pin of signoff-2 at TT, so the global route figure follows the
routed one. Before repair at global route the moved tree had -89.8 ps of setup against -6.2 ps, since the moved
buffers shift some leaf arrivals, and the repair closed both to the same figure.

Detailed route
--------------

The same checkout then rebuilt the layout from the clock tree stage (run route-6, 3,337 s at 8 threads, no
router marker). ``signoff run --only clocks,slack,electrical`` on that routed database, before the ECO round::

    PASS  clocks       16 of 16 items passed, 308 s
    slew/func/TT 54.223 ps (at most 60), u_decoder.g_lane[27].u_lane.u_minima.running[2]$_DFFE_PP_/CLK; 0 of 12320 pins over
    fail hold/func/FF: -0.00376 ns (at least 0), u_failure.acc_sum[5]$_DFFE_PP_/QN to u_failure.acc[5]$_SDFFE_PP0P_/D; 28 of 25398 endpoints miss
    fail slew/func/SS: 4 pins over; worst _87225_/A 0.3347 ns (at most 0.32)

The clock slew at TT is 54.2 ps against 79.2 ps in signoff-2, with port skew 38.2 ps at SS. The hold and slew
misses are what the ECO round repairs; the run through the ECO round to a full sign-off is signoff-3.
