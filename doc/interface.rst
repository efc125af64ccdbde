Pavia-EFE interface
===================

This note specifies what is seen at the ports and registers of ``pavia_efe``, fully enough to verify the block from.
The arithmetic behind the data (noise, LLRs, decoding, weights) is in the specification.

Ports
-----

=================  =====  ========  ======  ==============================================================
port               dir    width     clock   function
=================  =====  ========  ======  ==============================================================
clk                in     1                 core clock, 1.0 GHz
rst_n              in     1                 core reset, asynchronous, active low
pclk               in     1                 APB clock, 100 MHz, asynchronous to clk
preset_n           in     1                 APB reset, asynchronous, active low
cap_tdata          out    256       clk     capture stream data (error pattern)
cap_tvalid         out    1         clk
cap_tready         in     1         clk
cap_tlast          out    1         clk     set on the eighth beat of a frame
res_tdata          out    64        clk     result stream data (one record a beat)
res_tvalid         out    1         clk
res_tready         in     1         clk
load_tdata         in     64        clk     load stream data (set table words)
load_tvalid        in     1         clk
load_tready        out    1         clk     driven by a flop
load_tlast         in     1         clk     ends a load packet
apb_paddr          in     12        pclk    byte address, bits 1:0 ignored
apb_psel           in     1         pclk
apb_penable        in     1         pclk
apb_pwrite         in     1         pclk
apb_pwdata         in     32        pclk
apb_pstrb          in     4         pclk
apb_prdata         out    32        pclk
apb_pready         out    1         pclk
apb_pslverr        out    1         pclk
scan_en            in     1                 scan shift enable, 0 in functional mode
scan_mode          in     1                 scan test mode, 0 in functional mode
scan_in            in     8                 chain inputs, chains 0 to 6 on clk, chain 7 on pclk
scan_out           out    8                 chain outputs
=================  =====  ========  ======  ==============================================================

All three streams follow AXI4-Stream: a beat moves at a rising ``clk`` edge where valid and ready are both high,
and a source holds valid and data until the beat moves. Every stream output is driven by a flop next to its pin, and
every stream input is captured in one. An output stream's data register advances on its pin's ready directly.

Capture stream
--------------

A failing frame sends eight beats. Beat b (0 to 7) carries at bit 8l + k the hard decision on code bit
32 (8b + k) + l, for lane l = 0..31 and k = 0..7. A one is a bit error. ``cap_tlast`` is 1 on beat 7 and 0 on the
others. Frames that do not fail send nothing.

Result stream
-------------

Each failing frame sends one record, and every frame does while ``OPTIONS.RECORD_ALL`` is set. Records leave in
frame order.

========  ===================================================================================
bits      field
========  ===================================================================================
63:48     decode start stamp (bits 15:0 of the core cycle counter at the frame's first read)
47:44     iteration count minus one
43:32     error count
31:0      log2 weight L, signed, units of 2^-16
========  ===================================================================================

The record and the capture beats of one frame are independent, and the order between the two streams is free.

Load stream
-----------

A packet of beats ends with ``load_tlast``. Beat i of a packet (i = 0, 1, ...) is written to set table word i. Beats
after the 256th are taken and dropped. Packets are taken only while the engine is not busy; while it runs,
``load_tready`` stays low and beats wait. A packet is open from its first beat until its ``load_tlast`` beat.
``SNAP_LOAD_WORDS`` reports the number of words written by the last completed packet since the last core reset. The
table keeps its contents through a run and through an APB reset, and loses them at a core reset only if a packet is
cut.

Registers
---------

The registers are 32 bits wide at word addresses. Unlisted bits read 0. Configuration registers are in the APB domain.
The ``SNAP_*`` registers are in the core domain and hold the values of the last snapshot.

=======  ===============  ======  ==========  ====================================================================
address  name             access  reset       fields
=======  ===============  ======  ==========  ====================================================================
0x000    ID               RO      0x50454645  block identifier
0x004    CTRL             RW      0           [0] RUN: run request
0x008    STATUS           RO      0           [0] BUSY, [1] DONE, [2] CORE_RESET, [3] SNAP_PENDING,
                                              [4] CLEAR_PENDING, [5] LOAD_OPEN
0x00C    COMMAND          WO      -           [0] SNAPSHOT, [1] CLEAR (write 1 to issue; reads 0)
0x010    ITER_LIMIT       config  0xF         [3:0] iteration limit minus one
0x014    FRAME_LIMIT      config  0           [31:0] frames a run, 0 for no limit
0x018    SET_RANGE        config  0x7F00      [6:0] SET_FIRST, [14:8] SET_LAST
0x01C    FRAMES_PER_SET   config  0           [15:0] frames on each set minus one
0x020    SEED             config  0x12345678  [31:0] generator seed
0x024    CHANNEL          config  0x00400400  [11:0] OFFSET (2^-8 sigma), [23:16] SCALE
0x028    BIAS_MEAN        config  0           [11:0] mean shift of biased bits (2^-8 sigma)
0x02C    WEIGHT_SLOPE     config  0           [15:0] unsigned, 2^-8
0x030    WEIGHT_BIAS      config  0           [31:0] signed, 2^-16
0x034    OPTIONS          config  0           [0] RECORD_ALL
0x03C    PARAMS           RO      see field   [3:0] NUM_GENERATORS, [15:8] loader FIFO depth in words
0x040    SNAP_FRAMES      core    0           [31:0] frames decoded
0x044    SNAP_FAILURES    core    0           [31:0] failing frames
0x048    SNAP_BIT_ERRORS  core    0           [31:0] bit errors
0x04C    SNAP_ACC_0       core    0           [31:0] accumulator bits 31:0
0x050    SNAP_ACC_1       core    0           [31:0] accumulator bits 63:32
0x054    SNAP_ACC_2       core    0           [31:0] accumulator bits 95:64
0x058    SNAP_LOAD_WORDS  core    0           [8:0] words written by the last completed load packet
=======  ===============  ======  ==========  ====================================================================

Status fields
   BUSY (running or stopping) and DONE (waiting in done after ``FRAME_LIMIT`` frames) come from the engine through
   separate two-flop synchronizers, so one read as a ``FRAME_LIMIT`` run ends can show both or neither. Software
   waits on DONE. CORE_RESET is 1 while the APB ends of the crossings are held in reset, which covers a core reset
   from the moment it is seen in ``pclk`` until the reset handshake has completed. After an APB reset alone it falls
   as the APB domain leaves reset, or one ``pclk`` cycle later if no rising ``pclk`` edge came while ``preset_n`` was
   low. SNAP_PENDING and CLEAR_PENDING are 1 from the command write until its acknowledgement returns, and 0 while
   CORE_RESET is 1. LOAD_OPEN is 1 while a load packet is open.

APB transfers
   Every transfer completes with ``apb_pready`` high in its first access cycle, except one whose setup phase falls in
   the APB reset, which completes in the second cycle after that reset ends. ``apb_prdata`` and ``apb_pslverr`` come
   from flops. A write takes effect at the edge that ends the access phase. ``apb_pstrb`` selects the bytes written in
   RW and configuration registers and in ``COMMAND``, so a ``COMMAND`` write with ``apb_pstrb[0]`` low issues no
   command. While the APB reset is asserted, ``apb_pready`` is low.

Refused accesses
   An access refused below completes with ``apb_pslverr`` high, writes nothing, and reads 0.

   * A write to a configuration register while ``CTRL.RUN`` or ``STATUS.BUSY`` is 1.
   * A write of 1 to ``CTRL.RUN`` while ``STATUS.CORE_RESET`` is 1.
   * A read of a ``SNAP_*`` register while ``STATUS.CORE_RESET`` or ``STATUS.SNAP_PENDING`` is 1.
   * A write to ``COMMAND`` while ``STATUS.CORE_RESET`` is 1, or that sets a bit whose command is still pending.
   * A write to a read-only register, and any access to an unlisted address.

Commands
   SNAPSHOT copies the four counters and ``SNAP_LOAD_WORDS`` into the ``SNAP_*`` registers at one core edge. CLEAR
   sets the counters to zero at one core edge. Commands written in separate writes execute in the order written. A
   pending bit falls within three ``pclk`` cycles of its write, and software waits for it to fall before it reads or
   issues the command again.

Where requests meet
-------------------

Where requests meet on one register, port or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - configuration write while RUN or BUSY is 1
     - refused with ``apb_pslverr``; the running engine uses its own copy
   * - configuration write in the first cycle after RUN is cleared
     - refused while BUSY is still 1 (the synchronized flag lags by up to three ``pclk`` cycles), accepted once BUSY and RUN are both 0
   * - configuration write in the first cycle after RUN is set
     - refused, since RUN is 1
   * - RUN set while a load packet is open
     - the run starts after the packet's ``load_tlast`` beat
   * - RUN set as a load packet begins, or set when a stop completes while a packet waits
     - order free: either the run starts and the packet waits until the engine is idle, or the packet is taken and the run starts after its ``load_tlast``
   * - load beats while the engine runs
     - not taken (``load_tready`` low) until the engine is idle or done
   * - RUN cleared during a frame
     - the stop is latched; the frame completes and is reported, the next frame's data is discarded
   * - RUN cleared and set again before the engine is idle
     - the stop completes; the engine then starts a new run from the seed with a fresh copy of the configuration, so
       with an unchanged SEED it repeats the frames of the last run
   * - snapshot while frames complete
     - the snapshot holds all or none of each frame's effects
   * - clear at the edge where a frame commits
     - the clear wins, and that frame's effects are lost
   * - SNAPSHOT and CLEAR in one write
     - order free; issue SNAPSHOT, wait, then CLEAR to keep the counts
   * - core reset during a load packet
     - the packet is cut; RUN is cleared; words already written stay
   * - core reset while running
     - the engine and counters are cleared; RUN is cleared
   * - APB reset while running
     - the engine stops after the current frame, which is reported
   * - APB reset with a command in flight
     - executed at most once: before the reset reached the core, or never
   * - core reset with a command in flight
     - executed at most once: before the reset, or never
   * - SNAP read as a core reset begins
     - returns the snapshot held before the reset, whole, or completes with ``apb_pslverr``
   * - RUN written as CORE_RESET rises
     - the write may complete without ``apb_pslverr`` and RUN reads 0

Resets
------

A reset of one domain alone affects the ports as follows. The core domain stops at the fourth ``clk`` edge after
``rst_n`` falls at the latest, and ``cap_tvalid``, ``res_tvalid`` and ``load_tready`` are then low until it is out of
reset. A beat that moves at those edges is taken by the block and lost by the reset, so the hub treats a core reset as
the end of any packet in flight. After ``rst_n`` rises, the core leaves reset at the fourth ``clk`` edge at the
latest (the fifth where ``rst_n`` rises in the first flop's recovery window), and the load port can take a beat in
the first cycle after that. The APB domain stops and leaves reset alike
with ``pclk`` and ``preset_n``; when a transfer completes after that reset is stated under APB transfers.
