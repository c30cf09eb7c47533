Integration notes
=================

Crediton-DEC is delivered as one hard block, ``dec_top``, with the eight ``dec_tile`` instances inside it. Chip
integration sees the top's pins, its supply bumps and its views. The tile's views are delivered too, for flat timing
and for the block's own sign-off.

Views
-----

``make handoff`` builds every view from a clean checkout into ``build/handoff/``.

====================  ===========================================  =======================================
view                  top                                          tile
====================  ===========================================  =======================================
layout stream         ``dec_top.gds`` (tiles merged in)            ``dec_tile.gds``
abstract              ``dec_top.lef``                              ``dec_tile.lef``
timing models         ``dec_top_{SS,TT,FF}.lib``                   ``dec_tile_{SS,TT,FF}.lib``
netlist               ``dec_top.v`` (tiles as instances)           ``dec_tile.v``
parasitics            ``dec_top.spef``                             ``dec_tile.spef``
constraints           ``dec_top.func.sdc``, ``dec_top.shift.sdc``  ``dec_tile.func.sdc``, ``dec_tile.shift.sdc``
====================  ===========================================  =======================================

Each Liberty corner is written in a session with that corner alone, from constraints without the driving cells, so
that the fast view carries fast clock-to-output delays. The models carry no derate: chip timing applies its own 5%.
They cover the functional mode only, so ``scan_en`` has no arcs. ASAP7 has one set of extraction rules, so one SPEF
serves every corner. The constraints read the sign-off command's helper (``/opt/signoff/sdc.tcl``) for the port
budgets, which count from the mean clock arrival at the registers; a flow without it needs those delays written out.
``make handoff-check`` holds the set to the RTL's ports (2,054 bits at the top, 814 at the tile), the LEF's pins and
directions, and the FF view's clock-to-output below the SS view's.

=========  ============  ===============  ================
corner     ``pd_ready``  ``uop_valid``    ``uop_record``
=========  ============  ===============  ================
SS         656.1 ps      717.6 ps         526.9 ps
TT         460.0 ps      507.3 ps         365.1 ps
FF         349.0 ps      388.1 ps         274.1 ps
=========  ============  ===============  ================

These are the top model's clock-to-output delays from the ``clk`` port at 4 fF, with the clock tree's insertion in
them.

Pins and supplies
-----------------

The ``pd_`` pins and ``rst_n`` are at the west end of the spine on M4 and M6. Slot k's ``uop_`` pins are on the die
edge beyond tile k, north for slots 0 to 3 and south for slots 4 to 7, on M7. ``clk`` is at the middle of the north
edge. The scan ports are on the west edge. The block has no supply pins on its edge: VDD and VSS come only from the
bumps, at a 48 um pitch from (24, 24) um, VDD where the column and row indices add to an even number. The block uses
M8 and M9 for power only, and signals to M7.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the block's registers. Inputs from the predecoder and ``rst_n`` may
arrive up to 500 ps after that, ``uop_ready`` up to 610 ps. Records and ``uop_valid`` leave within 445 ps, ``pd_ready``
within 390 ps. The outside driver is taken as BUFx2_ASAP7_75t_L and the load as 4 fF. In scan shift every port has
5 ns. ``scan_en`` is static in functional operation, and chip-level timing must hold it at 0 there.

Reset and scan
--------------

``rst_n`` is synchronous to ``clk`` and is sampled by one register. There is no asynchronous reset. The 56 scan chains
have at most 256 flops each. ``scan_in[4k+c]`` and ``scan_out[4k+c]`` are chain c of tile k, and bits 55 to 32 are the
top's own chains. Every clock gate is open while ``scan_en`` is 1.

Power
-----

The block idles most cycles behind the op cache. With the clock running and ``pd_valid`` low, each tile's root gate
closes once its pipeline drains.

``make power-report`` collects the hand-off's power and drop figures into ``build/handoff/power/``, each with the run,
commit, corner, activity and window that it comes from, together with maps of the static drop on VDD and VSS of each
level at sign-off power. ``runs/power_ir.txt`` and ``runs/ir_*.png`` hold them for the current layouts. For the
package's power budget the measured runs of ``make power-top`` apply: the virus run for full load and the idle run
for idle. The top's sign-off power is higher than the virus run, because it counts every tile at the heaviest tile's
power, and is the load at which the drop is signed off. That drop is taken with ideal supplies at the feed points
under the bumps that ``signoff/dec_top_sources.toml`` lists, so the package's own drop comes on top of it.
