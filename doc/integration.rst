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
directions, the top's supply pins (below) in the LEF, the GDS labels and the netlist, and the FF view's
clock-to-output below the SS view's.

The top's netlist is the routed netlist with ``VDD`` and ``VSS`` added as ``inout`` ports of ``dec_top``, taken from
the supply pins of the routed DEF by ``flow/top/supply_ports.py``. The cells and tiles inside it keep their supply
pins implicit, as ``dec_tile.v`` and the kit's cell models do, so the netlist still simulates and times with them.
The supply wiring inside the block is in the GDS, where sign-off's lvs check traces it to every cell.

=========  ============  ===============  ================
corner     ``pd_ready``  ``uop_valid``    ``uop_record``
=========  ============  ===============  ================
SS         656.1 ps      717.8 ps         527.0 ps
TT         460.0 ps      507.5 ps         365.1 ps
FF         349.0 ps      388.2 ps         274.2 ps
=========  ============  ===============  ================

These are the top model's clock-to-output delays from the ``clk`` port at 4 fF, with the clock tree's insertion in
them.

Pins and supplies
-----------------

The ``pd_`` pins and ``rst_n`` are at the west end of the spine on M4 and M6. Slot k's ``uop_`` pins are on the die
edge beyond tile k, north for slots 0 to 3 and south for slots 4 to 7, on M7. ``clk`` is at the middle of the north
edge. The scan ports are on the west edge. Signals use M1 to M7, and M8 and M9 carry power only.

VDD and VSS enter only at the bumps, which stand at a 48 um pitch from (24, 24) um, VDD where the column and row
indices add to an even number. Each bump has a supply pin under it, a 16 um square pad on M9 centred on the bump,
drawn as a mesh of 1.6 um bars because M9 may be no wider than 2 um. The LEF has ``PIN VDD`` (``USE POWER``) and
``PIN VSS`` (``USE GROUND``) with six ports each, one for each pad and made of its bars, and the GDS labels each pad
with its net on M9's label layer (90/2). The timing models list ``VDD`` and ``VSS`` as supply pins, and
the netlist has them as ports. The block has no supply pin on its edge.

=============  =====  =====  =====  =====  =====  =====
pad centre     x 24   x 72   x 120  x 168  x 216  x 264
=============  =====  =====  =====  =====  =====  =====
y 72 um        VSS    VDD    VSS    VDD    VSS    VDD
y 24 um        VDD    VSS    VDD    VSS    VDD    VSS
=============  =====  =====  =====  =====  =====  =====

The abstract's obstructions cover the whole die on every layer up to M9, the pads included, so the pads are
reached from above through V9.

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
closes once its pipeline drains. The virus and idle power results, and the IR maps of both rails, are in ``runs/``.
