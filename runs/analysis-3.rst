Analysis 3: the hold cells that rose in release 1.3
===================================================

Release 1.3 (run signoff-10) cut the functional-only hold cells from release 1.2's 3,596 to 2,792, but two groups
rose against release 1.2: the failure unit's flop-to-flop cells from 738 to 1,060, and the cells on paths from SRAM
outputs from 1 to 101 (``runs/release-1.3.rst``, Hold buffers). Neither was traced at that release. ``make
analysis`` ran on release 1.3's database and its sign-off run's parasitics; the figures below come from its
outputs (``clock/clock_SS.tsv``, ``clock/clock_FF.tsv``, ``clock/clock_summary.txt``, ``hold_cells/hold_cells.tsv``),
set against the same files of ``runs/analysis-2.rst``'s run on release 1.2, from sign-off's SS hold report
(``timing/func/SS/hold.rpt``) and from the clock tree stage's log.

Summary
-------

* The failure unit: the registers behind the clock gate ``_93001_`` (``acc_operand``, ``failures_operand``,
  ``frames_operand``, ``bit_errors_operand``, ``addend_operand``: 288 registers, too few to be cloned) were clocked
  from 8 ps before to 3 ps after the registers that load them in release 1.2, and 4 to 17 ps after them in release
  1.3 (early arrivals at FF, means by register group). Their paths are plain copies with little or no logic, so
  every picosecond that the capture register comes later needs a hold cell's delay. With the widest gate cloned,
  the tree builder balanced to a lower branch: the ungated tree fell from 455.3 to 388.7 ps at SS (mean, late),
  and ``_93001_``'s branch less, from 435.0 to 395.1 ps.
* The SRAM outputs: the trapping-set macro ``u_bias.u_tset`` now hangs on the net of ``clkbuf_1_1_0_clk``, one
  buffer below the root, and its clock pin arrives 185.7 ps before the bias registers that it feeds at SS (release
  1.2: 140.4 ps). Its read data go straight into ``u_bias.next_index`` and ``next_used``, so hold binds there at
  SS, where the macro's clock-to-output (196.2 ps, a typical view under the SS derate) barely covers the lead; the
  repair's 97 cells leave those paths 13.8 ps of hold at SS (sign-off's worst) and a median of 108 ps at FF. The
  macro was not moved by the 65 ps rule of ``flow/cts.tcl``: it was already 170 ps ahead at the clock tree stage.
  It moved because the stage hangs each macro three buffers above its nearest leaf buffer of the ``clk`` net, and
  the walk counts the tree builder's delay buffers and the stage's gate delay buffers as buffers. In release 1.2 the
  three steps above the trapping-set macro's leaf were delay buffers of a chain of five, so it hung below
  ``delaybuf_12_clk``; in release 1.3, whose gate tree has shorter chains, they end on ``clkbuf_1_1_0_clk``.

What was run
------------

``make analysis`` at commit ``d66e8d5`` in a clone whose build folder was release 1.3's (run signoff-10's
``build/flow`` and ``build/signoff_full``), at 4 threads, one session at a time, 50 min 40 s: two clock branch
sessions, four worst-path sessions, the clock summary, the stage-slack and wire-parasitic sessions, the hold-cell
count with its timing at FF and the cell kinds. Every session exited 0, and the counts equal those of
``runs/release-1.3.rst`` (3,061 hold cells; 62,470 cells by kind). Release 1.3's sign-off run signoff-11, a rebuild from an empty build folder
(``runs/release-1.3.rst``), gave the same databases as signoff-10 byte for byte but for the global route database,
whose DEF and route guides are the same, so these figures hold for both. The tables were computed from the listings by short Python
reads that group registers by name with bit indices removed; those reads are not kept in the repository.

The failure unit
----------------

.. table:: Functional flop-to-flop hold cells of the failure unit by register group, with the mean early clock arrival at FF of the capture group minus the launch group

   ================================================  ===========  =====  ==========  =====  ==========
   launch to capture                                 branches     1.2    1.2 skew    1.3    1.3 skew
   ================================================  ===========  =====  ==========  =====  ==========
   ``acc`` to ``acc_operand`` (both kinds)           ungated to   175    -5.4, -4.3  326    +7.9, +8.4
                                                     ``_93001_``
   ``acc_sum`` to ``acc``                            ``_93005_``  112    +1.6        117    +6.9
                                                     to ungated
   ``linear_weight`` to ``addend_operand``           ``_93006_``  96     -1.5, -0.6  132    +3.7, +4.9
   (both kinds)                                      to
                                                     ``_93001_``
   ``failures`` to ``failures_operand``              ungated to   85     +2.7, +2.5  134    +16.9, +16.6
                                                     ``_93001_``
   ``frames`` to ``frames_operand``                  ungated to   69     -0.6, -0.5  122    +13.1, +13.2
                                                     ``_93001_``
   ``bit_errors`` to ``bit_errors_operand``          ungated to   48     -7.9, -7.0  104    +7.1, +8.0
                                                     ``_93001_``
   ================================================  ===========  =====  ==========  =====  ==========

"Both kinds" counts the plain and the synchronously cleared registers of one name together; the skews are given
for each. These six groups hold 585 of release 1.2's 738 cells and 935 of release 1.3's 1,060 (area 53.80 against
77.27 um2 for the whole unit). In release 1.3, 858 of the unit's cells came in at the clock tree stage, 194 at
global route and 8 in the ECO stage (release 1.2: 563, 106 and 69). Their paths keep a median hold slack of
27.5 ps at FF (release 1.2: 20.9 ps).

At SS (late, means) the ungated tree arrives at 388.7 ps and ``_93001_``'s registers at 395.1 ps, against 455.3
and 435.0 ps in release 1.2 (``runs/analysis-2.rst``). The gate ``_93001_`` has 288 registers, under the clone
step's threshold of 300, so it kept one branch while the register tree above it was rebalanced.

The SRAM outputs
----------------

.. table:: Hold cells on paths from SRAM outputs, by stage

   ================================================  ===========  ==============  ===========
   path                                              clock tree   global route    ECO
   ================================================  ===========  ==============  ===========
   ``u_tset`` to ``u_bias.next_index``               55           37              0
   ``u_tset`` to ``u_bias.next_used``                1            4               0
   ``u_sign`` to a lane's ``sign_old``               2            0               2
   ================================================  ===========  ==============  ===========

Release 1.2 had one such cell (from its ECO stage). Clock arrivals at SS (late, means) and FF (early, means):

=================================  ================  ================  ================  ================
clock pins                         1.2 SS            1.3 SS            1.2 FF            1.3 FF
=================================  ================  ================  ================  ================
``u_tset`` clock pin (late)        287.1             197.8             191.1             137.2
``next_index``, ``next_used``      427.5             383.5             223.0             196.9
``u_sign`` read clock (late)       285.3             207.0             189.0             145.7
lanes' ``sign_old``                458.5             390.3             242.9             203.4
=================================  ================  ================  ================  ================

Sign-off's SS hold report gives the trapping-set path in full: the macro's clock runs ``clk``,
``clkbuf_0_clk``, ``clkbuf_1_1_0_clk`` and ``clkbuf_macro_u_bias_u_tset_u_macro_clk`` to the pin at 171.2 ps
(early), the macro's ``rd_out[9]`` follows 196.2 ps later, and one hold buffer brings the data to
``next_index[0][9]`` at 399.6 ps, against a capture clock of 389.0 ps through ``clkbuf_1_1_0_clk``, three delay
buffers, ``clkbuf_leaf_7_clk``, two more delay buffers and the gate ``_66065_``: slack +13.8 ps. In release 1.2 the
macro's buffer hung below ``clkbuf_1_1_0_clk``, ``clkbuf_leaf_3_clk``, ``delaybuf_11_clk`` and
``delaybuf_12_clk`` (233.6 ps at the buffer's output at SS). The worst hold path of release 1.3 at SS, +13.2 ps,
is the sign macro's read data into lane 30's ``sign_old``, whose read clock also hangs on ``clkbuf_1_1_0_clk``.

The clock tree stage's log has both macros well ahead before any move (trapping set 226.7 ps late at SS against
a register median of 397.1 ps, sign 239.0 and 241.0 ps), so neither was raised by the 65 ps rule; the rule raised
only the posterior and variable-to-check pins that it lists.

The stage's walk was repeated on each release's final database by a scratch OpenROAD session with the stage's own
``leaf_buffers`` procedure, leaving out the macros' own buffers. For the trapping-set macro the nearest leaf of the
``clk`` net is ``clkbuf_gate_delay_164434`` (32.7 um away) in release 1.3, and the three buffers above it are
``clkbuf_gate_delay_154433``, ``clkbuf_leaf_4_clk`` and ``delaybuf_16_clk``, whose feed is the net of
``clkbuf_1_1_0_clk``, where the macro hangs. In release 1.2 the nearest leaf is ``clkbuf_gate_delay_74425`` and the
three above it are ``delaybuf_15_clk``, ``delaybuf_14_clk`` and ``delaybuf_13_clk``, whose feed is the net of
``delaybuf_12_clk``, where it hung. For the sign macro the walk does not reproduce on either final database: its
nearest leaf there is a register-tree leaf, while its buffer hangs on the gate tree, so the leaf that the stage
found before later moves of leaf buffers is not known.

Not measured
------------

* No layout was made with the trapping-set and sign macros hung lower, or with ``_93001_`` cloned or balanced
  apart; the cell counts that such a change would save are not known.
* The hold slack of the 101 SRAM-output paths at SS was read for the worst paths of sign-off's report only, not
  path by path.
* Why the tree builder left ``_93001_``'s branch 6 ps after the ungated tree at SS was not traced in its code.
