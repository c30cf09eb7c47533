The LOCK rule as a metal-only change
====================================

Runs 42 to 44 build and sign off ``eco/lock_undefined``, release 1.3's change, on release 1.2's own layouts in the
working build: LOCK with no ModRM byte or with ModRM.mod = 3 raises #UD, below #GP and assist. The term is
``exc[0]' = exc[0] | (!exc[1] & lock & (!modrm_p | mod == 3))`` in S5, built from five spares of the tile's group 3.
The top has no change of its own.

Cases on release 1.2's RTL (run 42)
-----------------------------------

The change's cases were written from the rule and added to the prefix run (99 records) and the straddle run (nine
LOCK forms among 74 records), and every case file was generated again from the patched model. ``make eco-base-cases``
runs the change's testbench and cases on release 1.2's RTL, with each run going on past its first errors. Every
mismatch is ``exc expected 1 got 0``:

=====================  ======  ==========================================================
run                    result  mismatch lines
=====================  ======  ==========================================================
prefix                 FAIL    1,891, of which 58 in the new directed records
random (seed 1)        FAIL    63
multipass (seed 2)     FAIL    20
straddle               FAIL    9, of which 5 in the new carried LOCK forms
reset (seed 4)         FAIL    2
config (seed 3)        FAIL    1
long                   FAIL    1
virus, evex15, idle,   pass    0
formats, order
=====================  ======  ==========================================================

The directed records seen failing include F0 01 C0, F0 90, F0 05 imm32, F0 A0 moffs, F0 0F 20 C0 and F0 0F 22 C0 in
64-bit mode, F0 40 and F0 A1 in compatibility mode, F0 D5 10 50 with REX2, LOCK with 13 segment prefixes before 90 at
the fast-path depth, and the eight rotated forms in every slot. The VEX and EVEX forms (#UD already), the memory forms,
the assist case and the over-long forms give the same result on both RTLs, as they must. The records that fail in
the released runs are the 1,913 LOCK records with no ModRM byte or mod = 3, of which the reset run delivers only some.

The change's patch passes the model's self-checks (37 tests) and, on the patched copy, the testbench, coverage (100%
of lines and branches at both levels) and mutants (tile 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20; the top's
one survivor is the group-field mutant that ``make iso-check`` catches). Before the change's sign-off, each of the
three planted faults was run through all twelve runs by hand: dropping the ModRM presence failed 6 runs, dropping one
mod bit 5 or 6, and dropping the ``exc[1]`` gate 2 (the 178 over-long LOCK records of the prefix run and the carried
17-byte form).

The tile's change (run 43)
--------------------------

Spare group 3 stands nearest to the ``exc[0]`` record register (53.5, 4.3 um), the ModRM byte's registers and the
``modrm_p`` register (48.6 to 49.6, 9.2 to 10.3 um). The ``lock`` register is 15 um away at (51.7, 21.9 um). The
tapped nets have 505 to 934 ps of setup slack at SS, so the group's buffer takes no tap. The stage reported
(``eco.rpt``):

============================  =======  =========================  =========================
net                           routed   layers before              layers after
============================  =======  =========================  =========================
``_0178_`` (``modrm_p`` QN)   branch   M2 to M4, V1 to V3         M2 to M4, V1 to V3
``_0193_`` (ModRM bit 6 QN)   branch   M2 to M6, V1 to V5         M2 to M6, V1 to V5
``_0194_`` (ModRM bit 7 QN)   branch   M2 to M5, V1 to V4         M2 to M5, V1 to V4
``_0290_`` (``lock`` QN)      branch   M2, M3, V1, V2             M2 to M4, V1 to V3
``_1266_`` (old ``exc[0]``)   anew     M2, M3, V1, V2             M2, M3, V1, V2
``_1268_`` (``exc[1]``)       branch   M2, M3, V1, V2             M2, M3, V1, V2
``spare_3_low``               anew     M2 to M4, V1 to V3         M2 to M4, V1 to V3
five new nets                 new      --                         M2, M3 (and M4), V1 to V3
============================  =======  =========================  =========================

No touched net's wire above M4 changed. ``make eco-net-slack`` gives the setup at SS and hold at FF through each net,
on the base tile and on the changed one, with the flow's extraction:

============================  ===========  ===========  ==========  ==========
net                           setup base   setup        hold base   hold
============================  ===========  ===========  ==========  ==========
``_0178_``                    505.2        498.2        45.3        47.4
``_0193_``                    764.8        739.1        44.9        45.5
``_0194_``                    765.1        743.8        45.7        47.0
``_0290_``                    934.2        765.1        22.2        35.0
``_1266_``                    863.5        820.4        32.7        51.0
``_1268_``                    836.4        707.0        44.5        46.0
``lock_exc0`` (new D net)     --           707.0        --          51.0
============================  ===========  ===========  ==========  ==========

The new path ends at ``rec_data[141]``'s D pin with 707.0 ps of setup at SS and 51.0 ps of hold at FF. The tile's
worst paths are elsewhere and did not move: setup +16.2 ps and hold at FF +1.35 ps on ``scan_in[2]``.

Sign-off of the tile's change (run 43)::

    PASS  frozen       13 of 13 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       3 of 3 items passed
    PASS  equiv        5 of 5 items passed
    PASS  rtl          5 of 5 items passed
    SIGNOFF PASS dec_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels

The frozen figures are 0 cells added, removed, moved or resized and 12 nets rerouted, against a bound of 12.

The top on the changed tile (run 44)
------------------------------------

The top's stage ran with an empty change file on the changed tile's abstract, views and stream, routed nothing, and
merged the changed tile into all eight instances. Its DEF equals release 1.2's byte for byte, and its timing, power
and drop are release 1.2's: setup +43.9 ps at SS, hold +5.4 ps at FF, 41.52 mW, drops 1.126% (VDD) and 1.306% (VSS).

The sign-off's frozen check does not compare a layout with a start that equals it::

    OPEN  frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself
    OPEN  goals        3 of 8 items passed
            error cells_added: this run measured no figure cells_added; ...
    SIGNOFF OPEN dec_top-lock_undefined (not signed off): 28 passed; open: frozen, goals;
        not applicable: antenna, rebuilt, faults, record

The first run of the top's configuration (under the released top's name) failed on these two checks. The top's
configuration was then named apart (``dec_top-lock_undefined``), so that its pending rows are its own, and the two
checks stand open as ``tool:`` rows in ``signoff/pending``. ``make eco-top-unchanged`` stands in: with an empty top
change file, the change's top DEF must equal release 1.2's byte for byte. It passes, and it fails when given the top's
routed DEF before its spares as the start. Run 44 was made with ``--record`` and wrote the top's figures under its new
name into ``runs/signoff.csv``. Every other check passed, the equivalence and RTL checks against the patched copy,
the changed tile as the macro with its run 43 report (levels), gate simulation and mutants included.

Mask list
---------

``make mask-list`` compared the streams of both levels with release 1.2's, layer by layer over the whole hierarchy:

=====  ========  =====================  =====================  =============================
layer  GDS       tile shapes, base      top shapes, base       merged geometry
                 only / change only     only / change only
=====  ========  =====================  =====================  =============================
M1     19/0      14 / 17                112 / 136              equal (the vias' M1 pads lie
                                                               on existing M1)
V1     21/0      14 / 17                112 / 136              differs, 0.010 um2 a tile
M2     20/0      61 / 83                488 / 664              differs, 0.281 um2 a tile
V2     25/0      18 / 33                144 / 264              differs, 0.017 um2 a tile
M3     30/0      37 / 79                296 / 632              differs, 0.604 um2 a tile
V3     35/0      3 / 15                 24 / 120               differs, 0.008 um2 a tile
M4     40/0      5 / 24                 40 / 192               differs, 0.355 um2 a tile
=====  ========  =====================  =====================  =============================

The mask list of both levels is M2, M3, M4, V1, V2 and V3. At the top, only the tile cell differs. Every other layer
of both streams, the base layers and everything from V4 up, is equal. The script was seen to fail on a truncated and
a missing stream, on a declared list that leaves out a differing layer (``--layers M2`` on the rehearsal's streams),
and on copies of the base stream with a cell moved by 0.054 um, a shape added on Active, a top-level cell moved, and
an M1 box added inside the tile cell of the top's stream.

Cross-level checks on the changed layouts
-----------------------------------------

==============================================  ===================  ===================
figure                                          release 1.2          change
==============================================  ===================  ===================
flat setup at SS, hold at FF                    +36.6, +10.7 ps      +36.6, +10.7 ps
flat hold in shift at FF                        +10.7 ps             +10.7 ps
tile budgets, ``scan_in`` left at SS and FF     77.8, 32.8 ps        77.8, 32.8 ps
scan shift                                      56 chains            56 chains
block in the virus (power script)               41.018 mW            41.021 mW
block in the 15-byte run                        30.649 mW            30.651 mW
block idle                                      0.362 mW             0.362 mW
heaviest tile instance, ``u_tile_4`` evex15     2.898 mW             2.898 mW
drop of both levels at 1.25 times, VDD, VSS     1.722, 1.925%        1.722, 1.925%
SLVT share, tile, top, block                    2.46, 3.81, 3.05%    2.46, 3.81, 3.05%
==============================================  ===================  ===================

The five spares add their internal power and the new nets' wire to the tile, about 0.003 mW over the block in the
virus run. Every figure stayed within its band.

Checks seen to fail
-------------------

Each new check was run once on a bad input. ``make eco-base-cases`` with a source copy whose testbench reads the
base's own cases ended with "the change's cases pass on the base RTL" and a non-zero exit. ``make eco-top-unchanged``
failed with the top's routed DEF before its spares as the start. ``tests/timing/net_slack.tcl`` stopped with "no timed
path through spare_3_low" on the group's tie net. The mask list's failures are listed above.

Release runs
------------

Runs 45 to 48 repeated the change from a clean clone of the release commit (``doc/release.rst``). ``make signoff``
gave the same layouts as runs 43 and 44 byte for byte and the same sign-off verdicts, and every own script passed.
``runs/lock_undefined_tile_signoff.txt`` and ``runs/lock_undefined_top_signoff.txt`` hold excerpts of its two
sign-off reports.
