Integration notes
=================

Pavia-EFE is delivered as a hard block, ``pavia_efe``, one of the 16 engines of the FEC characterization chip. These
notes cover what the chip needs from its side. The ports and registers are in the interface specification and the
arithmetic in the specification.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed database. Release 1.3 takes them from
the database of run signoff-11 (commit ``d66e8d5``, rebuilt from an empty build folder), a new layout of release
1.2's RTL with the changed clock tree stage. Release 1.2 took them from run signoff-9 (commit ``db437e0``), a new layout of the mended RTL. Release 1.1.2 took them from run
signoff-8 (commit ``4a05c16``), whose layout equals release 1.1.1's (run signoff-7, commit ``d708abd``); release
1.1 took them from run signoff-6 (commit ``8f4553e``). Release
1.0.1 took them from run signoff-5, whose layout equals that of release 1.0 (run signoff-4); it stays buildable
from commit ``aa1a490``.

=============================  ===================================================================================
file                           contents
=============================  ===================================================================================
``pavia_efe.gds``              the layout, cells merged from the kit's GDS; the fake SRAMs have no layout and are
                               empty cells, as in every ASAP7 flow run with them
``pavia_efe.lef``              abstract: outline, signal pins on their metal, M9 supply straps, and obstructions
                               over every layer that the block uses up to M7
``pavia_efe.v``                the final netlist, with the scan flops and chains
``pavia_efe_SS_late.lib``      late and early timing models at SS, TT and FF (``_late`` for setup, ``_early`` for
and ``_early.lib`` etc.        hold), each corner measured with that corner alone loaded
``pavia_efe_SS.spef`` etc.     parasitics of the block's own wires, extracted once and read for each corner
``func.sdc``, ``shift.sdc``    the block's mode constraints as the timer holds them on the final database
``views.sdc``                  the functional constraints without port driving cells, under which the timing models
                               were written, in the same form
=============================  ===================================================================================

The specification and the bit-exact Python model (``model/``) go with the views.

Constraints
~~~~~~~~~~~

The mode files in ``constraints/`` pick each port delay's reference register with a helper of the sign-off command,
so they are not handed off. ``make handoff`` reads each of them on the final database with the SS, TT and FF corners
loaded and writes what OpenSTA then holds. Each written file names the commit and the final DEF that it came from,
and is generated, so a change goes into ``constraints/`` and the file is written again. The times are in ps and the
capacitances in fF, the units of the kit's libraries.

Every port delay counts from the clock arrival at one register of the block, which the file names with
``-reference_pin``. That register is the one nearest the mean arrival of its clock's registers at all three corners,
so the port budgets of the interface specification hold at every corner without change. A delay resolved to a number
at one corner would be wrong at the other by the difference in insertion delay, about 190 ps on ``clk``. The
reference registers of ``func.sdc`` in release 1.3 and their arrivals (late, early) are:

========  ===================================================================  ==================  ==================
clock     reference register                                                   SS                  FF
========  ===================================================================  ==================  ==================
``clk``   ``u_decoder.g_lane[7].u_lane.u_decisions.decisions[29]$_DFFE_PP_``   388.1 ps, 334.0 ps  233.6 ps, 203.4 ps
``pclk``  ``u_regs.frame_limit[17]$_SDFFE_PP0P_``                              159.6 ps, 137.2 ps  95.8 ps, 83.1 ps
========  ===================================================================  ==================  ==================

(Release 1.2: ``u_decoder.g_lane[24].u_lane.u_decisions.decisions[62]$_DFFE_PP_`` at 449.2 ps and 272.9 ps late,
and ``u_regs.frame_limit[17]$_SDFFE_PP0P_`` at 162.0 ps and 97.4 ps late. Releases 1.1.1 and 1.1.2: ``u_loader.g_lane[26].entry[1][0]$_DFFE_PP_`` at 383.9 ps and 232.0 ps late, and
``u_regs.weight_bias[0]$_SDFFE_PP0P_`` at 165.6 ps and 101.2 ps late. Release 1.1: ``u_loader.g_lane[9].entry[0][4]$_DFFE_PP_`` at 380.3 ps and 229.5 ps late, and
``u_regs.weight_bias[0]$_SDFFE_PP0P_`` at 158.7 ps and 96.8 ps late. Release 1.0.1: ``u_loader.g_lane[30].entry[2][3]$_DFFE_PP_`` at 398.9 ps and 242.8 ps late, and
``u_regs.set_first[1]$_SDFFE_PP0P_`` at 141.0 ps and 82.9 ps late.)

Use ``func.sdc`` and ``shift.sdc`` to time the block's netlist with its SPEF, alone or inside a flat timing run of
the chip. ``views.sdc`` records the conditions of the timing models and serves the same netlist. It cannot be read
with a timing model alone, since its reference registers are inside the block. At the chip, a timing model is timed
under the chip's own constraints, because its arcs already hold the block's clock insertion delay.

``make readback-sdc`` times each written file on the netlist and SPEF in OpenSTA, in a session that cannot reach the
sign-off install, at SS and FF. It holds the constraints, the reference registers' arrivals and the setup and hold
slack of every path group and port to those of the source mode timed on the database, within 2 ps.

Timing models
~~~~~~~~~~~~~

Each corner has two timing models, both with the cell ``pavia_efe``:

================================  =====================  ==============================================
file                              read with              serves
================================  =====================  ==============================================
``pavia_efe_SS_late.lib`` etc.    ``read_liberty -max``  setup: the latest clock-to-output arrivals
``pavia_efe_SS_early.lib`` etc.   ``read_liberty -min``  hold: the earliest clock-to-output arrivals
================================  =====================  ==============================================

Read both for a corner, the late one first; OpenSTA then takes the late model's arcs in the max analysis and the
early model's in the min analysis. (OpenSTA ignores Liberty's ``min_delay_flag``, so a single file cannot carry
both.) Each model holds every arc: the late or early clock-to-output arcs of every output, as tables over the
clock pin's transition (0 to 320 ps) and the output load (the output driver's own load index), the setup and hold
requirements of every input against its clock, as tables over the clock pin's transition, and the clock pins'
smallest and largest insertion delays to the registers (``min_clock_tree_path`` and ``max_clock_tree_path``). The
inputs' setup and hold requirements are the block's worst case and equal in both files. The supplies ``VDD``
and ``VSS`` are ``pg_pin`` groups of the LEF's names, with the corner's ``voltage_map``; every signal pin names them
as its related supply pins.

The numbers are the block's own timing at that corner, measured on the final netlist with that corner's SPEF and
``views.sdc`` (``func.sdc`` without its port driving cells) by ``flow/handoff_arcs.tcl``, with the constraints'
on-chip variation in place: 5% early and late on the cells and wires, 10% on the SRAMs. ``write_timing_model``'s
single-arc model gives the pins and the list of arcs; ``scripts/handoff/liberty_pair.py`` writes the two files,
and each file's header says that it is generated and from which commit, database, SPEF and constraints.

**Derate at the chip.** The block's on-chip variation is already inside the arcs, so the chip times the model's
cell with a derate of 1.0 on its delays and checks, whatever derate the chip's own cells take::

    set cells [get_lib_cells */pavia_efe]
    foreach type {cell_delay cell_check} {
      foreach side {early late} { set_timing_derate -$type -$side 1.0 $cells }
    }

A chip-wide ``set_timing_derate`` without these lines would derate the block a second time.

The clock pin's transition matters: from 0 to 40 ps it makes every output 3.7 to 7.5 ps later at SS (1.5 to
3.7 ps at FF), raises the inputs' hold requirements by 3.9 to 7.5 ps and lowers their setup requirements by 3.7 to
6.9 ps, since the block's first clock buffer slows down (release 1.1.2's models). At SS the early and late arrivals
at ``res_tvalid`` are 468.9 and 687.2 ps (rising, 5.76 fF): a chip's hold check on that output needs the early
model.

The arcs hold no driving cell at the pins, so the chip's own drivers and loads are timed from the tables. The
check tables are taken at the constraints' ideal data-input transition; a slower data transition at the chip
lengthens the block's first stage, which the tables do not hold. Paths through the SRAMs rest on typical-only views
at every corner and are estimates at SS and FF.

``make readback-liberty`` times each corner's pair in OpenSTA under ``views.sdc`` with the derate above, against the
netlist with its SPEF, and bounds every arc's difference by the table interpolation derived in
``scripts/readback/liberty_compare.py``; an optimistic arc fails at any size over 1 ps.

Placement at the top
--------------------

The block abuts the capture hub on its south edge. The three streams leave the south edge in the hub's order
(capture, result, then load), each with its LSB at the west end and its handshakes beside the east end of its bus.
The APB port, resets, clocks and scan sit on the west edge. The hub's own flops must be within the 450 ps port
budget of the pins, so the hub is expected to register every stream signal next to the abutment.

The block is 225.72 um wide and 114.48 um high (releases 1.1 to 1.3; release 1.0 was 116.64 um high, with the same width,
pin order and connection points). The 16 engines stand side by side along the hub, each with its
south edge on the hub, so a row of them is about 3.6 mm long. No engine may be mirrored about the vertical axis,
which would reverse the bit order of its south buses against the hub's. The supply connection points below are in block coordinates and move with the block.

Clocks and resets
-----------------

``clk`` is the core clock at 1.0 GHz and ``pclk`` the APB clock at 100 MHz. They are asynchronous, and the block
synchronizes every crossing itself. The insertion delay from each clock pin to the block's registers in the final
database (late arrivals at SS, early ones at FF, run signoff-11, release 1.3, from ``build/flow/reports/clock_6_final.txt``) is:

=========================  ==========================  ==========================
clock, registers           SS, late (mean, range)      FF, early (mean, range)
=========================  ==========================  ==========================
``clk``, all with SRAMs    389 ps, 198 to 427 ps       203 ps, 120 to 234 ps
``clk``, SRAM clock pins   299 ps, 198 to 330 ps       169 ps, 120 to 192 ps
``clk``, stream ports      374 ps out, 376 ps in       196 ps out, 194 ps in
``pclk``, all              160 ps, 152 to 173 ps       83 ps, 72 to 94 ps
=========================  ==========================  ==========================

Release 1.2 (run signoff-9) clocked the ``clk`` registers at 449 ps (284 to 498 ps) late at SS and 237 ps early at
FF, the SRAM clock pins at 379 ps and 211 ps. Releases 1.1.1 and 1.1.2 (run signoff-7) clocked the ``clk`` registers at 384 ps (206 to 442 ps) late at SS and
201 ps early at FF, the SRAM clock pins at 321 ps and 178 ps, and ``pclk`` at 168 ps and 89 ps.

The SRAM clock pins are clocked before the flops, the trapping-set macro first, so that their 50 ps input hold
needs fewer hold buffers. Release 1.1 clocked the ``clk`` registers at 380 ps (251 to 435 ps) late at SS, the SRAM
clock pins at 346 ps. Release 1.0 clocked the ``clk`` registers at 399 ps (365 to 476 ps) late at SS and 211 ps
(188 to 261 ps) early at FF, and ``pclk`` at 141 ps and 72 ps.

Each reset enters each domain through its own synchronizer, whose last stage resets the logic:

* ``rst_n`` alone clears the engine, its counters and the core ends of every crossing, holds every stream's valid
  and ready low, and clears ``CTRL.RUN``. The other APB registers keep their values. An APB access to a core
  register completes with ``apb_pslverr`` while ``STATUS.CORE_RESET`` is 1, and a ``SNAP_*`` read returns either the
  snapshot held before the reset, whole, or that error.
* ``preset_n`` alone returns the APB registers to their defaults, so the engine stops after the current frame.
* Both resets are asynchronous and active low, and may be asserted alone and for any width. A domain stops at the
  fourth clock edge after its reset pin falls and leaves reset at the fourth or fifth edge after it rises.

Port budgets
------------

=========================  ===========================  =================================================
ports                      budget outside the block     note
=========================  ===========================  =================================================
cap_*, res_*, load_*       450 ps in and out, on clk    the hub abuts the south edge
apb_*                      5.5 ns in and out, on pclk   the APB bridge is across the die
scan_*                     4 ns in and out, shift mode  40% of the 10 ns shift period
=========================  ===========================  =================================================

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load. Port delays count from the mean clock
arrival at the block's registers, so the chip's clock tree must deliver ``clk`` to the pin with the insertion delay
given in the Liberty view.

Scan test
---------

In scan test ``scan_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns. There are eight chains. Chains 0 to
6 are on ``clk`` and chain 7 on ``pclk``, so a shift runs both clocks. Every scan flop has only an inverted output,
so a flop can hold the complement of the bit shifted in. The chain listing written by the clock tree stage, which
stitches the chains again by leaf net once the tree is built (``build/flow/scan_chains.txt``), gives each flop's
position and marks those that hold the complement.

=======  ===========  =========
chain    clock        flops
=======  ===========  =========
0 to 2   ``clk``      1,727
3 to 6   ``clk``      1,726
7        ``pclk``     235
=======  ===========  =========

A load or unload takes 1,727 shift cycles with ``scan_en`` at 1. Capture is one cycle with ``scan_en`` at 0 while
``scan_mode`` stays 1, which holds the synchronizers' asynchronous clears inactive. The two flops with an
asynchronous clear in each of the four reset synchronizers are the only flops outside the chains. The project's
shift simulation shifts through every chain of the final netlist; capture cycles were not simulated.

Power
-----

The block has one supply pair, VDD and VSS, on M9 straps 2 um wide at a pitch of 7.2 um. The chip grid must join
them at least at these connection points (block coordinates, in um), which the drop figure assumes:

=====  ==========================================  ===================
rail   x                                           y
=====  ==========================================  ===================
VDD    10.76, 53.96, 97.16, 140.36, 183.56          14.4, 57.6, 100.8
VSS    29.16, 72.36, 115.56, 158.76, 201.96         14.4, 57.6, 100.8
=====  ==========================================  ===================

Static drop inside the block is held to 2.5% of each rail when fed from these points. Run signoff-11 (release 1.3) gives 1.43% on
VDD and 2.03% on VSS at 71.5 mW (TT, the sustained workload's activity; run signoff-9 gave 1.46% and 2.01%, runs
signoff-7 and signoff-8 1.39% and 1.92%), and the chip's share of the drop comes on
top of it. The estimate counts at least 3 mW for each two-port register file and 2 mW for the
single-port RAM. Their Liberty views give 5.5 and 2.8 mW at the workload's activity (run signoff-2), so no power is added.

Known limits
------------

* The SRAMs have typical timing and power views only, so paths through them are estimates at SS and FF, and their
  power is what Liberty states.
* Releases up to 1.1.1 had one timing model a corner, with one clock-to-output arc an edge, the late one, so its
  early arrival at an output could be later than the block's own: up to 166.3 ps at SS on ``res_tvalid`` in
  release 1.1.1 (466.9 ps in the netlist against 633.3 ps in the model), and more than 50 ps on ``cap_tvalid``,
  ``apb_pready`` and ``load_tready``. A chip timed on those models must check hold at the logic that receives these
  outputs on the netlist with its SPEF. Those models held no derate in their arcs, so timed with the chip's
  derate they were also optimistic for the inputs: by up to 35.5 ps for setup and 22.9 ps for hold at SS on release
  1.1.1's layout (``runs/release-1.1.2.rst``). They also listed VDD and VSS as plain input pins. Use the models of
  release 1.1.2 or later.
* The setup and hold tables of the timing models are taken at an ideal data-input transition (see Timing models).
* The code has codewords of weight 4, as the specification states, so a frame can stop on a zero syndrome with
  errors. Such a frame fails and is reported like any other.

Software
--------

A run is set up while the engine is idle: load the set table over the load stream, write the configuration
registers, then set ``CTRL.RUN``. Clearing ``CTRL.RUN`` stops the engine after the current frame. Counters are read
by issuing SNAPSHOT, waiting for ``STATUS.SNAP_PENDING`` to fall, then reading the ``SNAP_*`` registers. The chip
software turns the accumulator into an error-rate estimate by dividing by the frame count, after scaling by 2^-64.
