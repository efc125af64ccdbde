Analysis 2: the hold cells of release 1.2
=========================================

Release 1.2 (run signoff-9) holds 3,596 functional-only hold cells, 59.8% of release 1.0's 6,017, where release
1.1's target is at most half and release 1.1.1 held 2,604 (``runs/release-1.2.rst``). ``make analysis`` ran on the
signoff-9 database and its sign-off run's parasitics (commit ``784de15``, layout inputs equal to ``745d0e6``'s,
read only, one session at a time at 8 threads); the figures below are from its outputs under ``build/analysis/``
(``clock/clock_SS.tsv``, ``clock/clock_FF.tsv``, ``clock/clock_summary.txt``, ``hold_cells/hold_cells.tsv``) and
from the clock tree stage's log of that run. Release 1.1.1's figures are those of ``runs/release-1.1.1.rst``; its
database was not at hand, so nothing of it was measured again.

Summary
-------

* The ``clk`` registers arrive at 448.6 ps mean late at SS (392.4 to 497.7 ps) and 237.5 ps early at FF, against
  383.5 ps (325.8 to 442.1 ps) in release 1.1.1. The tree builder's latency balancing put 51 delay buffers in
  (``CTS-0036``). They take 200.7 ps of the ungated registers' 455.3 ps (release 1.0: 137.7 of 396.8) and 108.0 ps
  of the gated registers' 446.4 ps on average.
* The branch that the others are balanced to is the clock gate ``_88287_`` of ``u_minima.held_set_1``: 1,920
  registers, 60 in each of the 32 lanes, across the whole lane stripe. It has no delay buffer and arrives at
  431.0 ps as 186.2 ps to the gate, 175.6 ps in its own tree and 69.2 ps below. Without the delay buffer stages
  the branches would arrive at 228.6 to 393.4 ps, with that gate 46 ps above the next branch (``_88288_``,
  ``u_minima.running``, 480 registers, 347.2 ps) and every other one at most 326.9 ps.
* The balancing overshoots: the 64 decision columns' gates sit behind 150.6 to 176.0 ps of delay buffers each and
  arrive at 445.6 to 494.6 ps, after the branch they were balanced to. The gated branch means spread with a sigma of
  20.0 ps at SS, 88% of its variance from the delay buffers (release 1.1.1: 21.6 ps, 94%).
* Of the 2,478 functional hold cells on flop-to-flop paths, 2,398 sit on paths between two branches (a gate and
  the ungated tree, or two gates). Those parts part at the ``clk`` port or high in the gate tree, so the 5% derates
  on both sides of about 235 ps at FF count nearly in full; 935 of them are on paths whose two registers arrive
  within 5 ps of each other (late arrival at FF).
* 825 functional cells stand in front of SRAM inputs (release 1.1.1: 493). 808 of them are at the five macros that
  the clock tree stage's estimate clocked 33.5 to 51 ps before the median register at SS (posterior macros 0 to 2,
  variable-to-check macros 0 and 1); the five clocked 65 ps or more before it took 17.

What was run
------------

``make analysis`` on ``build/flow`` of run signoff-9 with ``ANALYSIS_SIGNOFF`` at that run's folder: two clock
branch sessions (SS, FF), four worst-path sessions, the clock summary, 22 stage-slack sessions, the wire
parasitics and the hold-cell count with its timing at FF. Every session exited 0. Its outputs stay in the build
folder and are not committed; the tables below were computed from them by reading the listings.

Clock arrivals
--------------

.. table:: Mean stages of the arrival, late at SS, release 1.2 (run signoff-9), in ps (stages as in ``runs/analysis-1.rst``)

   ================  ======  =======  =====  =====  ======  ======  ====
   clock pins        count   arrival  a      b      c tree  c gate  d
   ================  ======  =======  =====  =====  ======  ======  ====
   ungated tree      3,019   455.3    25.0   194.5  200.7   0       35.1
   gated branches    9,064   446.4    166.0  125.5  108.0   16.1    30.8
   SRAM clock pins   19      379.1    49.0   98.3   178.7   0       53.1
   ================  ======  =======  =====  =====  ======  ======  ====

Each sink's latency agrees within 0.001 ps with the sign-off run's at SS and at FF (``clock_summary.txt``).

.. table:: Branches with the most and the least tree-builder delay, late at SS, in ps

   ============  =========  ==================================  =====  =====  ======  ========
   gate          registers  registers                           a      b      c tree  arrival
   ============  =========  ==================================  =====  =====  ======  ========
   ``_88287_``   1,920      ``u_minima.held_set_1`` (32 lanes)  186.2  175.6  0.0     431.0
   ``_88288_``   480        ``u_minima.running`` (32 lanes)     157.3  153.5  76.4    452.7
   ``_93001_``   288        ``u_failure.acc_operand``           155.2  133.4  76.4    435.0
   ``_88246_``   32         decision column 59                  171.0  121.6  170.6   494.6
   ungated tree  3,019      registers without a gate            25.0   194.5  200.7   455.3
   ============  =========  ==================================  =====  =====  ======  ========

The 51 delay buffers are ``BUFx12f`` of about 19 ps each at SS. Ten of them stand in a chain between the ``clk``
port and the register tree's root buffer ``clkbuf_regs_0_clk`` (35.3 ps to 235.7 ps on the clock tree stage's
database), and the rest in the gate tree.

Hold cells by path
------------------

.. table:: Functional flop-to-flop hold cells by the branches of their path's two registers, release 1.2

   ============================  ===============  ==============  ===============  =====
   launch and capture branch     capture later    within 5 ps     capture earlier  total
   ============================  ===============  ==============  ===============  =====
   same branch                   48               32              0                80
   ungated tree to a gate        540              342             154              1,036
   gate to the ungated tree      425              172             27               624
   gate to another gate          115              421             202              738
   ============================  ===============  ==============  ===============  =====

Later and earlier compare the capture register's late arrival at FF with the launch register's, 5 ps either way.
Each cell is counted once, by the worst path through it. The largest groups by register pair are
``u_minima.running`` to ``u_minima.update_set`` (348 cells), ``u_minima.old_set`` to ``minus_old`` (300, capture
39.9 ps later at SS on average), the loader's ``partial`` to ``entry`` (191) and ``u_failure.acc`` to
``acc_operand`` (175).

.. table:: Hold cells at SRAM inputs by macro, release 1.2

   =====================  =====  ========================================================
   macro                  cells  clock pins before the median register at SS, clock tree stage
   =====================  =====  ========================================================
   posterior 2            311    39.9 to 41.9 ps
   posterior 0            243    33.5 to 40.5 ps
   posterior 1            160    48.7 to 50.7 ps
   variable-to-check 1    84     42.4 to 43.9 ps
   variable-to-check 0    10     44.0 to 46.2 ps
   posterior 3            16     70.6 to 71.7 ps
   variable-to-check 3    1      65.2 to 67.8 ps
   variable-to-check 2    0      67.7 to 69.9 ps
   sign                   0      136.7 to 138.7 ps
   trapping set           0      134.4 ps
   =====================  =====  ========================================================

The five late macros are fed from the net below ``clkbuf_1_0_0_clk_regs``, three levels above their nearest leaf
buffer, and the five early ones from ``clkbuf_1_1_0_clk_regs`` or the gate tree. At FF their late clock arrives
258 to 274 ps, against 232 to 257 ps early (means by macro) at the launching registers, so the 50 ps hold of the macros' views
comes on top of about 30 ps of skew.

Not measured
------------

* Why the tree builder's balancing left the decision columns up to 64 ps after the branch it balanced them to was
  not traced in its code.
* Release 1.1.1's clock stages and hold paths were not measured again; the comparison rests on its record.
