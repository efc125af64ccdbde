Bench 5: tests for the stop, core reset and COMMAND strobe faults
==================================================================

Four faults of the RTL frozen at commit ``3913036`` were mended at commit ``745d0e6``: the loader emptied its FIFO
and head pointer at a stop or at the last frame of a FRAME_LIMIT run while the frame just taken still had words in
it, a SNAP read in the first ``pclk`` cycles after ``rst_n`` fell returned words being cleared without
``apb_pslverr``, STATUS showed both pending bits for one read as a core reset began, and a COMMAND write issued its
commands with ``pstrb[0]`` low. The bench passed on both, so we added a test for each and ran it on the frozen RTL
and on the mended one.

Tests
-----

- COMMAND strobes, appended to the config run after its last check. COMMAND is written with SNAPSHOT, CLEAR or
  both in the data and ``pstrb`` 1110, 0010, 0100 or 1000, at rest and while each command is pending. Every write
  must complete without ``apb_pslverr``, STATUS must show no pending bit right after it, and the counters and
  SNAP words must keep their values. A write with ``pstrb`` 0001 alone must still issue its command.
- reset_reads, a new run. For each of the seven SNAP registers, two failing frames (case ``snap_window``, which
  leaves every SNAP word nonzero) and a snapshot, then ``rst_n`` falls at a chosen phase after a ``pclk`` edge and
  a read of that register starts in the first, or in the second, ``pclk`` cycle after the fall. The read must
  return the held word or be refused. Fourteen phases from 0.6 to 9.4 ns and widths of 2.4 to 160 ns are used. The
  run then issues one SNAPSHOT, one CLEAR or both, waits for them to be answered and reads STATUS back to back
  through core resets of 1 and 200 ns, starting at either parity of the ``pclk`` edges. No read may show a pending
  bit.
- stops, a new run for six generators. FRAME_LIMIT runs of 2 to 6 one-iteration frames with heavy noise, each
  followed by two clean frames, then twelve runs stopped by a CTRL.RUN = 0 write that completes from 3 cycles before
  to 8 cycles after the start of frame 2 or 3. The bench times the stop from a held-back last load beat, since a run
  requested during an open packet starts a fixed number of cycles after its ``load_tlast`` beat, and it checks the
  offset again from the start stamp. Records and capture beats are compared bit for bit with the vectors of
  ``stops_noisy_g6`` and ``stops_clean_g6``, which ``tests/make_cases.py`` writes for six generators. The run fails
  unless stops completing -1 to 5 cycles after a frame's start were all seen.
- ``make bench-g6`` builds the same bench on a copy of the RTL with ``NUM_GENERATORS`` at 6 and runs the stops
  run there. At three generators the FIFO is empty whenever a frame starts, so only this build shows the first
  fault. It is part of ``make ci``.

The stops run also passed at three generators on vectors written for it, but it reached no line, branch or mutant
that the other runs miss and added 2.1 s to the bench's 10 s, which the mutants check repeats. It is therefore not
one of sign-off's runs, and the three-generator vectors were not kept.

Frozen RTL
----------

We ran the new files in a worktree of ``745d0e6`` whose ``rtl/`` was that of ``3913036``:
``signoff run signoff/pavia_efe.toml --only design,bench`` and ``make bench-g6``. The ten earlier runs passed, and
the others failed::

   FAIL  bench        13 of 15 items passed, 127 s
   BENCH FAIL at 31575.990 ns: CLEAR unstrobed: STATUS reads 00000010 right after a COMMAND write of 00000002 with pstrb 1110
   BENCH FAIL at 32435.990 ns: counters after COMMAND writes of CLEAR with pstrb[0] low: frames 0 failures 0 bit errors 0 acc 000000000000000000000000, expected frames 8 failures 8 bit errors 319 acc 000000074f9e000000000000
   BENCH FAIL at 33745.990 ns: command pending: COMMAND write of 00000003 with pstrb 1110 refused
   BENCH FAIL at 3203.260 ns: SNAP read of 0x040, rst_n low 0.6 ns after a pclk edge for 2.4 ns: read 0 returned 00000000 without apb_pslverr, held 00000002
   BENCH FAIL at 36553.260 ns: SNAP read of 0x058, rst_n low 1.0 ns after a pclk edge for 35.0 ns, read a cycle later: read 0 returned 00000000 without apb_pslverr, held 00000004
   BENCH FAIL at 37093.260 ns: STATUS after 1 SNAPSHOT and 0 CLEAR, rst_n low 2.2 ns after a pclk edge for 1.0 ns: read 1 gives STATUS 0000000c
   BENCH FAIL at 38163.260 ns: STATUS after 0 SNAPSHOT and 1 CLEAR, rst_n low 3.7 ns after a pclk edge for 1.0 ns: read 1 gives STATUS 00000014
   BENCH FAIL at 39403.260 ns: STATUS after 1 SNAPSHOT and 1 CLEAR, rst_n low 5.2 ns after a pclk edge for 1.0 ns: read 1 gives STATUS 0000001c

The config run failed 14 checks, all in the new part: every unstrobed write issued its command, and every one made
while a command was pending was refused. The reset_reads run failed 17 checks. Every SNAP register returned zeros
without ``apb_pslverr`` in at least one of its two reads (13 reads of 14), and four of the twelve STATUS sequences
showed SNAPSHOT, CLEAR or both pending. Only the first-cycle read of SNAP_LOAD_WORDS, 8.4 ns after the edge, came
before the clear.

At six generators the stops run failed 96 checks. The last frame of each FRAME_LIMIT run among the printed
failures (limits 2 to 5) was wrong, and so was the last frame of each clean run that followed, which read the noisy
run's values::

   BENCH FAIL at 1983.000 ns: result record of case stops_noisy_g6 frame 1: got 064601b100000000, expected 0000021900000000 (stamp not compared)
   BENCH FAIL at 4213.000 ns: result record of case stops_clean_g6 frame 1: got 0efc000300000000, expected 0000000000000000 (stamp not compared)
   bench-g6: the stops run at six generators failed (exit 0, last line: BENCH FAIL: 96 checks failed)

The bench prints its first 40 failures only, so the stopped runs were seen on a scratch copy of the bench without
the FRAME_LIMIT runs. The frame let through was wrong where the write completed 1.3 and 0.3 cycles before its start
and 0.7 and 2.7 cycles after it. It was right at 1.7 and 3.7 cycles (frame 3) and from 4.7 cycles on.

Mended RTL
----------

On ``/work/main`` with the RTL of ``745d0e6``,
``signoff run signoff/pavia_efe.toml -j 4 --only lock,design,bench,coverage,mutants`` passed and ``make bench-g6``
passed in 133 s, 12 s of it the run (57 us simulated, built without optimization)::

   PASS  bench        15 of 15 items passed, 372 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 686 s
   [56917.2 ns] stops: 76 records, 528 capture beats, 308 load beats, 0 failed checks

The same command on a clean checkout of ``745d0e6`` gives the ten-run column.

=============================  ==============  ==============
                               ten runs        eleven runs
=============================  ==============  ==============
bench simulation (wall)        9.3 s           10.5 s
config run (simulated)         31 us           34 us
reset_reads run (simulated)    -               45 us
lines covered                  981 of 993      981 of 993
branches covered               535 of 550      535 of 550
mutants, all modules           29 of 30        30 of 30
mutants, control logic         20 of 20        20 of 20
whole command (wall, 4 cores)  536 s           687 s
=============================  ==============  ==============

With ten runs the mutant that inverts the new ``apb_held`` signal of ``cdc_reset_bridge`` survived; the
reset_reads run catches it. The wall times were taken on a machine shared with a layout run, and the eleven-run
figure includes some of that load. The added simulation is about 13%.

Notes
-----

- A task that forks a process capturing its own arguments kept Verilator from inlining the bench into its root
  class. Sign-off's build then compiled the model's largest file with optimization and took 34 minutes. The reset
  pulse is now released by a process of the module, and the bench check is back to about two minutes.
- ``make bench-g6`` compiles the model without optimization for the same reason. It takes the second place of
  CI's ``make -j 2`` once the bench or the flow is done, so its 133 s add nothing to CI while the flow branch is
  the longer by that much. The bench branch itself grows with the longer mutants check, by about two minutes on
  this machine.
- Not run: gate-level simulation of the new runs on the synthesized and final netlists, which needs the new
  layout, and a whole ``make ci``.
