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
report and the mask list. The change's hand-off set is written into ``build/eco/NAME/handoff``.
``make eco-net-slack`` gives the setup at SS and the hold at FF through every net that the tile's change routed, on
the base tile and on the changed one.

Mask list
---------

A metal-only change is handed over as the list of masks whose shapes differ from the base. ``make mask-list`` compares
the change's stream of each level with the base's, layer by layer over the whole hierarchy (the top's merged stream,
tile cell included), and lists each layer that differs with its shape counts. It fails when a stream cannot be read or
when a layer outside the change's declared ones (M1 to M4 and V1 to V3) differs.

Releases
--------

Release 1.6 is release 1.2's base layers and sources with three stacked changes. The LOCK change
(``lock_undefined``, named by ``RELEASE_ECO``) gives both products' sources. The decode rules (``decode_rules``,
``RELEASE_RULES``) are laid out anew in each product's tile. The reset configuration (``reset_config``,
``RELEASE_TOP_ECO``) is made again as a metal-only change on each product's top, with that product's new tile.

=======================  ======================================================================================
target                   builds and signs off
=======================  ======================================================================================
``make signoff``         release 1.6: the base from its sources, the LOCK change's copy, release 1.4's layouts,
                         then for each product the rules' copy, the new tile and its sign-off, and the top change
                         with that tile, signed off with every own script
``make signoff-1.3``     release 1.3: the base and ``make eco`` on ``lock_undefined``, with its hand-off set in
                         ``build/eco/lock_undefined/handoff``
``make signoff-1.4``     release 1.4: the grade at both levels, with its hand-off set in ``build/1ghz/handoff``
``make signoff-base``    release 1.2 on the base layouts, with its hand-off set in ``build/handoff-base``
``make handoff``         both products' sets of release 1.6, in ``build/handoff/900mhz`` and ``build/handoff/1ghz``
``make handoff-check``   both of those sets
=======================  ======================================================================================

Release 1.5 (both tops changed, the tiles of releases 1.3 and 1.4) is built and signed off by ``make signoff`` at
commit a2ffadd. The LOCK change's tile change file and its configurations (``eco/lock_undefined/dec_tile.eco``,
``dec_top.eco``, ``dec_tile.toml`` and ``dec_top.toml``) and the top change's configurations of release 1.5
(``eco/reset_config/dec_top.toml`` and ``dec_top_1ghz.toml``) are not used by release 1.6, whose tiles are new
layouts. They stay in the tree for ``make signoff-1.3`` and for the record, outside ``make signoff`` and the
landing check.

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

The reset configuration (release 1.5)
-------------------------------------

``eco/reset_config`` is release 1.5's change, made in the top of both products. Reset sets ``config_q`` in
``dec_window_in`` to 000 (compatibility mode with REX2 and EVEX disabled) in place of 101 (specification,
Configuration packets). Ports, pins, cycles, the packet format and the handling of packets stay as released.
``config_q`` is the only register that resets the configuration, since the slots' ``slot_cfg`` registers load from it
and are not reset.

``config_q`` sits in S0 at the spine's west end and is reset through its D logic by the registered reset
``rst_n_q``. Bit 1 resets to 0 already, so only bits 0 and 2 change. The new next state of each is the old next state
ANDed with ``rst_n_q``. In both products the flops of bits 0 and 2 store the bit true, and the reset register gives
only QN, so the branches of its tree next to ``config_q`` carry ``rst_n_q`` inverted. Each bit therefore takes one
INV and one NOR2 of one spare group near ``config_q``: the INV inverts the bit's old D net, and the NOR2 of that and
the inverted reset drives the flop's D pin. The change taps a branch of the reset tree with slack, not the register,
and adds no register, port or tile pin.

The change routes on M1 to M4 and their vias with every other net held. With the top's whole routing range the router
took the long nets of bit 2 up to M6 and moved the upper wire of a tapped branch that reaches a tile pin, so the top
stage of this change (``flow/top/eco_layers.tcl``) holds the global and the detailed router to M4 for the change's
nets, and every net that the change touches must have its pins and wire at or below M4. Every branch of the 900 MHz
top's reset tree near ``config_q`` carries wire on M5 to M7, so that product taps the inverted reset at the output of
the reset register's hold buffer on the scan path (``net16177``), whose wire lies on M2 and M3. The grade taps
``net275``, the leaf of its reset tree that already feeds the reset terms of ``config_q``.

The patch changes ``dec_window_in.sv``, where the new value is a local parameter, the model's reset configuration,
the case generator and the model's self-checks. ``dec_pkg.sv`` and every other file of the tile's source list stay
byte for byte as in releases 1.3 and 1.4, so the released tile sign-offs still describe their sources, and
``CFG_RESET`` in the package has no reader in the change's copy.

Stacking
~~~~~~~~

The released function is release 1.2's RTL with the LOCK patch, so the change stacks on each product's released
sources and layouts and never on release 1.2's. Made as the earlier changes were, by ``make eco`` on release 1.2's
sources and tile, it would ship without the LOCK rule while equivalence, the bench and the frozen check all passed.
The top stage (``flow/top_eco.mk``) therefore copies the product's own sources, applies the change's patch to the
copy, synthesizes the top from it at the product's constraints and applies the product's change file to the
product's routed top with the product's tile views. No tile stage runs. The stream is merged again with the
product's tile stream, so both orientations of the tiles stay as released. ``RELEASE_ECO`` stays ``lock_undefined``,
from which the grade's sources are made.

================  ================================================  ================================================
item              900 MHz product                                   1 GHz grade
================  ================================================  ================================================
released as       release 1.3                                       release 1.4
sources copied    the LOCK change's patched copy                    the grade's source copy (``build/1ghz/src``)
                  (``build/eco/lock_undefined/src``)
tile              the LOCK change's tile, signed off again by       the grade's tile, signed off again by
                  ``eco/lock_undefined/dec_tile.toml``              ``dec_tile_1ghz``
routed top        release 1.2's top (``build/top``), which          release 1.4's top (``build/1ghz/top``)
                  release 1.3 ships with an empty top change
released stream   ``build/eco/lock_undefined/top``                  ``build/1ghz/top``
change file       ``dec_top.eco``                                   ``dec_top_1ghz.eco``
configuration     ``dec_top-reset_config`` (``dec_top.toml``)       ``dec_top_1ghz-reset_config``
                                                                    (``dec_top_1ghz.toml``)
build folder      ``build/eco/reset_config/900mhz``                 ``build/eco/reset_config/1ghz``
hand-off set      ``build/handoff/900mhz``                          ``build/handoff/1ghz``
================  ================================================  ================================================

Each configuration includes its product's locked limits and setup, names the patched copy's design file and the
top synthesized from it, so that equivalence proves the changed netlist against the patched RTL, and takes the
product's tile as its macro with the report of that tile's own sign-off. Its ``[frozen]`` table holds the top DEF
that the product released (release 1.2's top DEF for the 900 MHz product): base layers, pins, outline, and every
layer from V4 up. Its goals allow no cell added, removed, moved or resized, and bound the nets rerouted by a figure
set from the change file before the run.

Checks
~~~~~~

``make top-eco-copy`` runs the stack check (``tests/eco_stack_check.py``) on the patched copy. It fails unless the
copy holds the RTL of the LOCK change's patch and every file outside the change's patch equals the base copy's,
the generated case files aside. ``make top-eco-stack-bad`` applies the change to release 1.2's sources, which lack
the LOCK term, and passes only when the stack check fails there.

Many released runs send windows before their first packet and expect 64-bit decoding. In the copy the case generator
puts a packet of 101 ahead of the first window of every such run and after every reset within a run. The packet is
built without noise, so it draws nothing from the run's random generator, and every later byte, length and mark is
as released. The virus and 15-byte runs therefore keep their activity. Every case file is generated again from the
patched model, and the case check (``tests/eco_cases_check.py``) fails unless every run without new cases keeps the
base's expected records byte for byte and differs in stimulus only by the added packet lines.

The directed cases draw nothing from a run's generator either, and join existing runs, since the design file has
the testbench's maximum of runs. They follow power-up reset and a reset within a run, before any packet: 48 followed
by an opcode (DEC, not REX.W), 62 with both top bits of the next byte set (#UD) and without (BOUND), C4 and C5 in
both forms, D5 (AAD), A0 with a 4-byte moffs, 67 with a memory operand, and a reset while a window with an open
carried instruction is in S1. A packet of 101 followed by the same bytes, and a packet of 000, are controls that
decode alike on both RTLs.

``make top-eco-base-cases`` runs the copy's testbench and cases on release 1.3's function, which is the product's
base copy (the LOCK copy for the 900 MHz product, the grade's source copy for the grade) and not release 1.2's RTL,
where the LOCK cases fail already. It passes only when every run without new cases passes there and every mismatch
in the other runs is a record decoded after a reset and before the first packet that follows it.

Each configuration plants four faults in the new logic of the patched copy, each of which the bench must catch
(``eco/reset_config/faults``): bit 0's reset gate dropped, bit 2's reset gate dropped, the two gates on the wrong
bits, and the reset polarity inverted.

``make top-eco-product PRODUCT=900mhz`` (or ``PRODUCT=1ghz``) signs off the product's top and runs every own script
on its changed layouts with the product's constraints and period: the hand-off set, the floorplan check with its
spare items, the scan shift, the four-state runs, the isolation check, power and drop, the SLVT share, flat timing,
the tile budgets, the hand-off check, the power report, the testbench on the changed final netlists, the setup and
hold through every net that the change routed, and the mask lists. The tile's mask list compares the tile in the
changed stream with the product's tile stream, where no layer may differ. The top's compares the changed stream
with the product's released one, where only M1 to M4 and V1 to V3 may differ.

The stage changed the make files of the ECO and of the grade, so ``make signoff``, which builds release 1.3's base
and tile change and release 1.4's grade on its way, must give the DEF and GDS of runs 45 and 62 byte for byte.
``make signoff-1.3`` and ``make signoff-1.4`` keep the earlier releases' own sign-offs.

Spare cells and nets
~~~~~~~~~~~~~~~~~~~~

The flops are ``u_window_in.config_q[0]`` and ``u_window_in.config_q[2]`` in both products.

=============================  ========================================  ========================================
item                           900 MHz product                           1 GHz grade
=============================  ========================================  ========================================
old D net, bit 0               ``_17917_``                               ``_18052_``
old D net, bit 2               ``_17919_``                               ``_18054_``
spare group                    2, beside ``config_q``                    2, beside ``config_q``
INV and NOR2, bit 0            ``spare_2_inv_0``, ``spare_2_nor2_0``     ``spare_2_inv_0``, ``spare_2_nor2_0``
INV and NOR2, bit 2            ``spare_2_inv_1``, ``spare_2_nor2_1``     ``spare_2_inv_1``, ``spare_2_nor2_1``
inverted reset tapped          ``net16177``, the reset register's hold   ``net275``, the leaf that feeds the
                               buffer on the scan path                   reset terms of ``config_q``
new nets                       ``config0_next_n``, ``config0_next``,     the same names
                               ``config2_next_n``, ``config2_next``
nets routed                    8: the four new nets, both old D nets,    8, as for the 900 MHz product
                               the tap and the group's tie net
                               ``spare_2_low``
=============================  ========================================  ========================================

The decode rules (release 1.6)
------------------------------

``eco/decode_rules`` corrects four rules of the tile's decode (specification, Escape and encoding, Exceptions,
Sizes, and ModRM and SIB):

* in compatibility mode b3, r4 and bit 3 of ``vvvv`` are 0 (``dec_prefix_scan``);
* EVEX with P0[3] at 1 or P1[2] at 0 raises #UD (``dec_prefix_scan``);
* in 64-bit mode the near relative branches E8, E9 and 0F 80 to 0F 8F take a 4-byte iz whatever ``opsize`` holds
  (``dec_format``);
* 0F 20 to 0F 23 in the legacy, REX and REX2 encodings take the mod 3 form (``dec_format``).

Its patch holds the RTL, the model's rules, the model's self-checks and the case generator's directed cases. It
touches neither the top's RTL nor the testbench.

Why a new layout
~~~~~~~~~~~~~~~~

The rules were first weighed as a metal-only change. They need about 28 two-input gates, with opcode decodes of up
to ten literals, against ten logic gates in a spare group, so three groups would have to serve one corner of the
tile through long branches. In the grade's tile the #UD term joins ``prefix.ud`` (``u_prefix_scan.prefix[1]``),
whose D pin had 32.5 ps of setup slack at SS, and the format rules reach ``layout.tail_mask[0]`` with 39.2 ps
(grade tile of release 1.4, its final netlist and parasitics with its functional constraints). The spares are RVT
cells of the smallest drive, and two of them with their branches take about that much. Each product's tile is
therefore laid out again from the patched copy by its own released flow, on its released floorplan. The abstract
must equal the released one byte for byte (the stage compares them), so each product's top, which the change does
not touch, keeps its layout.

The grade's input buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

An equal abstract does not make an equal timing view. The top sees each tile input as the pin's capacitance and the
view's setup arc, and in the grade's top each net of the view drives the same pin on several tiles through chains of
buffers, so a pin that reaches a far buffer loads the whole chain with that wire. The grade's first new tile placed
many port buffers far from their pins (``win_bytes[177]``: 17.9 um of wire, 4.75 fF against 1.05 fF in the released
view; 146 inputs over 10 um of wire against 79), and its top, which had 12.9 ps of setup to spare in release 1.5,
failed by 1.68 ps into ``u_tile_7/win_bytes[177]`` (runs 81 and 83). The port budgets bound the arrival at each pin,
not its load.

The grade's new tile therefore takes one more stage on the routed tile, after the threshold voltages
(``flow/tile/port_buffers.tcl``, ``5_ports``, ``GRADE_TILE_FINAL=5_ports`` in ``make rules-tile``). Each input whose
pin reaches its port buffer over more than ``PORT_BUFFER_REACH`` (10 um) of wire has its buffer moved to the free
place nearest the pin: sites that hold nothing or only filler and decap, with no clock wire on M1 or M2 near them.
The buffer's two nets and the signal nets whose M1 or M2 wire crossed a new place lose their wire and are routed
again with every other net held, as in the metal-only stage, and the freed sites are filled again. No other cell
moves, none is added or resized, and the stage then tries faster twins of the same footprint on paths that fell
below the tile's start and slower twins on the last hold misses. The 900 MHz tile and the released grade's tile do
not take the stage, so releases 1.2 to 1.5 rebuild as released.

Stacking
~~~~~~~~

The rules' patch goes on each product's own sources: the LOCK change's copy for the 900 MHz product and the grade's
copy for the grade. The top change's patch then goes on the rules' copy, as release 1.5 put it on the product's
sources. The two patches touch different RTL files, and applied in either order they give the same tree. The copy
step (``make rules-copy``) runs the stack check with the LOCK patch as the one the copy must hold and the top's RTL
and the testbench as files the patch must leave as they are. The case generator cuts its instructions by the
model's sizes, so most runs change; the case check holds the power workloads (virus, evex15 and idle) to the
base's stimulus and records byte for byte.

===================  =======================================  =======================================
item                 900 MHz product                          1 GHz grade
===================  =======================================  =======================================
sources copied       ``build/eco/lock_undefined/src``         ``build/1ghz/src``
rules' copy          ``build/eco/decode_rules/900mhz/src``    ``build/eco/decode_rules/1ghz/src``
tile flow            release 1.2's, spares after the route    the grade's, spares with the design, and
                                                              input buffers beside their pins
tile                 ``build/eco/decode_rules/900mhz/tile``   ``build/eco/decode_rules/1ghz/tile``
tile configuration   ``dec_tile-decode_rules``                ``dec_tile_1ghz-decode_rules``
                     (``eco/decode_rules/dec_tile.toml``)     (``eco/decode_rules/dec_tile_1ghz.toml``)
top's base           release 1.2's top (``build/top``)        release 1.4's top (``build/1ghz/top``)
top change           ``eco/reset_config/dec_top.eco``         ``eco/reset_config/dec_top_1ghz.eco``
top folder           ``build/eco/decode_rules/900mhz/``       ``build/eco/decode_rules/1ghz/top_change``
                     ``top_change``
top configuration    ``dec_top-decode_rules``                 ``dec_top_1ghz-decode_rules``
hand-off set         ``build/handoff/900mhz``                 ``build/handoff/1ghz``
===================  =======================================  =======================================

The top stage is release 1.5's (``flow/top_eco.mk``), run with the product's variables pointed at the rules' copy
and the new tile (``RULES_TOP_VARIABLES`` in ``flow/rules.mk``). It signs off the top and runs every own script.
Its mask list compares the top's own cells with the product's base top, the tile cell emptied in both streams, since
the tile is a new layout: every tile mask is new.

Checks
~~~~~~

``make rules-rule-cases`` runs the rules' copy's bench and cases on release 1.5's tile function (the product's own
sources) and passes only when every record of the directed cases fails there (``tests/rule_cases_check.py``). The
directed cases cover the four rules, each in every slot, at the end of the ``prefix`` run, after a
packet of the configuration that each needs: 8 for the register bits, 4 for the branches, 4 for the control
register moves (each followed by a 4-byte instruction in the same window) and 6 for the EVEX fixed bits.
``make rules-rule-cases-null`` runs the same on the rules' own copy, where the check must fail.

Each tile configuration plants one fault in each rule, which the bench must catch (``eco/decode_rules/faults``):
b3 kept in compatibility mode, the 0F 8x branches left out, the SIB presence read from the stored mod, and the
EVEX P1[2] term dropped. Each top configuration plants release 1.5's four faults in its own copy.
