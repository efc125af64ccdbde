Hold 1 to 5: hold buffers cut at their cause, judged at global route
=====================================================================

Release 1.0 holds 10,860 hold buffers (``runs/analysis-1.rst``). Its measurements named three causes, and these
runs change each of them and judge the count at global route, with the flow's stages from the clock tree on.
Runs hold-1 and hold-2 start from the stitched database of release 1.0.1 (run signoff-5, the same database as
release 1.0) at 8 and 6 threads; hold-3 runs the whole flow from synthesis at 8 threads with the smaller core
that hold-2's count called for, and hold-4 runs the clock tree and global route stages again on hold-3's stitched
database with the macro clock fed one level higher. Nothing here was routed in detail; the detailed route and the
ECO stage of the changes are release 1.1's own run.

Changes
-------

* **Macro clock pins.** Each SRAM clock pin hung on a ``BUFx4`` of its own, fed from the net of the nearest leaf
  buffer. It drove the pin's 25 fF with 105 ps of slew at SS and clocked the macros 28 to 65 ps after the mean
  flop, while the macros' views ask for 50 ps of hold on every input: 4,476 hold buffers stood in front of SRAM
  inputs. hold-1 makes that buffer a ``BUFx12f``; hold-2 and hold-3 also feed it from the net one level above the
  leaf buffer's input, and hold-4 two levels above (``flow/cts.tcl``, MACROS ON THE REGISTER TREE).
* **Scan order.** The stitching stage orders each chain by clock gate and location before the tree exists, so a
  hop often joined flops of two leaf buffers. The typical hop kept about 11 ps at FF without its hold buffer, and
  the clock tree stage's 15 ps margin gave it one. The clock tree stage now stitches chains 0 to 6 again once the
  tree is legalized and before any repair (``flow/scan_order.tcl``): the flops of one leaf net in sequence, the
  leaf nets of one branch in nearest-neighbour order, and a leaf net whose flops are clocked more than 2 ps later
  at FF (early arrival, derated) than the current one costs 4 um a ps of distance. Branches follow from west to
  east as before, the member set, the lengths and the rule that no chain ends on a synchronizer stage are kept,
  and the pclk chain keeps its order. The listing is written by the clock tree stage.
* **Margins.** Hold was repaired in one pass at 15 ps (clock tree stage, placement estimate) and 10 ps (global
  route stage). Each stage now repairs functional endpoints first, with every ``SI`` pin under a hold false path,
  then every endpoint with ``scan_en`` released. Functional margins are 12 ps at both stages, the 99th percentile
  of release 1.0's functional loss from global route to detailed route (12.2 ps); scan margins are 9 ps at the
  clock tree stage, the 99th percentile of the scan hops' placement-estimate error (8.5 ps), and 5 ps at global
  route, their 99th percentile from global route to detailed route (4.0 ps).

Not changed: the delay cells stay on the don't-use list (their tables end at 23 fF, where the SS output slew is
about 400 ps against 320, and the kit's own list names them for hard pin access); the gated branches' balance
(the decision columns' gates stay up to 70 ps late at SS, behind the tree builder's delay buffers); the ECO
stage's 10 ps margin.

Counts
------

Hold cells by class, counted with the classification of ``scripts/analysis/hold_cells.tcl`` (every ``hold<N>``
instance and kit delay cell, followed to its end pins) in a session without timing, since the stage databases
have no SPEF. "SRAM end" counts cells with at least one SRAM data input among their ends.

.. table:: Hold cells after the clock tree and global route stages

   ==============================  =========  ===========  =========  ========  ======  ==========  =====
   run                             stage      scan only    both       funct.    total   area um2    SRAM end
   ==============================  =========  ===========  =========  ========  ======  ==========  =====
   release 1.0.1 flow (signoff-5)  4_2_cts    3,350        1,352      5,178     9,880   720.3       2,281
   hold-1                          4_2_cts    197          0          4,641     4,838   352.7       1,727
   hold-2                          4_2_cts    191          0          3,235     3,426   249.8       801
   release 1.0.1 flow (signoff-5)  5_1_grt    3,392        1,415      5,610     10,417  759.4       2,331
   hold-1                          5_1_grt    205          0          6,125     6,330   461.5       1,840
   hold-2                          5_1_grt    203          0          4,079     4,282   312.2       828
   hold-3 (smaller core)           5_1_grt    226          0          4,717     4,943   360.3       1,298
   hold-4 (smaller core)           5_1_grt    221          0          3,410     3,631   264.7       624
   hold-5 (release 1.1's flow)     5_1_grt    224          0          2,512     2,736   199.5       156
   ==============================  =========  ===========  =========  ========  ======  ==========  =====

The repair's own lines undercount what the global route stage's database gains:
hold-1's two passes there report 830 and 8, while the classified count grows by 1,492, as release 1.0's stage
reported 359 for 537.

* The scan hops' buffers fell from 4,742 (both classes) to about 200. After the new order 1,509 of the 12,304 hops
  join two leaf nets, 83 of them to a leaf clocked more than 2 ps later at FF, and the longest hop is 149.3 um (a
  branch boundary). The clock tree stage found 170 shift hops under the 9 ps margin in hold-1 and 165 in hold-2.
* With the ``BUFx12f`` alone (hold-1), the macro pins arrived 0 to 33 ps after the median register at SS on the
  placement estimate (384.5 ps); fed one level up (hold-2), 5 to 36 ps before it (349.0 to 379.5 ps, early at FF
  181.9 to 207.0 ps against 198.9 ps). The cells with an SRAM end fell from 2,331 to 1,840 and to 828.
* On the smaller core (hold-3, a new placement) the same settings gave more functional buffers than hold-2
  (4,717), 1,298 of them with an SRAM end. Fed two levels up (hold-4), the macro pins arrived 22 to 42 ps before
  the median register at SS (392.2 ps), and the trapping-set macro 115 ps before it (276.7 ps), since its feed
  lies high in the tree near the south-east corner. The cells with an SRAM end fell to 624 and the functional
  ones to 3,410. The worst SRAM write at global route kept +204.3 ps of setup (+141.7 ps in hold-3), and the
  worst SRAM input hold +11.5 ps.
* The rest of the functional buffers sit on paths between flops, spread over the logic: 260 end at the bias
  injector's skid buffer and 141 at its current index in hold-1, the rest at gate inputs of many units.

Timing at global route, after the stage's repair (global route estimate, both corners):

=============================  ===========  ==========  ========  ===========
run                            setup worst  hold worst  overflow  utilization
=============================  ===========  ==========  ========  ===========
hold-1                         +50.6 ps     +5.2 ps     0         53.18%
hold-2                         +49.8 ps     +5.6 ps     0         52.57%
hold-3                         +71.1 ps     +5.3 ps     0         53.68%
hold-4                         +39.5 ps     +5.0 ps     0         53.29%
hold-5                         +42.2 ps     +6.3 ps     0         53.02%
=============================  ===========  ==========  ========  ===========

hold-4's worst setup path is ``cap_tready`` into the enable of clock gate ``_93310_``, whose ``CLK`` arrives at
342.4 ps at SS; the port's input delay counts from the reference register that the constraints' helper picked when
the stage read them, ``u_decoder.g_lane[10].u_lane.u_decisions.decisions[33]``, at 438.3 ps. In hold-3 the helper
picked ``u_loader.weight_slot[1][10]`` at 395.1 ps and the path kept +78.8 ps. The late register is a decision
column, whose gates stay late (Not changed, above); the change of the macro feed moved the register tree's arrivals
and with them the helper's choice. Release 1.1 is signed off with the helper's choice on the routed database.

Utilization is ``scripts/check_outline.tcl``'s figure (cells, taps and macros over the core) on the global route
database; release 1.0.1's global route database gives 54.73% in the same core. With hold-2 the block would have
routed under 53%, so ``flow/floorplan.tcl`` now sizes the core for a growth of 1.23 over the synthesized cell area
(hold-2: 1.227 at global route) instead of 1.25. That takes the core from 221.4 x 112.32 um to 221.4 x 110.16 um,
one step of eight rows lower at the same width, pin order and macro row.

Runtimes at 8 threads (hold-1): clock tree stage 191 s, global route stage 509 s; hold-2 at 6 threads 190 s and
457 s; hold-3 from synthesis to global route about 25 minutes at 8 threads (clock tree 187 s, global route 444 s);
hold-4 205 s and 336 s.

Decision
--------

Release 1.1 takes hold-4's settings on the smaller core: the ``BUFx12f`` macro clock buffer fed two levels above
the leaf buffer, the scan order by leaf net and the split margins. At global route it holds 3,631 hold buffers
(264.7 um2) against 10,417 (759.4 um2) in release 1.0.1's flow, 221 of them on scan hops against 4,807. The
functional class, 3,410, is above half of release 1.0's final 6,017. The ECO stage adds its own on extracted wires.

A first attempt at hold-1's clock tree stage, not counted above, named the scan inputs for the hold false path by
their database names, of which OpenSTA found only those without brackets, and scaled the leaf arrivals in the scan
order by 1e12, so that any later leaf was refused at once; it gave 4,760 hold buffers at that stage and hops up to
196 um. The scripts now take the ``SI`` pins from OpenSTA's own cell query and the arrivals in the constraints'
unit.

Hold-5, after release 1.1
-------------------------

Release 1.1 (run signoff-6, ``runs/release-1.1.rst``) left the functional-only class at 3,506 cells, 58% of release
1.0's, 1,298 of them at SRAM inputs. Its own global route equalled hold-4's exactly (3,631 hold cells), and its
sign-off setup was +74.6 ps at SS, so the port path that hold-4 showed at +39.5 ps on the stage's estimate is not
binding at sign-off. Run hold-5 repeats the clock tree and global route stages on release 1.1's stitched database
(commit ``8f4553e``, 6 threads) with the macro clock fed three levels above the leaf buffer. The macro pins then
arrived 37 to 71 ps before the median register at SS (395.9 ps), the trapping-set macro 167 ps before it; the
clock tree stage inserted 2,316 functional and 221 scan hold buffers, and at global route the functional class
held 2,512 cells, 156 of them with an SRAM end. The worst SRAM write kept +204.2 ps of setup and the worst SRAM
input hold +12.1 ps; the worst path overall is the same port path into ``_93310_/ENA`` at +42.2 ps. Runtimes:
clock tree stage 243 s, global route 392 s.

Hold-5 was then routed in detail and through the ECO stage with release 1.1's scripts (8 threads): detailed route
2,578 s with no marker left, routed setup +57.7 ps and hold +5.3 ps on the extracted wires at both corners, 13 pins
over the slew limit; the ECO stage added 170 hold buffers and routed clean in its first pass (1,429 s), ending at
+57.5 ps setup and +9.9 ps hold on its own extraction. Counted after the ECO stage with the same classification
(no timing): 302 scan only, 0 both, 2,604 functional only (189.8 um2, 43.3% of release 1.0's 6,017), 2,906 in all
(211.8 um2, 26.8% of 10,860), 157 with an SRAM end. Hold-5 was not run through the final stage or sign-off, so
its figures are the flow's own; ``flow/cts.tcl`` now feeds the macro clock three levels up for the next release.

Release 1.1.1 (run signoff-7, ``runs/release-1.1.1.rst``) built hold-5's setting from a fresh clone of commit
``d708abd`` at 8 threads. Its stitched database equals release 1.1's, and its clock tree, global route, detailed
route and ECO stages gave hold-5's counts and slacks exactly; through the final stage and sign-off it kept
2,604 functional-only hold cells (43.3%) with +78.7 ps setup and +3.3 ps hold at sign-off.
