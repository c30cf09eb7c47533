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
The top's models cover the functional mode only, so its ``scan_en`` has no arcs. The tile's models are written from
the layout's constraints, in which ``scan_en`` is free, so they carry its setup and hold against ``clk``. ASAP7 has
one set of extraction rules, so one SPEF serves every corner. The constraints read the sign-off command's helper
(``/opt/signoff/sdc.tcl``) for the port budgets, which count from the mean clock arrival at the registers; a flow
without it needs those delays written out.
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
5 ns, ``scan_en`` included, which is timed there as data. In functional operation ``scan_en`` is static, and
chip-level timing must hold it at 0.

Reset and scan
--------------

``rst_n`` is synchronous to ``clk`` and is sampled by one register. There is no asynchronous reset. The 56 scan chains
have at most 256 flops each. ``scan_in[4k+c]`` and ``scan_out[4k+c]`` are chain c of tile k, and bits 55 to 32 are the
top's own chains. Every clock gate is open while ``scan_en`` is 1.

Scan enable
-----------

``scan_en`` enters on the west edge and drives, through a buffer tree that the layout builds, the test enables of
4,103 scan flops and 19 clock gates in the top and, through each tile's ``scan_en`` pin, of 600 scan flops and the
root gate in every tile. In shift mode each level's sign-off times its own test enables against ``scan_clk``, the
top's sign-off also each tile's ``scan_en`` pin through the tile's timing model, and the flat timing all 8,930. The
insertion delays below count from the port to the test enable, the latest arrival at SS and the earliest at FF. They
come from the flat timing of the routed layouts of runs 7 and 8 in the table of runs (``make flat-timing``).

==================  ======  =========================  =========================
test enables        count   SS, nearest to farthest    FF, nearest to farthest
==================  ======  =========================  =========================
top scan flops      4,103   150.4 to 758.2 ps          59.7 to 307.4 ps
top clock gates     19      255.7 to 667.8 ps          107.8 to 286.0 ps
tile scan flops     4,800   280.8 to 856.0 ps          115.0 to 373.3 ps
tile root gates     8       357.9 to 746.0 ps          155.6 to 328.3 ps
==================  ======  =========================  =========================

The farthest test enables are in ``u_tile_6`` and the nearest in the output stage of slot 4. The window in which a
tester may change ``scan_en`` follows from these paths and is given in the interface specification, section Scan.

The tile's shift constraints give its ``scan_en`` 5.7 ns, counted from the tile's own clock arrival. That covers what
the top delivers at each tile's pin: the top's 5 ns at its port, the top's distribution to the tile, and the offset
between the two levels' clock arrivals. ``u_tile_6`` receives it latest, 550.6 ps after the port and 5,567.5 ps after
its own clock arrival at SS, which leaves a margin of 132.5 ps. The earliest arrival, at ``u_tile_4`` at FF, is
68.0 ps after that tile's clock, so the tile's earliest budget of 0 holds as well.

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
