Integration notes
=================

Crediton-DEC is delivered as one hard block, ``dec_top``, with the eight ``dec_tile`` instances inside it. Chip
integration sees the top's pins, its supply bumps and its views. The tile's views are delivered too, for flat timing
and for the block's own sign-off.

The block decodes eight instructions a cycle at 900 MHz from one supply (VDD and VSS, 0.7 V at TT) on one clock
(``clk``), with ``scan_clk`` for shift on the same port. It is not a full decoder: it takes windows from the length
predecoder and hands 160-bit records to the micro-op decoders, and it holds no SRAM, no asynchronous logic and no
second clock domain. It is 76,676 placed cells (eight tiles of 5,371 and 33,708 of the top's own, runs 34 and 35,
spare cells included), where the plan estimated 189,000. The tile is smaller than planned because its aligner is a logarithmic shifter and
the record packs displacement and immediate into one 64-bit tail, with the fast-path depth already at the top of its
range. The top's 18,038 synthesized cells grow to 33,214 in layout, mostly by buffers and tap cells. Release 1.1
added 1,872 isolation gates in front of the view pins of tiles 5 to 7, and release 1.2 added 104 spare cells in
each tile and 494 at the top. The die is
therefore 275.832 x 98.820 um with 12 bumps, not the plan's 430 x 128 um.

Grades
------

The block comes in two grades (specification, Speed grades). Pick the grade by the core clock: the 900 MHz product
(at 1.111 ns, released in 1.3) or the 1 GHz grade (at 1.000 ns, released in 1.4). From release 1.5 both carry the
reset configuration of 000 (Reset and scan), and from release 1.6 the decode rules in a new tile (below). Both hold the same function, ports and protocol, the same six cycles from window to record, and the same die, bumps, supply pads and pins: ``make
grade-pins`` holds both levels' abstracts of the 1 GHz grade to release 1.3's (outline, and every pin's name,
direction, layers and shapes), so the grade drops into the core's floorplan in place of the 900 MHz block with no
change of routing to it. The port delays that each grade is signed off with are the same in picoseconds (500 ps for
window, marks and type, 610 ps for ``uop_ready``, 445 ps for records out and 390 ps for ``pd_ready``), so a core at
1 GHz gives the block's neighbours the same time as at 900 MHz and the block the rest.

What differs is inside: the 1 GHz grade's own layouts at both levels, with 20.1% SLVT cells in the tile and 4.0% in
the top's own cells against 1.4% and 3.8% (``make slvt-share``); its power, 47.86 mW in the virus and 0.509 mW idle
against 40.91 and 0.356 mW (``make power-top``); and its drop, 1.860% on VDD and 2.095% on VSS at 1.25 times against
1.606% and 1.805% (``make power-report``), all from release 1.6's run 86. Use each grade's own views, since its timing models and power differ.

Views
-----

``make handoff`` builds every view of both grades, each with release 1.6's new tile and release 1.5's top change,
after ``make signoff`` has built the layouts: the 900 MHz product's into ``build/handoff/900mhz/`` and the 1 GHz grade's into
``build/handoff/1ghz/``, with the same file names in each. Release 1.3's and 1.4's own sets are written by their
sign-offs into ``build/eco/lock_undefined/handoff/`` and ``build/1ghz/handoff/``.

====================  =============================================  =============================================
view                  top                                            tile
====================  =============================================  =============================================
layout stream         ``dec_top.gds`` (tiles merged in)              ``dec_tile.gds``
abstract              ``dec_top.lef``                                ``dec_tile.lef``
timing models         ``dec_top_{SS,TT,FF}.lib``                     ``dec_tile_{SS,TT,FF}.lib``
netlist               ``dec_top.v`` (tiles as instances)             ``dec_tile.v``
parasitics            ``dec_top.spef``                               ``dec_tile.spef``
constraints           ``dec_top_{SS,TT,FF}.{func,shift}.sdc``        ``dec_tile_{SS,TT,FF}.{func,shift}.sdc``
====================  =============================================  =============================================

ASAP7 has one set of extraction rules, so one SPEF serves every corner. ``make handoff-check`` holds each grade's set to the
RTL's ports (2,054 bits at the top, 814 at the tile), the LEF's pins and directions, the top's supply pins (below)
in the LEF, the GDS labels and the netlist, the supply ports of both netlists and of the top's tile instances, and
the FF view's clock-to-output below the SS view's, and times the models and constraints as the next two sections describe.

Each level's netlist is its routed netlist with ``VDD`` and ``VSS`` added as ``inout`` ports of the module, taken
from the supply pins of that level's routed DEF by ``flow/supply_ports.py``. Its supply ports are therefore the
LEF's supply pins, and the tile instances in ``dec_top.v`` have their ``VDD`` and ``VSS`` joined to the top's. The
cells inside both netlists keep their supply pins implicit, as the kit's cell models do. Both netlists still
simulate and time with the kit's models. The supply wiring inside the block is in the GDS, where sign-off's lvs check traces it to
every cell. The tile's own sign-off and the power runs read the routed netlist without the ports.

Timing models
-------------

Each Liberty corner is written in a session with that corner alone, from the layout's constraints without the
driving cells, so that the fast view carries fast clock-to-output delays. Those constraints leave ``scan_en`` free,
so one model holds both modes: ``scan_in``, ``scan_out`` and ``scan_en`` have arcs beside the functional ports, and
each arc is the worse of the two modes. Chip timing loads the same model in both modes. The top's model is written
on the tile's model of the same corner.

=========  ============  ===============  ================  ==============
corner     ``pd_ready``  ``uop_valid``    ``uop_record``    ``scan_out``
=========  ============  ===============  ================  ==============
SS         780.2 ps      737.5 ps         573.6 ps          627.6 ps
TT         555.9 ps      525.1 ps         395.4 ps          449.7 ps
FF         427.8 ps      404.2 ps         293.7 ps          347.2 ps
=========  ============  ===============  ================  ==============

These are the top model's clock-to-output delays from the ``clk`` port at 4 fF, with the clock tree's insertion in
them, as ``make handoff-check`` reports them for the final layouts (runs 28 and 29).

The models carry the 5% on-chip variation in their check arcs and not in their delay arcs. A derate set at chip
level does not reach a model's setup and hold arcs, which hold the level's own data paths and its clock insertion
(255.1 ps at SS in the top of run 29). Writing a model applies the constraints' ``set_timing_derate`` to the setup,
hold, pulse-width and minimum-period arcs, and leaves the clock-to-output and clock tree arcs without it. The FF model
of run 16's tile shows this. The delivered model was written once more from the same layout without the derates,
and the two compare as follows (rising edges, smallest slew and load):

==================================  =============  ================
arc                                 with derates   without derates
==================================  =============  ================
``slot_start[5]`` setup             143.7 ps       131.5 ps
``rst_n`` hold                      24.1 ps        18.8 ps
``clk`` minimum period              562.0 ps       532.7 ps
``rec_data[0]`` clock-to-output     153.6 ps       153.6 ps
``clk`` clock tree, late            66.3 ps        66.3 ps
==================================  =============  ================

Chip timing must set its 5% on cell delays as for any other cell, which reaches the clock-to-output arcs, and no
``-cell_check`` derate on the models, which would count the derate twice. The clock tree arcs serve clock balancing
only.

The models time the inputs of a gate one by one, as sign-off's timer (OpenSTA) does. The router's timer, which
writes them, times inputs that carry one signal as switching together unless it is told otherwise
(``tools/README.rst``). With that default the hold slack of run 7's tile model at the window inputs came out up to
47 ps below that of the netlist. Every view is therefore written with the inputs timed one by one, and the tile models
that are delivered are the ones that the top's layout and sign-off read.

``make handoff-check`` times each model in a harness, and the level's netlist with its SPEF (the top flat, with the
tile's netlist and SPEF under each instance), in OpenSTA under the layout's constraints made plain as in the next
section (``build/tile/views/dec_tile_SS.flow.sdc`` and so on, not delivered). It compares the worst setup and the
worst hold slack at every port, and fails on a difference over 3 ps or on a port that is timed in one of the two
alone.

==========  ======  =============================  ============================
level       corner  largest setup difference       largest hold difference
==========  ======  =============================  ============================
dec_tile    SS      -0.61 ps (``rec_data[101]``)   -0.17 ps (``rec_data[146]``)
dec_tile    TT      -0.36 ps (``rec_data[103]``)   -0.29 ps (``rec_data[150]``)
dec_tile    FF      -0.33 ps (``rec_data[155]``)   +0.13 ps (``rec_data[130]``)
dec_top     SS      -1.90 ps (``uop_record[9]``)   +1.50 ps (``pd_bytes[408]``)
dec_top     TT      -1.98 ps (``pd_bytes[408]``)   +1.72 ps (``pd_bytes[408]``)
dec_top     FF      -1.63 ps (``scan_out[12]``)    +1.59 ps (``pd_bytes[408]``)
==========  ======  =============================  ============================

These figures are from ``make handoff-check`` on the final layouts. A negative difference is a model slack below the
netlist's. On the layouts of runs 7 and 8 the functional constraints, run once in place of the layout's, gave the same
figures as the layout's. That comparison was not repeated on the final layouts. The shift constraints cannot be
compared on the netlist: while ``scan_en`` is held at 1, OpenSTA passes no clock edge through the kit's clock gate, so
most registers go untimed. The layout's constraints, with ``scan_en`` free, compare the shift paths instead.

Constraints
-----------

The constraints are plain SDC, one file for each level, mode and corner, made by ``flow/handoff_sdc.tcl`` from the
sign-off constraints in ``constraints/``, and their first line says so. Sign-off counts each port budget from the
clock arrival at one register of the level, which it finds when it reads its constraints on the layout. A chip has
no such pin, so the script reads the sign-off constraints on the routed level at one corner and moves every budget
to the clock edge at the ``clk`` port: it adds the mean clock arrival at the level's registers in that corner to
each input delay and takes it from each output delay. The file of a corner goes with the model of that corner.

==========  ========  ========  ========
level       SS        TT        FF
==========  ========  ========  ========
dec_tile    121.6 ps  87.8 ps   68.5 ps
dec_top     255.1 ps  186.5 ps  147.5 ps
==========  ========  ========  ========

These are the mean clock arrivals folded in, from ``make handoff`` on the final layouts of runs 28 and 29. In the
functional file of the top at SS, for example, ``pd_valid`` has an input delay of 755.1 ps and ``pd_ready`` an
output delay of 134.9 ps. Each file names only the level's ports and its clock, beside the kit's
``BUFx2_ASAP7_75t_L`` as the outside driver. It also holds the 4 fF load, the case analysis of ``scan_en`` and the
5% derates. No virtual clock is used, so the budgets of a corner are read from its own file.

Sign-off times each budget from the reference register's late clock arrival for setup and from its early arrival
for hold. The plain files count from the mean, so against the sign-off constraints on the same netlist and SPEF they
give every input more slack and every output less, by the amounts below (setup, hold). They were measured in
OpenSTA on the netlists and SPEF of release 1.0 (runs 16 and 17), the top with the tile's model, at every port, and
the difference is the same at every port of a level and corner. The measurement was not repeated on release 1.1's
top.

==========  ================  ================
level       SS                FF
==========  ================  ================
dec_tile    11.0 ps, 10.4 ps  5.6 ps, 5.7 ps
dec_top     14.2 ps, 22.5 ps  6.2 ps, 13.9 ps
==========  ================  ================

``make handoff-check`` reads each file into a fresh OpenSTA session with the model of its corner and the kit's
libraries, without the sign-off helper. It first holds the text to plain SDC commands on ports and clocks, with no
variable, sourced file or reference pin. It fails on a warning while the file is read, on a port that is neither
timed nor held by case analysis, and on negative slack.

==========  =====  ======  ==================================  ==============================
level       mode   corner  worst setup slack                   worst hold slack
==========  =====  ======  ==================================  ==============================
dec_tile    func   SS      23.7 ps (``slot_start``)            41.3 ps (``slot_start``)
dec_tile    func   FF      103.4 ps (``scan_in``)              7.1 ps (``scan_in``)
dec_tile    shift  SS      3,810.6 ps (``scan_en``)            41.3 ps (``slot_start``)
dec_tile    shift  FF      4,034.3 ps (``scan_en``)            19.0 ps (``slot_len``)
dec_top     func   SS      74.3 ps (``uop_ready``)             51.3 ps (``scan_in``)
dec_top     func   FF      264.3 ps (``uop_ready``)            16.4 ps (``pd_end``)
dec_top     shift  SS      3,988.0 ps (``scan_en``)            47.1 ps (``scan_en``)
dec_top     shift  FF      4,434.4 ps (``scan_en``)            16.4 ps (``pd_end``)
==========  =====  ======  ==================================  ==============================

These are the figures of ``make handoff-check`` on the final layouts, and the TT files pass as well. The tile's 7.1 ps
at FF is the scan input path that run 16 signs off with 1.3 ps of hold slack. The plain file counts its budget from
the mean clock arrival, which gives it the 5.7 ps of the table above. ``runs/handoff_timing.rst`` records these runs
and the bad inputs on which both checks were seen to fail.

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
5 ns, ``scan_en`` included, which is timed there as data. In functional operation ``scan_en`` is static, and
chip-level timing must hold it at 0.

The clock's insertion delay from the ``clk`` port to the block's registers, mean over the registers, is 255.1 ps at
SS, 186.5 ps at TT and 147.5 ps at FF for the top's own registers, and 121.6 ps, 87.8 ps and 68.5 ps inside a tile
(``make handoff`` on the layouts of runs 28 and 29). The tile's registers sit about 13 ps earlier on average than the
top's in the flat block at SS (flat timing of the same layouts). The timing models hold the insertion in their arcs,
so chip-level clock balancing needs no figure beyond them.

Reset and scan
--------------

``rst_n`` is synchronous to ``clk`` and is sampled by one register. There is no asynchronous reset. The 56 scan chains
have at most 256 flops each. ``scan_in[4k+c]`` and ``scan_out[4k+c]`` are chain c of tile k, and bits 55 to 32 are the
top's own chains. Every clock gate is open while ``scan_en`` is 1.

Reset sets the decode configuration to compatibility mode with REX2 and EVEX disabled (000), the state in which a
processor leaves power-up, reset and INIT. Release 1.5 changes this reset value from 101 (64-bit mode, REX2
disabled, EVEX enabled) in both products. After every reset the front end must send a configuration packet before
any code that must decode in another configuration, as it does at every mode change. Windows sent before that packet
are decoded as compatibility-mode code (interface specification, section Reset).

Spare cells
-----------

Each tile holds 8 groups of spare cells and the top 38 (ECO document). They are part of every view: the stream, the
abstract's obstructions, the hand-off netlists and the parasitics. Every input of a group is tied low by the group's
own TIELOx1, and no output is connected, so the spares switch nothing and add only leakage. The 16 spare flops of a
tile and the 76 of the top are scan flops on no chain, with their clock and scan enable tied low. Test generation must
take them as flops outside the chains, held at a constant state, and they add nothing to the chain lengths. A later
release that uses a spare changes metal and vias only, on M1 to M4 and their vias where the change allows, and
ships new views of both levels.

Release 1.3 is such a release. Its views are those of the change ``lock_undefined`` on release 1.2's base layers,
and its masks differ from release 1.2's on M2, M3, M4, V1, V2 and V3 only, at both levels (ECO document, Mask list).
Five spare cells of each tile are in use, so each tile has 99 unused spares and the pins, ports, timing and power of
both levels are release 1.2's. In the records, ``exc`` is now 1 (#UD) for LOCK on an instruction with no ModRM byte or
with ModRM.mod = 3, unless #GP or assist applies. LOCK with a memory operand on an opcode outside the lockable list is
still passed with ``exc`` 0, and the micro-op decoders must raise #UD for it from ``lock``, ``map``, ``opcode`` and
``modrm`` (specification, Exceptions).

Release 1.5 is another, made in the top alone on both products (``reset_config``). It uses four spare cells of one
top group and changes no tile, so the tile views of each product are those of its release (ECO document, section
The reset configuration).

Release 1.6 mends four decode rules in the tile (``decode_rules``; specification, Escape and encoding,
Exceptions, Sizes, ModRM and SIB), as a new layout of each product's tile. The tile's abstract is the released
one byte for byte, and each top's DEF is release 1.5's, but the tile's GDS, netlist, SPEF and timing models are new
in both products, and so is each top's stream with the new tile in it: take the whole set of release 1.6 (ECO
document, The decode rules).

Scan enable
-----------

``scan_en`` enters on the west edge and drives, through a buffer tree that the layout builds, the test enables of
4,134 scan flops and 19 clock gates in the top and, through each tile's ``scan_en`` pin, of 600 scan flops and the
root gate in every tile. In shift mode each level's sign-off times its own test enables against ``scan_clk``, the
top's sign-off also each tile's ``scan_en`` pin through the tile's timing model, and the flat timing all 8,961. The
insertion delays below count from the port to the test enable, the latest arrival at SS and the earliest at FF. They
come from the flat timing of the final layouts (run 27 in the table of runs, with the tile of release 1.0;
``make flat-timing``).

==================  ======  =========================  =========================
test enables        count   SS, nearest to farthest    FF, nearest to farthest
==================  ======  =========================  =========================
top scan flops      4,134   101.5 to 784.8 ps          46.1 to 321.3 ps
top clock gates     19      299.5 to 646.1 ps          130.3 to 281.0 ps
tile scan flops     4,800   180.9 to 797.4 ps          78.6 to 355.7 ps
tile root gates     8       362.0 to 759.1 ps          152.8 to 343.2 ps
==================  ======  =========================  =========================

The latest arrival at SS is at a scan flop of the tiles' prefix scan in ``u_tile_6``, and the nearest test enables
are those of the top's view register. The root gate of ``u_tile_6`` leaves the least time to settle, because a root
gate is clocked more than 100 ps before the registers behind it. The window in which a tester may change ``scan_en``
follows from these paths and is given in the interface specification, section Scan.

The tile's shift constraints give its ``scan_en`` 5.7 ns, counted from the tile's own clock arrival. That covers what
the top delivers at each tile's pin: the top's 5 ns at its port, the top's distribution to the tile, and the offset
between the two levels' clock arrivals. ``u_tile_6`` receives it latest, 474.5 ps after the port and 5,492.7 ps after
its own clock arrival at SS, which leaves a margin of 207.3 ps. The earliest arrival, at ``u_tile_0`` at FF, is
43.0 ps after that tile's clock, so the tile's earliest budget of 0 holds as well.

Power
-----

The block idles most cycles behind the op cache. With the clock running and ``pd_valid`` low, each tile's root gate
closes once its pipeline drains.

``make power-report``, run by each product's own checks in ``make signoff``, collects the hand-off's power and drop
figures into ``build/handoff/900mhz/power/`` (the 1 GHz grade's into ``build/handoff/1ghz/power/``), each with the
run, commit, corner, activity and window that it comes from, together with maps of the static drop on VDD and VSS of each
level at sign-off power. ``make power-report-runs`` copies the report and the maps to ``runs/power_ir.txt`` and
``runs/ir_*.png``, and the report's head names the commit and the runs. For the package's power budget the measured
runs of ``make power-top`` apply: the virus run for full load and the idle run for idle. The top's sign-off power is
higher than the virus run, because it counts every tile at the heaviest tile's power, and is the load at which the
drop is signed off. That drop is taken with ideal supplies at the feed points under the bumps that
``signoff/dec_top_sources.toml`` lists, so the package's own drop comes on top of it.

On the final layouts ``make power-report`` gives the figures below. Sign-off power and drop are from runs 28 and 29,
the virus, 15-byte and idle figures from ``make power-tile`` and ``make power-top`` on the same layouts.

=========================================  ====================  ====================
figure                                     tile                  block
=========================================  ====================  ====================
power at sign-off, TT                      2.830 mW              41.35 mW
power in the virus run, TT                 2.834 mW (u_tile_3)   40.87 mW
power in the 15-byte run, TT               2.886 mW (u_tile_4)   30.53 mW
power in the idle run, TT                  0.005 mW              0.361 mW
idle ratio (limit 15%)                     0.16%                 0.88%
drop at sign-off power, VDD / VSS          0.251% / 0.233%       1.121% / 1.300%
both levels at 1.25 times, VDD / VSS                             1.715% / 1.917%
=========================================  ====================  ====================

The tile's idle ratio is taken against its heaviest load, ``u_tile_4`` in the 15-byte run at 2.886 mW, and the
block's against the virus run. The top's drop is that of the top's grid alone, with each tile drawing its sign-off
power. The last row adds the tile's drop and scales the sum to 1.25 times the load, against a limit of 3%.

Open items
----------

These are known and not closed in release 1.1. None fails a limit.

* The tile's hold slack at FF is +1.3 ps on ``scan_in[2]``, bound only by the scan inputs' budget of -20 ps. In the
  routed block the same pins have at least 32 ps. A top that drove the tile's scan inputs as early as the budget
  allows would leave only the 1.3 ps.
* The top's LEF covers every layer up to M9 with obstructions over the whole die, the supply pads included, as the
  abstract writer draws them. A chip router must reach the pads from above M9.
* The cells in both hand-off netlists keep their supplies implicit.
* No mode times a capture at the functional clock right after shift.
* The kit has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device, and the top's DRC
  deck runs on a sample of 56 of its 280 windows at sign-off (further draws: ``runs/top_drc_draws.rst``).
* The spine's M4 and M6 tracks are 69 to 93% used over the first two tile columns, above the plan's half.
* Tiles 0 to 4 see every window at their view pins, also while their slot is empty. Only tiles 5 to 7 are isolated
  (specification, View isolation).

In the 1 GHz grade (release 1.4):

* The tile's hold slack at FF is +0.9 ps on ``scan_in[3]`` in its own sign-off, against a scan input budget of 0,
  and its setup slack +4.9 ps on the view. In the routed block the top delivers the scan inputs 10.7 ps or more after
  the tiles' mean clock at FF, and flat timing holds every path by 10.7 ps or more.
* The grade's top has 4.0% SLVT cells and its tile 19.4%, against 3.8% and 2.5% in the 900 MHz product, so its idle
  power is higher (0.498 against 0.362 mW), still 1.06% of its virus power.
