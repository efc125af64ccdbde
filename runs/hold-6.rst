Hold 6 to 9: the clock tree of release 1.2, judged at the clock tree stage and global route
===========================================================================================

Release 1.2 missed release 1.1's hold-buffer target in its functional-only class (3,596 cells against at most
3,008). ``runs/analysis-2.rst`` measured two causes on its database: the tree builder balanced every branch to the
1,920-register gate of the minima's held set and overshot, so the registers were clocked 65 ps later than in
release 1.1.1 and each path between two branches carried more derated clock path; and five macros were clocked
only 33 to 51 ps before the median register, which took 808 hold cells at their inputs. These runs change the
clock tree stage (``flow/cts.tcl``) and run it and the global route stage on release 1.2's stitched database
(``4_1_stitch.odb`` of run signoff-9), each in a build folder and work tree of its own outside the repository.
Nothing but ``flow/cts.tcl`` differs from commit ``784de15``.

Counts are the tool's own: the ``RSZ-0032`` line of each stage's functional hold pass (the scan pass is not
counted), so the figure at global route is the clock tree stage's cells plus the global route stage's; no hold
cell is removed between them. Setup is the stage's last ``worst slack max`` on its own estimate, and the register
median is the clock tree stage's ``Register clock pins`` line (late at SS, placement estimate).

.. table:: Runs on release 1.2's stitched database

   ===========  ================================================  ========  ==========  ==========  ==========
   run          clock tree stage                                  median    functional  functional  setup after
                                                                  register  at the      at global   global
                                                                  ps        tree stage  route       route, ps
   ===========  ================================================  ========  ==========  ==========  ==========
   signoff-9    release 1.2 (from its logs)                       452.4     2,745       3,346       +31.9
   tree-1       tree builder's delay buffers removed, every       stopped   3,873       stopped
                branch raised to the latest by BUFx4 chains
   tree-2       tree-1 with the wide gates cloned                 stopped   2,968       stopped
   tree-3, -4   gates moved onto the register tree                756.5     stopped     stopped
   hold-6       wide gates cloned                                 397.1     2,577       3,073       +39.0
   hold-7       macro clock pins under 65 ps fed one level up     452.4     2,431       2,866       +31.4
   hold-8       hold-6 and hold-7 together                        397.1     2,165       2,729       +32.6
   hold-9       hold-8 with gates of over 150 registers cloned    378.4     2,692       stopped
                in groups of 120
   ===========  ================================================  ========  ==========  ==========  ==========

Runs at 4 threads (tree-1 to tree-4, hold-7, hold-8) or 6 (hold-6, hold-9). Global route took 1,094 to 1,342 s,
with no overflow left in hold-8.

What each run showed
--------------------

* **tree-1, tree-2.** The tree builder's 51 delay buffers were taken out after the tree was built, and each
  branch was then raised towards the latest branch's mean arrival with ``BUFx4`` cells in front of its gate
  (and of the register tree's root buffer ``clkbuf_regs_0_clk``). Two earlier versions of this script were stopped:
  one put the register tree's chain in front of a buffer that also fed the gate tree, so every pass raised all
  branches; the next rounded each count to the nearest buffer of an assumed 17 ps, where a ``BUFx4`` in a chain
  measured about 27 ps, so every pass raised the latest branch again. With counts rounded down and the target held
  at the first pass's latest branch, the functional pass needed 3,873 (tree-1) and 2,968 (tree-2) hold cells,
  against 2,745. A chain of its own in front of each gate is clock path that no other branch shares, where the
  tree builder's delay buffers are shared by groups of gates; balancing so adds derated clock path to every
  cross-branch path. ``-delay_buffer_derate`` 0.0 and 0.5 left the tree builder's delay buffers unchanged (51 and 39
  inserted, the same as without the option).
* **tree-3, tree-4.** Each gate was moved from the gate tree onto the register tree, at the level of its nearest
  leaf buffer's chain that left room for its own subtree, so that a gated and an ungated register would share clock
  path. The 109 gates hung on the register tree's top nets loaded them with their wires: the stage from
  ``clkbuf_regs_0_clk`` to ``clkbuf_0_clk_regs`` grew from 17 to 77 ps and the next to 110 ps, and the median
  register came to 756.5 ps in tree-4. Stopped.
* **hold-6.** Cloning the two gates of more than 300 registers (the held set's 1,920 in eight groups of 240, four
  lanes each; the running minima's 480 in two) took the median register from 452.4 to 397.1 ps and cut the tree
  stage's functional hold cells by 168 and those at global route by 273.
* **hold-7.** Feeding each macro clock pin that the estimate clocked under 65 ps before the median register one
  level higher (ten pins of posterior macros 0 to 2 and variable-to-check macros 0 and 1) clocked them 52.4 to
  88.6 ps before it. The moved buffers' wires on the net above slowed the others: posterior macro 3 and variable-to-check
  macros 2 and 3 went from 65 to 72 ps before the median to 52 to 58 ps. 480 fewer functional hold cells at global
  route.
* **hold-8.** Both changes: 2,165 functional hold cells at the tree stage and 2,729 at global route, 617 fewer than
  release 1.2 and 217 over release 1.1.1's 2,512 at the same stage. The macro pins came 60.7 to 97.5 ps before
  the median register, the sign and trapping-set macros 157.0 to 171.3 ps. Setup after the tree stage +49.8 ps and
  after global route +32.6 ps (release 1.2: +39.6 and +31.9).
* **hold-9.** Cloning every gate of more than 150 registers in groups of 120 (37 clones) took the median register
  to 378.4 ps but needed 2,692 functional hold cells at the tree stage: paths inside a split branch, such as the
  loader's FIFO entries, became paths between two branches. Stopped.

Hold-8's setting is in ``flow/cts.tcl`` from commit ``c465faf``. Its clock tree and global route databases were
taken over by release 1.3's build folder, whose detailed route and later stages ran at 8 threads with ``make gds``.
