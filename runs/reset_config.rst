The reset configuration as a metal-only change in the top
=========================================================

Release 1.5 resets ``config_q`` to 000 in place of 101 (``eco/reset_config``), in the top of both products. Runs 66
to 68 are the working build's sign-offs of the change, on the layouts that ``make top-eco-900mhz-layout`` and
``make top-eco-1ghz-layout`` wrote from commit e61a55b's scripts.

Routing within M4
-----------------

The first change files used one NAND2 and one INV a bit from spare group 2, the NAND2 taking the bit's old D net and a
branch of the reset tree that carries ``rst_n_q`` true (``net1945`` at 900 MHz). Group 2 has one NAND2, INV and NOR2
next to ``config_q`` and its other cells 12 um east, so bit 2's old D net and its new D net each run about 13 um.
Three routes of that change on the 900 MHz top failed the stage's own check that no wire above M4 moves:

==========================================================  ==========================================================
attempt                                                     result
==========================================================  ==========================================================
the released top script, router range M2 to M7              bit 2's two long nets on M5 and M6; the tapped branch,
                                                            which reaches ``u_tile_4/rst_n`` on M5 to M7, got new
                                                            upper wire
M5 to M7 closed to the global router (adjustment 1.0)       the same wire on M5 and M6; with the top's range alone the
                                                            global router gave bit 2's new D net an M6 guide, and the
                                                            detailed router left the old D net's M2 guide for M4 and
                                                            M5
M5 to M7 blocked over the change's cells                    423 router violations where the blockage covers held
                                                            upper wires of other nets
==========================================================  ==========================================================

The fix has two parts. The change's own top script (``flow/top/eco_layers.tcl``) holds the global router and the
detailed router to M4 for the change's nets. The detailed router routes a net with wire above its top layer anew, and
the global router refuses a net with a pin above it, so every net that the change touches must lie at or below M4.
Every branch of the 900 MHz top's reset tree near ``config_q`` carries wire on M5 to M7 and most reach a tile's
``rst_n`` pin; with ``net1944`` as the tap, which reaches no tile, the long nets stayed on M4, but the router redrew
the tap's end-of-line patches on M5 and M6. The only branches with wire on M2 and M3 alone carry the inverted reset,
so each bit takes an INV and a NOR2: the INV inverts the old D net and the NOR2 of that and the inverted reset drives
the flop. The 900 MHz top taps the output of the reset register's hold buffer on the scan path (``net16177``,
``hold16276`` driven by the register's QN), and the grade ``net275``, the leaf of its reset tree that already feeds
the reset terms of ``config_q``. Both are branches after the register, not its own output net.

Nets routed by the change (``eco.rpt`` of each product's top stage):

=================  =======  ===========================  ===========================
net                kind     900 MHz, layers after        1 GHz, layers after
=================  =======  ===========================  ===========================
old D, bit 0       anew     M2 M3 V1 V2                  M2 M3 M4 V1 V2 V3
old D, bit 2       anew     M2 M3 M4 V1 V2 V3            M2 M3 M4 V1 V2 V3
config0_next_n     new      M2 V1                        M2 M3 V1 V2
config0_next       new      M2 M3 V1 V2                  M2 M3 M4 V1 V2 V3
config2_next_n     new      M2 M3 V1 V2                  M2 M3 V1 V2
config2_next       new      M2 M3 M4 V1 V2 V3            M2 M3 M4 V1 V2 V3
tap                branch   M2 M3 M4 V1 V2 V3            M2 M3 M4 V1 V2 V3
spare_2_low        anew     M2 M3 M4 V1 V2 V3            M2 M3 M4 V1 V2 V3
=================  =======  ===========================  ===========================

Eight nets each, the bound that both configurations set before the run; no net's wire above M4 changed. The stage's
own timer, on the extracted top, gives the same worst slacks as the released tops: setup +27.0 ps and hold +9.7 ps at
900 MHz, setup +13.5 ps and hold +11.2 ps in the grade.

Function
--------

``make top-eco-copy`` for each product: the stack check passes (67 files outside the patch equal the base copy's, 4
patched, the LOCK term held, no tile source touched), and the case check passes. Eleven released runs keep release
1.3's expected records byte for byte and gain only quiet packets of 101 (one each, twelve in ``reset``, none in
``formats``, which opens with its own packet). The ``config`` run holds the new cases: 21 stimulus lines (17 windows,
3 packets, 1 reset) and 79 records with one reset marker, 36 of them decoded out of reset.

``make top-eco-base-cases`` on release 1.3's function, for each product: every run without new cases passes, and
``config`` fails on 36 records, all decoded after a reset and before the first packet (BASE CASES PASS).
``make top-eco-base-cases-null`` runs the same on the change's own RTL, where no run fails, and the check fails as it
must. ``make top-eco-stack-bad`` applies the change to release 1.2's sources and the stack check fails on the missing
LOCK term.

The planted faults, each caught by the bench (sign-off's faults check, and the bench with every run going on past its
errors for the runs that catch it):

====================  ==========================================
fault                 runs that fail
====================  ==========================================
bit 0 gate dropped    ``config`` (42 mismatches)
bit 2 gate dropped    ``config`` (4 mismatches, the EVEX #UD records)
gates swapped         ``config``, ``random``, ``prefix``, ``formats``
reset inverted        all 12
====================  ==========================================

Bit 2's fault is caught by four records only, all deterministic, the thinnest catch of the eight.

Sign-off and figures
--------------------

Run 66, the 900 MHz top's first whole sign-off, passed every check but ``record``, which had no row for the new
configuration. Runs 67 (the grade) and 68 (900 MHz) are whole sign-offs with ``--record``, both SIGNOFF PASS with 31
checks passed, the frozen check and every goal included:

=========================================  ======================  ======================  ======================  ======================
figure                                     900 MHz, release 1.3    900 MHz, change         1 GHz, release 1.4      1 GHz, change
=========================================  ======================  ======================  ======================  ======================
setup at SS, top                           +43.914 ps              +43.912 ps              +12.529 ps              +12.873 ps
hold at FF, top                            +5.386 ps               +5.753 ps               +10.642 ps              +10.642 ps
sign-off power of the block                41.523 mW               41.523 mW               47.563 mW               47.564 mW
frozen: base layers, pins, outline, V4 up  --                      0 changes               --                      0 changes
cells added, removed, moved, resized       --                      0, 0, 0, 0              --                      0, 0, 0, 0
nets rerouted (bound 8)                    --                      8                       --                      8
mutants of the top, all and control        29/30, 20/20            29/30, 20/20            29/30, 20/20            29/30, 20/20
=========================================  ======================  ======================  ======================  ======================

The own scripts on each changed product in the working build (``make top-eco-900mhz-checks``,
``make top-eco-1ghz-checks``) passed: flat timing at 900 MHz setup +36.6 ps at SS, hold +33.0 ps at SS and +10.7 ps
at FF, and in the grade +15.6, +34.5 and +10.7 ps, both as released; the tile budgets within at SS and FF; block
power in the virus 41.021 mW (released 41.021) and 46.987 mW (released 46.986), idle 0.88% and 1.06%; the drop at
1.25 times 1.722% and 1.925% at 900 MHz and 1.877% and 2.105% in the grade, as released; every scan chain shifted;
the four-state runs, the isolation check and the hand-off check passed; all 12 bench runs passed on both products'
changed final netlists. Through the change's own nets (``make top-eco-net-slack``, sign-off parasitics):

=================  ============================  ============================
net                900 MHz, setup SS / hold FF   1 GHz, setup SS / hold FF
=================  ============================  ============================
old D, bit 0       +485.6 / +74.9 ps             +283.4 / +85.8 ps
old D, bit 2       +384.0 / +95.1 ps             +181.9 / +111.9 ps
config0_next       +485.6 / +58.0 ps             +283.4 / +70.0 ps
config2_next       +384.0 / +80.4 ps             +181.9 / +87.5 ps
tap                +791.9 / +27.1 ps (a)         +592.2 / +70.0 ps
=================  ============================  ============================

(a) the hold is at the tap's other load, the scan input of ``u_broadcast.view_q[399]``.

Both mask lists give M2, V1, V2, M3, V3 and M4 in the cell ``dec_top`` alone; M1 shapes differ where the new vias'
pads lie on existing M1, with the merged geometry equal. The tile as merged into each changed stream has no mask
that differs from the product's tile stream.

Not run in the working build: the ``--release`` bars, which run 69's release runs cover. The changed top's flow
synthesis at 8 threads gives 18,959 cells in the grade against the grade's own 18,213 at 6; it is the reference of
equivalence only.
