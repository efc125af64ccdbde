Integration notes
=================

Pavia-EFE is delivered as a hard block, ``pavia_efe``, one of the 16 engines of the FEC characterization chip. These
notes cover what the chip needs from its side. The ports and registers are in the interface specification and the
arithmetic in the specification.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from the routed database:

* GDS (the fake SRAM macros are empty in the GDS, as in every ASAP7 flow run with them)
* LEF abstract of the block
* Liberty timing views at the SS, TT and FF corners, each written in a session with one corner loaded
* the final netlist, with scan
* SPEF at each corner
* the mode constraints ``constraints/func.sdc`` and ``constraints/shift.sdc``
* the specification and the Python model (``model/``)

Placement at the top
--------------------

The block abuts the capture hub on its south edge. The three streams leave the south edge in the hub's order
(capture, result, then load), each with its LSB at the west end and its handshakes beside the east end of its bus.
The APB port, resets, clocks and scan sit on the west edge. The hub's own flops must be within the 450 ps port
budget of the pins, so the hub is expected to register every stream signal next to the abutment.

Clocks and resets
-----------------

* ``clk`` is the core clock at 1.0 GHz and ``pclk`` the APB clock at 100 MHz. They are asynchronous, and the block
  synchronizes every crossing itself.
* ``rst_n`` and ``preset_n`` are asynchronous, active low, and may be asserted alone. The block synchronizes each
  reset into both domains. A reset pulse of any width is caught.
* In scan test, ``scan_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns. Chains 0 to 6 are on ``clk`` and
  chain 7 on ``pclk``.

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

Static drop inside the block is held to 2.5% of each rail when fed from these points, and the chip's share of the
drop comes on top of it. The estimate counts at least 3 mW for each two-port register file and 2 mW for the
single-port RAM. Their Liberty views give 5.5 and 2.8 mW at the workload's activity (run signoff-2), so no power is added.

Software
--------

A run is set up while the engine is idle: load the set table over the load stream, write the configuration
registers, then set ``CTRL.RUN``. Clearing ``CTRL.RUN`` stops the engine after the current frame. Counters are read
by issuing SNAPSHOT, waiting for ``STATUS.SNAP_PENDING`` to fall, then reading the ``SNAP_*`` registers. The chip
software turns the accumulator into an error-rate estimate by dividing by the frame count, after scaling by 2^-64.
