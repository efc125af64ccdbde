Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it and
recomputing its budgets. A second reading of the plan added cases 15 to 20. The changes that those cases brought
were reviewed again in the same way, against the requirements and the specification alone, which added cases 21 to
28. A reading of the release 1.0 hand-off set against the integration notes added case 29, and the review of the
plan for release 1.1 (fewer hold cells at their cause) cases 30 to 34. The measurements of release 1.2's database
(``runs/analysis-2.rst``) added case 36. Every case below held
for the plan or the release as it then stood, and the specification carries the fix or the stated
behaviour. The last column names the testbench run or flow run that
shows the fix; the bench runs are listed in the testbench section of the README.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A loader FIFO of 2G words is too small. The write port is free 7 cycles in each 71-cycle layer while four
       generators make 8.9 words, so on one-iteration frames the generators stall about 15 cycles a layer and the
       next frame's half is full only at about cycle 557 against the 512-cycle bound.
     - serious
     - FIFO depth from a cycle model of the write port: 7, 14, 25 and 40 words for G = 3 to 6. A frame may start
       once all its words are generated, with the FIFO draining ahead of the reads.
     - sustained workload, ``frame_excess_cycles``
   * - 2
     - Measuring the frame time between record arrivals fails on a correct engine, because one frame's idle time
       is charged to the next (796 cycles against 672 for a 1-iteration frame followed by a 2-iteration one).
     - serious
     - Each record carries its decode start stamp, and the figure compares start-to-start intervals with
       max(ceil(2048/G), 296 I + 80) of the earlier frame.
     - sustained workload with iteration counts 1, 2 and 16
   * - 3
     - The speculative next iteration leaks into the next frame: its layer-0 minima become final after the next
       frame has started and set a valid flag with old values.
     - serious
     - Every effect of the speculative pass is cancelled when decoding stops, and each frame starts with all valid
       flags clear.
     - back-to-back frames after a stop by the syndrome rule, compared with the model
   * - 4
     - Ports keep handshaking for up to three edges after a reset pin falls, so beats are taken and then dropped,
       and an APB write completes that the reset then erases.
     - serious
     - Each domain's handshake outputs are gated by the same reset that clears its logic, so no port takes a
       transfer while the logic behind it is in reset. The edges between the pin and that reset are specified
       (case 16 makes the assertion synchronous).
     - each reset alone in mid-traffic, and the four-state reset simulation
   * - 5
     - An APB reset alone changes the configuration under a running frame (a 16-iteration limit falls to its default
       and a 4-bit count wraps), and write refusal on one flag lets writes through around RUN changes.
     - serious
     - The core copies the configuration at run start and uses only its copy until idle. Writes are refused while
       RUN or the synchronized BUSY flag is set.
     - APB reset during a 16-iteration frame; configuration writes right after RUN is set and cleared
   * - 6
     - Toggle crossings lose phase when one side is reset alone, so a command is replayed (a counter clear wipes the
       accumulator).
     - serious
     - Both ends of every handshake pair are reset by either reset (extended by case 17).
     - each one-sided reset with a command in flight
   * - 7
     - The plan's own stage table gives a 71-cycle layer, not 72.
     - minor
     - Figures restated: 71 cycles a layer, 284 an iteration, 7 free write cycles a layer.
     - ``layer_cycles`` in the sustained workload
   * - 8
     - The minima count left out the running set. A search in place in the stored set changes min1 and the index
       while later columns still need the old values for R_old.
     - minor
     - A fifth running set per lane, copied into the layer's set at T+4.
     - model comparison from iteration 2 on
   * - 9
     - The first frame after a restart used the old settings, and a run request during an open load packet started
       on a partly loaded table.
     - minor
     - A stop discards the next frame's data and the prefetched set, and a run start clears the FIFO. A run request
       waits for the open packet's ``load_tlast``.
     - stop, reconfigure and restart; run request in mid-packet
   * - 10
     - The last generation step was undefined where G does not divide 2048.
     - minor
     - Generators with no bit left hold their state, so a frame's noise takes ceil(2048/G) steps.
     - model against RTL at the chosen G over several frames
   * - 11
     - 54% utilization applied at synthesis gives about 61% once scan, hold buffers, taps, the tree and repair are
       added.
     - serious
     - 54% is the routed design's. The core is sized from the synthesized area plus about 25% growth.
     - placement and route run records
   * - 12
     - With ``u_sign`` between lane groups 1 and 2, the lane stripe grows to 144 um and the east reaches 94%
       density.
     - serious
     - ``u_sign`` sits at the east end of the macro row.
     - density map and congestion of the first placement
   * - 13
     - The macros' Liberty clock power already exceeds the 3 mW and 2 mW of the requirement, so adding those
       figures on top counts them twice.
     - minor
     - The drop analysis counts at least the required figure for each macro, topped up where the clock is gated.
     - power and ir checks of the first full sign-off run
   * - 14
     - A registered ``cap_tready`` or ``res_tready`` repeats a beat.
     - minor
     - Output data registers advance on the pin's ready directly. The fan-out is budgeted at about 300 ps.
     - back-pressure runs; port timing in ``func``
   * - 15
     - The plan's stopping rule runs past a zero syndrome. A frame whose last wrong bit is corrected in layer 2 of
       iteration 2 goes on, can be turned back into a failure in iteration 3, and takes 916 cycles against 672.
     - serious
     - A 128-bit syndrome is kept as H times the hard-decision register, updated by every changed decision, and
       decoding stops at the first iteration end with a zero syndrome.
     - model comparison of every frame's iteration count; frames that stop by the syndrome rule
   * - 16
     - An asynchronous reset assertion reaches the D logic of running flops at different times, so two flops of a
       toggle synchronizer can disagree for a cycle and the core executes a command that nobody issued.
     - serious
     - Each reset synchronizer adds two plain flops, so assertion is synchronous as well as release, and only that
       output resets logic and gates ports.
     - APB reset alone with a command toggle at 1 while the engine decodes
   * - 17
     - A core reset shorter than a ``pclk`` period replays commands, because the core end leaves reset before the
       APB end has been cleared.
     - serious
     - A reset handshake holds each side's crossing ends in reset until the other side has cleared its own ends and
       left reset.
     - core reset of 3 ns and APB reset of 3 ns with a command in flight
   * - 18
     - After a core reset the retained RUN bit restarts the engine, even on a half-loaded set table.
     - serious
     - A core reset also clears ``CTRL.RUN``. The engine stays idle until software sets it again.
     - core reset during a load packet and while running
   * - 19
     - A restart requested before the engine is idle is lost: the request rises in mid-frame, and no further rise
       comes once the engine is idle.
     - serious
     - A fall of the run request is latched as a stop that always completes. Once idle, the engine starts whenever
       the synchronized request is high.
     - restart requested before the engine is idle
   * - 20
     - The noise of a second run depends on when the first was stopped, since the generators continue from wherever
       stall timing left them.
     - serious
     - Every run start reloads all generators from ``SEED`` and clears the FIFO, and the model does the same.
     - stop and restart compared with a fresh run from the seed
   * - 21
     - SEED bits 0 and 8 never reached the samples: the first component's recurrence drops its low bits and the
       forced bit 8 hides one more, so SEED and SEED^1 gave identical runs.
     - serious
     - The second and third components take SEED rotated by 11 and 22 bits.
     - model self-test: each seed bit changes the first frame
   * - 22
     - A command written in the first access after an APB reset could meet crossing ends still held in reset and be
       lost, or leave its pending bit set.
     - serious
     - The APB ends follow the synchronized request, which the core raises again as soon as it has dropped it, so
       at the 10:1 clock ratio they are free as the APB domain leaves reset, or one ``pclk`` cycle later after a
       ``preset_n`` pulse that no rising ``pclk`` edge sees. Any access made while they are held is refused through
       STATUS.CORE_RESET.
     - no test. The APB reset run's first accesses after each reset read ID, SEED and STATUS, which CORE_RESET
       does not refuse.
   * - 23
     - "Cancelled and never executed" cannot hold for a command that the core has already executed when the reset
       arrives.
     - minor
     - The interface states that such a command runs at most once, before the reset or never.
     - one-sided resets with commands in flight
   * - 24
     - The core reset clears the snapshot registers two or three ``pclk`` cycles before the APB side sees the reset,
       so a read in that window returns zeros or a mix without an error.
     - minor
     - The snapshot registers are cleared only once the reset handshake shows the APB ends held, where every read of
       them is refused, so a read returns the held snapshot whole or completes with ``apb_pslverr``.
     - the ``reset_reads`` run's SNAP reads in the first and second ``pclk`` cycles after ``rst_n`` falls, each
       word at two reset widths
   * - 25
     - The reset handshake's wording allowed two readings, a deadlock and a replay after a short core reset.
     - minor
     - The specification writes out the request and acknowledge rules step by step.
     - 3 ns core and APB resets with commands in flight
   * - 26
     - A restart before idle from an unchanged SEED repeats the frames of the last run, and the counters add them
       again.
     - minor
     - Stated: software changes SEED between runs whose frames must be independent.
     - restart run
   * - 27
     - A domain may leave reset at the fifth edge after the pin rises, not the fourth, when the rise meets the first
       flop's recovery window.
     - minor
     - Wording corrected.
     - reset runs with an access in the first cycle after release
   * - 28
     - The stop's flush list named only the FIFO and the packer, while stages between the generators and the FIFO
       still hold samples of the discarded frame. The FIFO depths also equal their peak occupancy, so a stall counted
       any later would cost frame time.
     - minor
     - A stop and a run start empty every stage from the generators up to the FIFO. Only a run start empties the
       FIFO, so at a stop the frame being decoded keeps its words. The noise path holds in the cycle in which a
       completed word would meet a full FIFO.
     - restart compared with a fresh run; ``frame_excess_cycles`` in the workload; the stops run at six
       generators (``make bench-g6``)
   * - 29
     - The hand-off constraints of release 1.0 were copies of the mode files. Those source the sign-off command's
       helper to pick each port delay's reference register, so they do not load at the chip. A port delay resolved
       to a number at one corner is wrong at the other, since the stream registers arrive about 375 to 396 ps late
       at SS and 194 to 206 ps early at FF.
     - serious
     - Each mode is written as OpenSTA holds it on the final database with the three corners loaded, so every port
       delay keeps its ``-reference_pin`` register and counts from that register's arrival at any corner.
     - ``make readback-sdc`` at SS and FF with the install hidden, and its bad input ``ports-FF-resolved_at_ss``
       (release 1.0.1)
   * - 30
     - Reordering the scan chains after the clock tree must keep hops local and choose a hop's direction where it
       crosses leaf nets. Hold binds at FF, with the 10 ps uncertainty and about 20 ps of OCV below the common
       point, so nominal SS arrivals would pick the wrong direction, and long hops gave signoff-2's slew misses.
     - serious
     - The clock tree stage stitches chains 0 to 6 again once the tree is legalized: flops of one leaf net in
       sequence, leaf nets in nearest-neighbour order, and a leaf clocked more than 2 ps later than the current one
       at FF (early, derated) costs distance. Repair then buffers long hops for slew. The member set, lengths and
       chain ends are kept.
     - runs hold-1 to hold-3 (scan-only hold buffers at global route from 3,392 to about 200); the shift simulation
       and the shift mode of release 1.1
   * - 31
     - The kit's delay cells (``HB1xp67`` to ``HB4xp67``) would cut the count without removing a cause. Their
       tables end at 23 fF, where the SS output slew is about 400 ps against 320, and the kit's list names them for
       hard pin access.
     - minor
     - Not used: they stay on the don't-use list with every ``xp`` cell, so no delay cell is placed and none can
       appear in the ECO stage.
     - the hold-cell count of release 1.1 (``make hold-cells``), which counts delay cells as hold cells
   * - 32
     - Hold margins set from a round figure, or judged at global route, do not show what detailed route and the
       ECO stage take: detailed route took 13.5 ps of hold in route-6 and 31 ps in route-1.
     - serious
     - Margins come from release 1.0's measured loss per endpoint at FF (12 ps functional, the 99th percentile from
       global route to detailed route; 9 and 5 ps on scan hops), and are judged on release 1.1's routed and ECO'd
       database against sign-off.
     - releases 1.1 and 1.1.1 (runs signoff-6 and signoff-7): ECO hold buffers and sign-off hold at every corner
       in both modes
   * - 33
     - A hold-cell target counted in one total can be met by moving cells between classes or by swapping buffers
       for delay cells.
     - minor
     - The target is counted as cells and as area, by class (scan hop only, scan and functional, functional only),
       by the committed counting script of release 1.0.1, with delay cells counted as hold cells.
     - ``make hold-cells`` on releases 1.1 and 1.1.1 against release 1.0 (``runs/release-1.1.rst``,
       ``runs/release-1.1.1.rst``)
   * - 34
     - The SRAM clock pins hung on a ``BUFx4`` each at the leaf level, 28 to 65 ps after the mean flop at SS, while
       the SRAM views ask for 50 ps of hold on every input: 4,476 hold buffers stood in front of SRAM inputs.
     - serious
     - The macro clock buffer is a ``BUFx12f`` fed above the leaf level, so the SRAMs are clocked before their flops.
       Write setup at global route kept +141.7 ps (run hold-3). Release 1.1.1 feeds it three levels up.
     - runs hold-1 to hold-3 and hold-5, releases 1.1 and 1.1.1 (runs signoff-6 and signoff-7)
   * - 35
     - A timing model with one clock-to-output arc an edge is optimistic for hold at the chip: it gives each output
       the latest arrival, so logic that receives an output sees the data later than the block can send it (up to
       166.3 ps at SS on ``res_tvalid`` in release 1.1.1). Its arcs also left out the block's derates, while the
       chip derated the model once more.
     - serious
     - Each corner has an early model (``read_liberty -min``) and a late model (``read_liberty -max``), whose arcs
       are the block's own earliest and latest figures with its on-chip variation inside, and the chip times them
       with a derate of 1.0 (integration notes, Timing models).
     - ``make readback-liberty`` at SS, TT and FF, with the interpolation bound of each arc and no optimistic arc
       over 1 ps, and its bad inputs (``make readback-liberty-bad``: the single-arc model as the early view, an
       early table 2 ps late)
   * - 36
     - The tree builder balances every branch to its latest. In release 1.2 that was the gate of the minima's held
       set, 1,920 registers across all 32 lanes, and its delay buffers overshot, so the registers were clocked
       448.6 ps late at SS (release 1.1.1: 383.5 ps) and every path between two branches carried more derated clock
       path; five macros were clocked only 33 to 51 ps before the median register. The functional-only hold cells
       rose to 3,596, over release 1.1's target of 3,008.
     - serious
     - The clock tree stage clones each gate of more than 300 registers by groups of about 240 in x, and feeds each
       SRAM clock pin clocked less than 65 ps before the median register one level higher (``flow/cts.tcl``). At
       global route the functional hold cells fell from 3,346 to 2,729 (run hold-8).
     - runs hold-6 to hold-8, release 1.3 (runs signoff-10 and signoff-11)

Checked and found sound in the first review: each macro port does at most one access a cycle; layer L+1 reads each
column one cycle after layer L writes it; the value and sign memory address separation; message and saturation
ranges; the capture bit order; SRAM read and setup timing (240 ps with derate); 392 south and about 107 west pins
fit on M5 and M4; the APB and scan budgets; about 300 nets against 630 tracks in a 10 um macro channel.
