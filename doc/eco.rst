Spare cells and metal-only changes
==================================

Both levels carry groups of spare cells in their base layers, so that a change found after the base layers are made
(a decode rule corrected, a flag added, a control path mended) needs new metal and via masks only. A change is made by
the ECO stage of each level on that level's final database, which make rebuilds from the unchanged RTL and scripts. It
connects spare cells and existing nets as a change file says, routes only the nets that it touched while every other
wire stays as it was, and writes the changed level's views into a build folder of its own, where the change has its
own sign-off.

Spare group
-----------

The expected changes are a term of two to four existing signals ORed into a flag or a select, and at most two
pipeline registers to align it to its stage. A group holds the cells below, all of the RVT flavour so that a change
does not move the SLVT share. With its tie cell it takes 1.50 um2 of cell area, 5.56 um of row.

=============  =====  ====================================
cell           count  instance names (group g)
=============  =====  ====================================
AOI22xp5       1      ``spare_g_aoi22_0``
OAI22xp5       1      ``spare_g_oai22_0``
XNOR2xp5       1      ``spare_g_xnor2_0``
BUFx2          1      ``spare_g_buf_0``
INVx2          2      ``spare_g_inv_0``, ``spare_g_inv_1``
NAND2xp5       2      ``spare_g_nand2_0``, ``spare_g_nand2_1``
NOR2xp33       2      ``spare_g_nor2_0``, ``spare_g_nor2_1``
SDFHx1         2      ``spare_g_flop_0``, ``spare_g_flop_1``
TIELOx1        1      ``spare_g_tie``
=============  =====  ====================================

Every input of the group, the flops' ``CLK``, ``D``, ``SE`` and ``SI`` included, is on the net ``spare_g_low``, which
the group's own tie cell drives. No output of a spare is connected. The spare flops therefore draw no clock power and
are on no scan chain: the chains are stitched after global placement, long before the spares exist, so the stitch
never takes one, and the full-scan check names the spare flops as the only flops outside the chains. The gates and
the tie cell are marked ``dont_touch`` against sizing and removal. The flops are left free, because a fixed flop
stops the clock tree builder.

Count and spread
----------------

Every standard cell of a level must have each spare type within 15 um in the tile and 25 um at the top, measured
Manhattan between cell centres, so that a change routes only a short local branch.

The tile holds 8 groups on a grid of four columns and two rows. Group g = 4r + c sits at the centre of its eighth of
the core's width and quarter of its height (column c, row r). From a grid point the farthest cell is half a column and
half a row away, 7.2 + 5.7 = 12.9 um, which leaves 2.1 um for the spread of a group. The 8 groups take 12.0 um2, 1.7%
of the tile's cell area, and the tile's utilization goes from 52.4% to 53.3% (floorplan target 52 +/- 2%).

The top holds 38 groups. 28 stand in two rows of 14 along the spine, at a quarter and at three quarters of the spine's
height and at a pitch of 19.7 um (the die's width over 14). A spine cell is then at most 9.9 um in x and 11 um in y
from a grid point. The top also has cells in the strips beside and between the tile columns, and in each half of a
strip (beside a north or a south tile) that holds any, a further group stands at the middle of those cells. The east
edge strip is 2.6 um wide, too narrow for a group, so its two groups stand in the spine at the strip's side, 2 um
inside the spine's edge. ``flow/top/spares.tcl`` finds the spine, the strips and their cells by query.

Insertion
---------

The spares go in on the routed database of each level, after the clock tree, its repair and the detailed route, as
the last step of the route (``flow/tile/spares.tcl`` and ``flow/top/spares.tcl``, with the common procedures in
``flow/spares.tcl``). Release 1.1's placement, tree, repair and wiring are kept, so timing, hold at FF and power stay
where release 1.1 closed them.

Each cell of a group takes the free site nearest its target, within four rows up or down and 2.5 um in x, the
window growing by 2.5 um at a time up to 20 um where nothing fits. The target is the group's point, but for the two
cells of a pair, which aim a quarter of the grid's pitch to either side of it (3.6 um in the tile, 4.9 um at the top),
so that a cell at the edge of the group's area is nearer one of them. Fill and decap on those sites give way, and the
gaps are filled again afterwards. Sites under routed wire on M1, V1 or M2 are taken last: a nanometre of such wire
over the cell, or within 0.1 um of its edge, costs as much as 4 nm of distance, because that wire can shut the
spare's pins in. Sites under clock wire are never taken, nor sites under the wire of a net with less than 25 ps of
setup slack or 3 ps of hold slack on the extracted routes, since such a net must keep its wire. The cells that a
group holds once go first, nearest the point, then the flops, which need the longest run of free sites, the other
pairs and the tie cell.

The nets whose M1, V1 or M2 wire lies over a spare, or within 0.1 um of it, lose that wire and are routed again with
the spares' own tie nets. Every other net is held: its wire is taken off the net and its shapes stand in as special
wiring, which the detailed router never changes, and the wire is put back unchanged after the route
(``flow/hold_route.tcl``). Without the hold, the router moved 90 other nets of the tile to make way for eight tie
nets. A clock net or a net with little slack is never routed again, and the stage stops if a spare lies under one.

The top's layout reads the tile's abstract and timing views of the routed tile before its spares
(``build/tile/base``), which are those of release 1.1, so the top is rebuilt exactly as in release 1.1 up to its own
spares. The spares change no net of the tile's logic, and sign-off, flat timing and the hand-off views read the final
tile with its spares.

``make spare-compare`` holds each level's final placement against the same level routed before its spares: every
cell keeps its master, place and orientation, and the only cells added are spares and fill. Both routed DEFs before
the spares equal release 1.1's final DEFs byte for byte (tile sha256 bd7c90e9..., top 1d8247da...).

The ECO stage
-------------

A change lives in ``eco/NAME``:

=================  ===============================================================================
file               content
=================  ===============================================================================
``dec_tile.eco``   the tile's change file (may be empty)
``dec_top.eco``    the top's change file (may be empty)
``dec_tile.toml``  sign-off configuration of the changed tile
``dec_top.toml``   sign-off configuration of the changed top
``rtl.patch``      any RTL or test change, for ``patch -p1``
=================  ===============================================================================

``make eco ECO=NAME`` builds the change in ``build/eco/NAME`` from each level's final database, which make rebuilds
first where it is missing. The change file is read line by line, with ``#`` starting a comment:

==============================  ===================================================================================
line                            meaning
==============================  ===================================================================================
``use SPARE``                   the change takes this spare cell; a spare not declared cannot be connected
``net NAME``                    a new net
``connect INSTANCE/PIN NET``    the pin leaves its net, if any, and joins NET
``break INSTANCE/PIN``          the pin leaves its net
==============================  ===================================================================================

No cell is added, removed, moved or resized. The stage (``flow/eco.tcl``) applies the lines and sorts the nets that
they touch. A net that loses a pin loses its wire and is routed anew. A net that only gains pins keeps its wire, and
the router adds the branches. Every other net is held as in the spare insertion. The router keeps to the level's own
layers, since a net with wire above its range would be routed again as a whole. The change itself must keep to M1 to
M4 and their vias, since each further mask adds cost, and the stage stops when any wire or via above M4 of a touched
net differs from the start. A change that cannot keep to M4 lists the further layers in its sign-off configuration,
with the reason. The stage writes ``eco.rpt`` with the spares used and each touched net's layers before and after.

The tile's change is followed by the tile's final step, its stream and its three timing views, written as the tile
flow writes them into ``build/eco/NAME/tile``. A change of the tile reaches the block only through the top, so the
top's stage always runs after it, on the changed tile's abstract, views and layout, with an empty change file where
the top needs none. It writes ``build/eco/NAME/top`` and merges the stream again with the changed tile, so the
change lands in all eight tile instances, in both orientations.

A change with RTL, model or test edits keeps them in ``rtl.patch``. The sources stay as they are, so that make still
rebuilds the base. For a change with a patch, ``make eco-copy`` copies ``rtl``, ``tb``, ``model``, ``tests``,
``designs``, ``doc`` and ``design.json`` into ``build/eco/NAME/src`` and applies the patch there. Every case file is
then generated again in the copy by the copy's case generator and model, because a changed rule changes the expected
records of the released runs as well as adding new ones. The copy's design files name the copy's RTL, testbench,
cases, model and specification, and the copy's testbench reads the copy's cases. Both levels are synthesized from the
copy into ``build/eco/NAME/synth``, and the change's sign-off configurations name that design file and those
netlists.

Sign-off of a change
--------------------

Each level of a change is signed off with the change's own configuration, which includes the level's limits and the
modes, budgets and power settings that the released configuration includes (``signoff/dec_tile_setup.toml`` and
``signoff/dec_top_setup.toml``), and adds:

* ``[files]`` in ``build/eco/NAME``, with ``synth`` the netlist of the change's RTL, so that the equivalence check
  proves the changed netlist against the RTL of the change;
* a ``[frozen]`` table against the level's released final DEF that keeps the base layers (every cell in its place,
  fill too), the pins and the outline, and every wire, via and fill shape from V4 up (V4, M5 to M9 and their vias);
* the change's own targets as goals on the frozen check's figures: no cell added, removed, moved or resized, and a
  bound on the nets routed;
* at the top, the changed tile as the macro, with the report of the tile's own sign-off of the change.

``make eco`` signs off the tile and then the top in ``build/eco/NAME/signoff``, and runs every one of the project's
own scripts on the changed layouts and the patched sources: the hand-off set, the floorplan check with its spare
items (the spares that the change uses are left out of the unused-spare items), the scan shift through every chain of
both levels, the four-state runs of the patched RTL and of both changed netlists, the isolation check on the patched
sources, power and drop of both levels, the SLVT share, flat timing, the tile budgets, the hand-off check, the power
report and the mask list. The hand-off set of the released change is the 900 MHz product's (``build/handoff/900mhz``); any other
change writes its set into ``build/eco/NAME/handoff``. ``make eco-net-slack`` gives the setup at SS and the hold at FF
through every net that the tile's change routed, on the base tile and on the changed one.

Mask list
---------

A metal-only change is handed over as the list of masks whose shapes differ from the base. ``make mask-list`` compares
the change's stream of each level with the base's, layer by layer over the whole hierarchy (the top's merged stream,
tile cell included), and lists each layer that differs with its shape counts. It fails when a stream cannot be read or
when a layer outside the change's declared ones (M1 to M4 and V1 to V3) differs.

Releases
--------

The release is the base layers of release 1.2 with the change named by ``RELEASE_ECO`` in the Makefile
(``lock_undefined`` for release 1.3). ``make signoff`` builds both levels of the base from their sources, then the
change, and runs ``make eco`` on it. ``make handoff`` writes the change's hand-off set. Release 1.2's own sign-off on
the base layouts stays as ``make signoff-base``, with its hand-off set in ``build/handoff-base``.

Rehearsal
---------

``eco/rehearsal`` is a change that keeps the function, made to show that the stages route with other nets held, keep
the base layers and the layers from M5 up, and keep timing. It is not released.

In the tile, group 4's buffer takes one load (``_4045_/A``) of the register output ``_0205_``, and group 4's flop is
clocked from its nearest leaf (``clknet_leaf_2_clock_trunk_0``), captures the register output ``_0213_``, and stands
in the chain ahead of ``opc_bytes_q[26]``, whose scan input it takes. The flop gives only QN, so the group's inverter
follows it and keeps the chain's polarity. The top does the same with group 5, in the spine over the second tile
column, where the tracks are fullest: a buffer ahead of one load of a view register, and a flop on
``clknet_leaf_13__05440_`` stitched ahead of ``view_q[342]``.

The LOCK rule (release 1.3)
---------------------------

``eco/lock_undefined`` is release 1.3's change: LOCK on an instruction with no ModRM byte or with ModRM.mod = 3
raises #UD, below #GP and assist (specification, Exceptions). In S5 the next state of the record's ``exc[0]``
becomes ``exc[0] | (!exc[1] & lock & (!modrm_p | mod == 3))``. The term is gated by the next state of ``exc[1]``, so an
over-long LOCK instruction keeps 2 (#GP) and an assist keeps 3. Its patch holds the RTL term, the model's rule, the
case generator's directed cases and the model's self-checks.

In the tile the term is built from spare group 3, the group nearest the ``exc[0]`` record register
(``u_extract.rec_data[141]``), the ModRM byte's registers and the format lookup's ``modrm_p`` register. The S4
registers give only QN, so ``lock``, ``modrm_p`` and ModRM bits 7 and 6 are tapped inverted:

===================  ====================================  ==================================================
spare                function                              inputs
===================  ====================================  ==================================================
``spare_3_nor2_1``   ``lock & !exc[1]``                    ``_1268_`` (``exc[1]``'s D net) and ``_0290_``
                                                           (``prefix_q`` lock, QN)
``spare_3_nor2_0``   mod = 3                               ``_0194_`` and ``_0193_`` (``opc_bytes_q[15]`` and
                                                           ``[14]``, QN)
``spare_3_aoi22_0``  the term, inverted                    ``lock_check_enable`` on both A1 and B1, ``_0178_``
                                                           (``modrm_p``, QN) and ``lock_check_register_form``
``spare_3_inv_1``    the old next state of ``exc[0]``,     ``_1266_``
                     inverted
``spare_3_nand2_1``  the new next state, on the D pin of   ``lock_exc0_n`` and ``lock_check_undefined_n``
                     ``rec_data[141]``
===================  ====================================  ==================================================

Each tapped net has over 490 ps of setup slack at SS, so no buffer takes a tap. The top's change file is empty, and
its stage reads the changed tile's views and merges the changed tile's stream into all eight instances.
