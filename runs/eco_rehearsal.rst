Rehearsal of a metal-only change through both levels
====================================================

Runs 40 and 41 are the sign-off of ``eco/rehearsal`` (``make eco``), a change that keeps the function, built on
release 1.2's own layouts in ``build/eco/rehearsal`` of the release's clean clone. It is not released. It shows that
the ECO stage routes only the nets that it touches, keeps the base layers and every layer from V4 up, carries a tile
change through the top, and keeps timing.

The change
----------

In the tile, through spare group 4:

* the spare buffer takes one load (``_4045_/A``) of the register output ``_0205_``;
* the spare flop is clocked from its nearest leaf (``clknet_leaf_2_clock_trunk_0``), takes ``_0213_`` (the output of
  ``opc_bytes_q[34]``) on D and SI, and its QN drives the spare inverter, whose output takes over the scan input of
  ``opc_bytes_q[26]``. The flop stands 1.4 um from ``opc_bytes_q[26]``, and the inverter keeps the chain's polarity,
  since the flop gives only QN. Its SE is on ``net157``, the enable of its neighbours.

At the top, the same through spare group 5, in the spine over the second tile column: the buffer ahead of one load
(``_19668_/A``) of the view register output ``_02913_``, and the flop on ``clknet_leaf_13__05440_``, taking
``_02938_`` and stitched ahead of ``view_q[342]``, 0.4 um away.

Each level's stage reported (``eco.rpt``):

================================  =======  =========================  =========================
net (tile)                        routed   layers before              layers after
================================  =======  =========================  =========================
``_0205_``                        anew     M2 to M4, V1 to V3         M2 to M4, V1 to V3
``_0213_``                        anew     M2, M3, V1, V2             M2 to M4, V1 to V3
``clknet_leaf_2_clock_trunk_0``   branch   M2, M3, V1, V2             M2, M3, V1, V2
``net157``                        branch   M2 to M5, V1 to V4         M2 to M5, V1 to V4
``spare_4_low``                   anew     M2 to M4, V1 to V3         M2 to M4, V1 to V3
three new nets                    new      --                         M2 to M4, V1 to V3
================================  =======  =========================  =========================

================================  =======  =========================  =========================
net (top)                         routed   layers before              layers after
================================  =======  =========================  =========================
``_02913_``                       anew     M2, M3, V1, V2             M2, M3, V1, V2
``_02938_``                       anew     M2, M3, V1, V2             M2 to M4, V1 to V3
``clknet_leaf_13__05440_``        branch   M2 to M5, V1 to V4         M2 to M5, V1 to V4
``net10470``                      branch   M2 to M4, V1 to V3         M2 to M4, V1 to V3
``spare_5_low``                   anew     M2 to M4, V1 to V3         M2 to M4, V1 to V3
three new nets                    new      --                         M2, M3, V1, V2
================================  =======  =========================  =========================

The M5 wire of ``net157`` and of the top's leaf is the wire that they had; the stage found no touched net's wire
above M4 changed.

The top's leaf net has wire on M5. In a first try the stage gave the router M2 to M4 as its layers, and the router
routed that whole net again below M5, since a net with wire above the range is routed anew. The stage now gives the
router the level's own layers and fails when a touched net's wire above M4 changes. The leaf then kept its M5 wire
and got its branch on M2 and M3.

Sign-off
--------

Both configurations (``eco/rehearsal/dec_tile.toml``, ``dec_top.toml``) passed, with ``[frozen]`` and the change's
goals::

    SIGNOFF PASS dec_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_top: 31 passed; not applicable: antenna, rebuilt, faults

    frozen (both levels)
      base_layers: 0 changes
      pins: 0 changes
      outline: 0 changes
      layer/V4 ... layer/M9: 0 changes
    goals (both levels)
      cells_added: 0 (at most 0)    cells_removed: 0 (at most 0)
      cells_moved: 0 (at most 0)    cells_resized: 0 (at most 0)
      nets_rerouted: 8 (at most 8)

The same stages had passed the rehearsal on two earlier placements of the spares, with other nets and leaves, while
the spare insertion was worked out (``spare_insertion.rst``).

The change is confined to M1 to M4 and V1 to V3. The equivalence check proved the tile's 600 registers and 161
outputs, and the top's 4,134 registers and 1,289 outputs, against the synthesized netlist of the unchanged RTL with
``scan_en`` at 0. The spare flop
is compared as no register, since its output reaches only a scan input. The top's levels check took the tile's
change from its own sign-off report.

=========================================  ==================  ==================  =======================
figure                                     release 1.2         rehearsal           from
=========================================  ==================  ==================  =======================
tile setup at SS                           +16.2 ps            +16.1 ps            runs 37, 40
tile hold at FF, func (``scan_in[2]``)     +1.35 ps            +1.31 ps            runs 37, 40
tile hold at FF, shift                     +12.9 ps            +12.9 ps            runs 37, 40
top setup at SS                            +43.9 ps            +43.9 ps            runs 37, 41
top hold at FF, both modes                 +5.4 ps             +5.4 ps             runs 37, 41
tile power, ``u_tile_4`` in ``evex15``     2.844 mW            2.847 mW            runs 37, 40
top power in the virus                     41.52 mW            41.54 mW            runs 37, 41
drop VDD / VSS, top                        1.126 / 1.305%      1.126 / 1.306%      runs 37, 41
=========================================  ==================  ==================  =======================

The tile's hold on ``scan_in[2]`` fell by 0.05 ps, on a path that the change does not touch, by the coupling of the
new wires; no other worst figure moved by more than 0.1 ps. The paths through the change, by the flow's timer on each
level's final extraction:

==============================================  ======================  ======================
pin                                             setup SS, before/after  hold FF, before/after
==============================================  ======================  ======================
tile ``_4045_/A`` (behind the buffer)           839.8 / 800.6 ps        55.9 / 71.5 ps
tile ``spare_4_flop_0/D``                       -- / 938.5 ps           -- / 27.3 ps
tile ``spare_4_flop_0/SI``                      -- / 943.1 ps           -- / 21.8 ps
tile ``opc_bytes_q[26]/SI`` (behind the flop)   950.9 / 948.8 ps        18.9 / 24.9 ps
top ``_19668_/A`` (behind the buffer)           248.6 / 219.2 ps        159.8 / 171.1 ps
top ``spare_5_flop_0/D``                        -- / 938.7 ps           -- / 32.6 ps
top ``spare_5_flop_0/SI``                       -- / 943.5 ps           -- / 27.6 ps
top ``view_q[342]/SI`` (behind the flop)        951.6 / 946.0 ps        24.3 / 26.0 ps
==============================================  ======================  ======================

Across the levels
-----------------

``make eco`` then ran on the changed layouts:

* flat timing: setup +36.6 ps at SS, hold +35.3 ps at SS and +10.7 ps at FF, as on release 1.2's layouts, and in
  shift 8,970 test enables timed, the 8,961 of release 1.2 and the nine spare flops that the change takes, with the
  195 unused spare flops passed over;
* the tile budgets: every pin of the eight tiles within its budget at SS and FF, ``scan_in`` with 77.8 ps left at SS
  and 32.8 ps at FF, as on release 1.2's layouts;
* the scan shift: the tile's chain 3 is 151 flops long and the top's chains stay at 173 flops at most, and every
  chain of both levels shifts with no inversion (tile 4 of 4, top 56 of 56);
* the hand-off set of the change (``build/eco/rehearsal/handoff``) and its check: HANDOFF PASS and HANDOFF TIMING PASS,
  the models within 1.96 ps of netlist and parasitics.

Two checks of the project first failed on the changed layouts, both because of the unused spare flops, whose clock
and scan enable are tied low: flat timing found no clock arrival at 195 register clock pins, and 195 test enables
without a check. Both scripts, and the tile budget script, now pass over a register pin only when it belongs to a
spare flop and sits on its group's tie net, and report how many they passed over. Reading them again showed that a
clock pin on an undriven net had an arrival of 0 and counted as clocked, so every other register pin now needs a
clock. With one spare flop's clock moved to an undriven net, both scripts failed on its eight instances.

Not done: the rehearsal's spare flop was not simulated in the testbench, since its output reaches only the chain,
which the scan shift covers; the rehearsal was made on one layout of each level.
