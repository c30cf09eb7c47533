Releases
========

Crediton-DEC is the prefix-merge and operand-field extraction stage of an 8-wide x86 decoder, delivered to chip
integration as the hard block ``dec_top`` with its eight ``dec_tile`` instances, in ASAP7 at 900 MHz and, from
release 1.4, in a 1 GHz grade of the same function, outline and pins. A release is
named by the commit that its release runs were made on, from a clean clone. The commit that follows it adds only
documents and the report files of those runs.

=======  ============  ==================  ========================================================================
release  commit        documents commit    release runs (table of runs in ``runs/README.rst``)
=======  ============  ==================  ========================================================================
1.6      5a4d350       the next on main    86 ``make signoff`` (both products with the decode rules' new tiles and
                                           the top change), 87 to 90 ``--release`` of both tiles and both tops,
                                           91 ``make signoff-base``
1.5      a2ffadd       the next on main    69 ``make signoff`` (both products with the top change), 70 to 73
                                           ``--release`` of both tops and both tiles, ``make handoff`` and its
                                           check, 74 and 76 ``make signoff-base``, 75 ``make signoff`` again;
                                           after it on main, 77 to 79 (Release 1.5, After the release)
1.4      24a777f       the next on main    62 ``make signoff`` (both products), 63 and 64 ``--release`` of the 1 GHz
                                           grade, ``make handoff`` and its check, 65 ``make signoff-base``
1.3      28221d9       the next on main    45 ``make signoff``, 46 and 47 ``--release``, ``make handoff`` and its
                                           check, 48 ``make signoff-base``
1.2      bdbf5a5       the next on main    37 ``make signoff``, 38 and 39 ``--release``, 40 and 41 ``make eco``
1.1      7aa33ad       the next on main    31 ``make signoff``, 32 and 33 ``--release``, ``make handoff`` and its check
1.0      95c5bd9       c93058a             18 ``make signoff``, 19 and 20 ``--release``
=======  ============  ==================  ========================================================================

Release 1.6
-----------

Release 1.6 mends four decode rules of the tile, in both products (specification, Escape and encoding,
Exceptions, Sizes, and ModRM and SIB):

* in compatibility mode VEX and EVEX B, R' and vvvv bit 3 add nothing to ``reg``, ``base`` and ``vvvv``;
* EVEX with P0 bit 3 set or P1 bit 2 clear raises #UD;
* in 64-bit mode 66 no longer shortens the displacement of E8, E9 and 0F 80 to 0F 8F, which take 4 bytes;
* 0F 20 to 0F 23 take the register form whatever ModRM.mod holds: no SIB byte, displacement or RIP-relative address.

The specification also states the VEX map check on all five mmmmm bits, operand size 16 with 66 or pp = 01 together
with the branch rule, and that EVEX V' keeps its place in ``vvvv`` and ``index`` in compatibility mode. Ports, pins,
outline, cycles and the packet format stay as released, and so does each product's top, but for release 1.5's change.

What changed
~~~~~~~~~~~~

The change is ``decode_rules``: a patch (``eco/decode_rules/rtl.patch``) on each product's own sources, the LOCK
change's copy for the 900 MHz product and the grade's copy for the grade, which mends ``dec_prefix_scan`` and
``dec_format``, the reference model, its self-checks and the case generator, whose directed cases add the four
rules in every slot. The rules need about 28 two-input gates against 10 a spare group, on endpoints with 32.5 and
39.2 ps of setup in the grade's tile, so each product's tile is laid out anew from the patched copy by its own
released flow on its released floorplan, and its abstract must equal the released one byte for byte. Release 1.5's
top change is then made again on each product's top with the new tile, by the top change's own stage and scripts.
The grade's new tile takes one more stage on the routed tile, which moves 146 far input buffers beside their pins
and routes their nets again with every other net held: without it the grade's released top failed by 1.68 ps into
``u_tile_7/win_bytes[177]``, whose pin load had grown from 1.05 to 4.75 fF (ECO document, The decode rules and The grade's
input buffers; ``runs/decode_rules.rst``).

Acceptance
~~~~~~~~~~

Figures of run 86 and of the own scripts in it, for each product against its release 1.5.

=============================================  ======================================  ======================================
figure                                         900 MHz (release 1.5 in brackets)       1 GHz grade (release 1.5 in brackets)
=============================================  ======================================  ======================================
sign-off of the new tile                       PASS, 28 passed, and under              PASS, 28 passed, and under
                                               ``--release`` (runs 86, 87)             ``--release`` (86, 89)
sign-off of the top with the new tile and      PASS, frozen and goals included, and    PASS, frozen and goals included, and
release 1.5's change                           under ``--release`` (86, 88)            under ``--release`` (86, 90)
rules' directed cases on release 1.5's tile    176 of 176 records fail; the check      the same
function                                       fails on the rules' own RTL
planted faults, tile / top                     4 of 4 / 4 of 4                         4 of 4 / 4 of 4
tile, setup at SS / hold at FF                 +10.5 / +3.0 ps (+16.2 / +1.4)          +0.93 / +0.28 ps (+4.9 / +0.9)
top, setup at SS / hold at FF                  +43.9 / +5.8 ps (+43.9 / +5.8)          +12.87 / +10.64 ps (+12.9 / +10.6)
flat, setup at SS / hold at FF                 +48.6 / +10.7 ps (+36.6 / +10.7)        +14.6 / +9.9 ps (+15.6 / +10.7)
tile budgets in the routed block               within, at SS and FF (worst view pin    within, at SS and FF (worst view pin
                                               73.5 ps inside its budget)              25.2 ps inside its budget)
block power in the virus, idle                 40.906 mW (41.021), 0.87% (0.88%)       47.861 mW (46.987), 1.06% (1.06%)
IR at sign-off, tile / top, VDD                0.162% / 1.123%                         0.175% / 1.314%
IR at sign-off, tile / top, VSS                0.142% / 1.302%                         0.171% / 1.505%
IR at 1.25 times, both levels                  1.606% VDD, 1.805% VSS (1.722, 1.925)   1.860% VDD, 2.095% VSS (1.877, 2.105)
SLVT share, tile / top / block                 1.36 / 3.81 / 2.43% (2.46 / 3.81 /      20.08 / 4.00 / 12.92% (19.37 / 4.00 /
                                               3.05)                                   12.51)
tile cells, utilization                        5,432, 53.86%                           5,449, 53.72%
hand-off set and its check                     HANDOFF TIMING PASS, HANDOFF PASS       HANDOFF TIMING PASS, HANDOFF PASS
mask list, top's own cells / tile              M2 V1 V2 M3 V3 M4 / every mask new      M2 V1 V2 M3 V3 M4 / every mask new
releases kept                                  release 1.2's base rebuilt with run     release 1.4's grade rebuilt with run
                                               69's DEF and GDS byte for byte          69's DEF and GDS byte for byte
=============================================  ======================================  ======================================

Each top's DEF equals its release 1.5 DEF byte for byte (900 MHz e9effe4d, 1 GHz 3c46a3ef): the tops are as
released, and only their streams change, with the new tile merged in. The grade tile's setup and hold margins are
thinner than release 1.4's tile; see Open in release 1.6.

Release runs
~~~~~~~~~~~~

From a clean clone of 5a4d350, on 8 threads:

* ``make signoff SIGNOFF_ARGS=--record`` (run 86), 98 minutes, exit 0. Release 1.2's base and release 1.4's grade
  came out with the DEF and GDS of run 69 byte for byte (base tile 33d4193c and 142059ab, base top e50c1698 and
  ab65aa52, grade tile 6a4e44ae and 3d7ee1c1, grade top a9b03bb5 and 66a23cde, the first eight hex digits of each
  SHA-256). The new tiles: 900 MHz DEF 195a7ba0 (as in run 83) and GDS 4cab1f9a, grade DEF b1b95097 and GDS
  fc091746 (as in run 85); the changed tops' DEFs equal release 1.5's (e9effe4d, 3c46a3ef), their streams are new
  (900 MHz b6b2692e, grade 01b08e12). Its sign-off lines:

  - ``SIGNOFF PASS dec_tile-decode_rules: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record``
  - ``SIGNOFF PASS dec_top-decode_rules: 31 passed; not applicable: antenna, rebuilt, record``
  - ``SIGNOFF PASS dec_tile_1ghz-decode_rules: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    record``
  - ``SIGNOFF PASS dec_top_1ghz-decode_rules: 31 passed; not applicable: antenna, rebuilt, record``

  Every own script passed on both products: stack and case checks of the copies, hand-off set and check, floorplan
  and spare items, scan shift of every chain, four-state runs, isolation check, power and drop, SLVT share, flat
  timing in both modes, tile budgets, power report, mask lists, and the rules' directed cases (``RULE CASES PASS``
  on release 1.5's tile function, and the check failing on the rules' own RTL as it must). The ``--record`` runs
  left ``runs/signoff.csv`` as committed, and no committed file changed.
* ``signoff run --release`` of the four configurations on the same clone (runs 87 to 90):

  - run 87, ``eco/decode_rules/dec_tile.toml``: ``SIGNOFF PASS dec_tile-decode_rules: 29 passed; not applicable:
    frozen, macros, antenna, rebuilt, levels``
  - run 88, ``eco/decode_rules/dec_top.toml``: ``SIGNOFF PASS dec_top-decode_rules: 32 passed; not applicable:
    antenna, rebuilt``
  - run 89, ``eco/decode_rules/dec_tile_1ghz.toml``: ``SIGNOFF PASS dec_tile_1ghz-decode_rules: 29 passed; not
    applicable: frozen, macros, antenna, rebuilt, levels``
  - run 90, ``eco/decode_rules/dec_top_1ghz.toml``: ``SIGNOFF PASS dec_top_1ghz-decode_rules: 32 passed; not
    applicable: antenna, rebuilt``

* ``.ci/run`` in a second clean clone of 5a4d350 with an empty home: 27 passed, 0 failed.

* ``make signoff-base`` (run 91), release 1.2's own sign-off, after runs 87 to 90 on the same clone, 37 minutes,
  exit 0:
  ``SIGNOFF PASS dec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults`` and
  ``SIGNOFF PASS dec_top: 31 passed; not applicable: frozen, antenna, rebuilt``; every own script of the base passed,
  flat timing, tile budgets (``BUDGETS PASS`` slow and fast), ``HANDOFF TIMING PASS``, ``HANDOFF PASS`` against
  release 1.2's own sources and ``POWER REPORT PASS`` among them, and no committed file changed.

Open in release 1.6
~~~~~~~~~~~~~~~~~~~

* The grade's new tile signs off with setup +0.93 ps at SS and hold +0.28 ps at FF, thinner than release 1.4's tile
  (+4.9 and +0.9 ps); the setup path is SLVT throughout.
* The input-buffer stage chooses buffers by the length of the pin's wire, not by the top's slack at the pin; 79 view
  pins still carry more than 2 fF.
* Release 1.3's own top configuration keeps its frozen and goals ``tool:`` rows; the sign-off command is still
  1.6d, with which run 77 saw the frozen check stop, so they were not tried again.
* The open items of release 1.5 stand (README, Open), but for the two release checks that d4f2035 and 0725c85 mend,
  which release 1.6 carries.

Release 1.5
-----------

Release 1.5 resets the decode configuration to 000, compatibility mode with REX2 and EVEX disabled, in place of 101
(64-bit mode, REX2 disabled, EVEX enabled), because a processor leaves power-up, reset and INIT outside IA-32e mode
and with neither the AVX-512 state that EVEX needs nor the APX state that REX2 needs enabled (specification,
Configuration packets). It is made as a metal-only change in the top of both products, named ``reset_config``:
the 900 MHz product (release 1.3, release 1.2's base with the LOCK tile change) and the 1 GHz grade (release 1.4).
Ports, pins, cycles, the packet format and the handling of packets stay as released, and no tile changes. The front
end sends a configuration packet before any code that must decode otherwise (integration notes, Reset and scan).

What changed
~~~~~~~~~~~~

* ``eco/reset_config``: the patch (the reset value as a local parameter of ``dec_window_in``, the model's reset
  configuration, the case generator and the model's self-checks), a change file and a configuration for each
  product's top (``dec_top-reset_config``, ``dec_top_1ghz-reset_config``), and four planted faults for each.
* ``flow/top_eco.mk``: the top change stacked on each product's released sources and layouts, with no tile stage and
  a build folder per product (``build/eco/reset_config/900mhz``, ``build/eco/reset_config/1ghz``), and
  ``flow/top/eco_layers.tcl``, the change's top stage, which holds both routers to M4 for the change's nets.
* Checks: the stack check (``tests/eco_stack_check.py``), the case check (``tests/eco_cases_check.py``), the
  base-case check on release 1.3's function (``tests/eco_base_cases.py``), the testbench on the changed final
  netlists, setup and hold through the change's nets, and the mask lists of both levels.
* Release targets: ``make signoff`` signs off what release 1.5 ships; ``make signoff-1.3`` and ``make signoff-1.4``
  keep the earlier releases' own sign-offs and ``make signoff-base`` release 1.2's. ``make handoff`` writes both
  products' views with the change into ``build/handoff/900mhz`` and ``build/handoff/1ghz``; release 1.3's and 1.4's
  own sets moved to ``build/eco/lock_undefined/handoff`` and ``build/1ghz/handoff``. CI adds both products' copies,
  their model self-checks, the lock, design and bench checks of both configurations and the stack check seen to
  fail.
* Findings (design review, N1 to N4).

Spare cells and nets
~~~~~~~~~~~~~~~~~~~~

Each product takes four spares of group 2, beside ``config_q``: ``spare_2_inv_0`` and ``spare_2_nor2_0`` for bit 0,
``spare_2_inv_1`` and ``spare_2_nor2_1`` for bit 2. Each INV inverts its bit's old D net, and each NOR2 of that and
the inverted reset drives the flop's D pin. The inverted reset is tapped at ``net16177`` in the 900 MHz top, the
output of the reset register's hold buffer on the scan path, and at ``net275`` in the grade, the leaf of its reset
tree that already feeds the reset terms of ``config_q``; every branch of the 900 MHz top's tree near ``config_q``
carries wire on M5 to M7, which the change may not move. Each change routes 8 nets, the bound in its configuration:
the four new ones (``config0_next_n``, ``config0_next``, ``config2_next_n``, ``config2_next``), both old D nets
(``_17917_`` and ``_17919_`` at 900 MHz, ``_18052_`` and ``_18054_`` in the grade), the tap and the group's tie net
``spare_2_low`` (ECO document, The reset configuration).

Mask lists
~~~~~~~~~~

From ``make top-eco-masks`` of each product in run 69, each changed top stream against the product's released one
(release 1.3's top stream at 900 MHz, release 1.4's in the grade) over the whole hierarchy:

=========  =================================  ==================================  =====================================
product    masks that differ                  shapes changed, geometry equal      tile cell (``dec_tile``)
=========  =================================  ==================================  =====================================
900 MHz    M2, V1, V2, M3, V3, M4             M1                                  no mask differs from its stream
1 GHz      M2, V1, V2, M3, V3, M4             M1                                  no mask differs from its stream
=========  =================================  ==================================  =====================================

Every difference lies in the cell ``dec_top``. The tile as merged into each changed stream has no mask that differs
from the product's tile stream.

Acceptance
~~~~~~~~~~

Figures of run 69 and of the own scripts in it, for each product with the change against its release.

=============================================  ======================================  ======================================
figure                                         900 MHz (release 1.3 in brackets)       1 GHz grade (release 1.4 in brackets)
=============================================  ======================================  ======================================
sign-off of the top with the change            PASS, frozen and goals included, and    PASS, frozen and goals included, and
                                               under ``--release`` (runs 69, 71)       under ``--release`` (runs 69, 73)
sign-off of the tile as released               PASS, and under ``--release`` (69, 70)  PASS, and under ``--release`` (69, 72)
cases on release 1.3's function                11 runs pass; ``config`` fails on 36    the same
                                               records, all out of reset
cases on the patched copy and the changed      12 of 12 runs pass (sign-off's bench,   12 of 12 runs pass
final netlists                                 ``make top-eco-gatesim``)
planted faults                                 4 of 4 caught                           4 of 4 caught
LOCK cases (``prefix``, ``straddle``)          #UD as released, expected records       the same
                                               byte for byte
setup at SS, top / flat                        +43.9 (+43.9) / +36.6 (+36.6) ps        +12.9 (+12.5) / +15.6 (+15.6) ps
hold at FF, both modes, top / flat             +5.8 (+5.4) / +10.7 (+10.7) ps          +10.6 (+10.6) / +10.7 (+10.7) ps
hold at SS, both modes, top / flat             +28.9 / +33.0 ps                         +34.7 (+34.7) / +34.5 (+34.5) ps
tile, setup at SS / hold at FF                 +16.2 / +1.4 ps, as released            +4.9 / +0.9 ps, as released
tile budgets in the routed block               within, at SS and FF                    within the grade's, at SS and FF
block power in the virus                       41.021 mW (41.021)                      46.987 mW (46.986)
IR at 1.25 times, tile / top, VDD              0.315% / 1.408% (as released)           0.269% / 1.608% (as released)
IR at 1.25 times, tile / top, VSS              0.293% / 1.633% (as released)           0.263% / 1.843% (as released)
idle                                           0.88% (0.88%)                           1.06% (1.06%)
SLVT share, tile / top / block                 2.46 / 3.81 / 3.05% (as released)       19.37 / 4.00 / 12.51% (as released)
scan shift, four-state runs, isolation         every chain, PASS, PASS                 every chain, PASS, PASS
mutants, tile / top                            30/30 and 20/20 / 29/30 and 20/20       30/30 and 20/20 / 29/30 and 20/20
coverage of lines and branches                 100%, 100% at both levels               100%, 100% at both levels
mask list, top / tile                          M2 V1 V2 M3 V3 M4 / none                M2 V1 V2 M3 V3 M4 / none
releases kept                                  run 45's DEF and GDS rebuilt byte for   run 62's DEF and GDS rebuilt byte for
                                               byte; ``make signoff-base`` PASS (76)   byte
=============================================  ======================================  ======================================

The top's setup moved by less than 0.4 ps and its hold at FF did not fall; the change's own paths have 180 ps or more
of setup at SS and 58 ps or more of hold at FF (``make top-eco-net-slack``), so the new cells set no worst path. The
900 MHz tap's other load, the scan input of ``u_broadcast.view_q[399]``, holds by 27.1 ps at FF.

Release runs
~~~~~~~~~~~~

From a clean clone of a2ffadd, on 8 threads:

* ``make signoff`` (run 69), 122 minutes. Release 1.2's base, release 1.3's tile change and release 1.4's grade
  came out with the DEF and GDS of runs 45 and 62 byte for byte (base tile 33d4193c and 142059ab, base top e50c1698
  and ab65aa52, LOCK tile 63405698 and 98b8dea8, LOCK top stream d5302e59, grade tile 6a4e44ae and 3d7ee1c1, grade
  top a9b03bb5 and 66a23cde, the first eight hex digits of each SHA-256), and the changed tops with those of the
  working runs 67 and 68 (900 MHz e9effe4d and 2e3c32e2, 1 GHz 3c46a3ef and 77577408). Its sign-off lines:

  - ``SIGNOFF PASS dec_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels`` (the LOCK tile,
    ``eco/lock_undefined/dec_tile.toml``)
  - ``SIGNOFF PASS dec_top-reset_config: 32 passed; not applicable: antenna, rebuilt``
  - ``SIGNOFF PASS dec_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
  - ``SIGNOFF PASS dec_top_1ghz-reset_config: 32 passed; not applicable: antenna, rebuilt``

  Every own script passed on both products (hand-off set and check, floorplan and spare items, scan shift,
  four-state runs, isolation check, power and drop, SLVT share, flat timing, tile budgets, power report, mask lists,
  setup and hold through the change's nets, the bench on the changed netlists), and no committed file changed.
* ``signoff run --release`` of the four configurations (runs 70 to 73):

  - run 70, ``eco/lock_undefined/dec_tile.toml``: ``SIGNOFF PASS dec_tile: 30 passed; not applicable: macros, antenna,
    rebuilt, levels``
  - run 71, ``eco/reset_config/dec_top.toml``: ``SIGNOFF PASS dec_top-reset_config: 32 passed; not applicable:
    antenna, rebuilt``
  - run 72, ``signoff/dec_tile_1ghz.toml``: ``SIGNOFF PASS dec_tile_1ghz: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults``
  - run 73, ``eco/reset_config/dec_top_1ghz.toml``: ``SIGNOFF PASS dec_top_1ghz-reset_config: 32 passed; not
    applicable: antenna, rebuilt``

* ``make handoff handoff-check``: HANDOFF TIMING PASS and HANDOFF PASS for both products' sets with the change, in
  ``build/handoff/900mhz`` and ``build/handoff/1ghz``
* ``make signoff-base``, release 1.2's own sign-off. The clone of runs 69 to 73 was lost with its machine before
  this target had run on it, so it ran in a new clean clone of a2ffadd:

  - run 74, ``make signoff-base`` alone in the empty clone, 84 minutes: ``SIGNOFF PASS dec_tile: 28 passed; not
    applicable: frozen, macros, antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS dec_top: 31 passed; not
    applicable: frozen, antenna, rebuilt``, with the base's DEFs and GDS as in run 69 and every own script before
    the hand-off check passed; then the hand-off check of release 1.2's set failed with ``HANDOFF FAIL``, since its
    sources defaulted to release 1.3's LOCK copy (``build/eco/lock_undefined/src/rtl``), which only ``make signoff``
    writes. The target has read that copy since release 1.3, and runs 48 and 65 passed because each ran on the
    clone of its release's ``make signoff``.
  - run 75, ``make signoff`` on that clone: ``SIGNOFF PASS dec_tile: 30 passed; not applicable: macros, antenna,
    rebuilt, levels``, ``SIGNOFF PASS dec_top-reset_config: 32 passed; not applicable: antenna, rebuilt``,
    ``SIGNOFF PASS dec_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults`` and
    ``SIGNOFF PASS dec_top_1ghz-reset_config: 32 passed; not applicable: antenna, rebuilt``, with every DEF and GDS
    of run 69 byte for byte (the fifteen hashes above). Every own script of the 900 MHz product passed, and those
    of the grade up to its tile budgets. It was stopped there after 176 minutes, to leave time for run 76 on the
    same clone: the grade's hand-off check, power report, mask lists, slack through the change's nets, bench on
    the changed netlists and base-case check did not run in it (they passed in run 69).
  - run 76, ``make signoff-base`` after it on the same clone, as runs 48 and 65 ran, 37 minutes: ``SIGNOFF PASS
    dec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS
    dec_top: 31 passed; not applicable: frozen, antenna, rebuilt``; the hand-off check gave ``HANDOFF TIMING PASS``
    and ``HANDOFF PASS``, the floorplan, scan, four-state, spare, power, drop and SLVT scripts passed again, and the
    flat timing and tile budgets, whose inputs had not changed since run 74, were not redone (they passed there);
    exit 0, and no committed file changed
  - run 74's hand-off set, checked by hand against release 1.2's own sources
    (``tests/handoff_check.py build/handoff-base --rtl rtl``): ``HANDOFF PASS``

  Commit d4f2035 on main, after the release, makes the target check release 1.2's set against release 1.2's own
  sources (run 78 below).
* ``.ci/run`` in a second clean clone of a2ffadd with an empty home: 23 passed, 0 failed, in 8.6 minutes

After the release
~~~~~~~~~~~~~~~~~

The commit of the release notes, b6a0d9d, failed the landing check (``.ci/run``: 21 passed, 2 failed). Its notes
quote the path of release 1.3's LOCK copy of the sources, and the stack check of a top change
(``tests/eco_stack_check.py``) wrote the copy's path for the base's into every file of the base before comparing,
so the 900 MHz copy's ``doc/release.rst`` no longer equalled the base's; the copy step stopped, and the 900 MHz
bench then found no case files. Release 1.5's commit is not affected: no document in it quotes that path, and its
copies passed the check in runs 69 and 75. Commit 0725c85 writes the copy's path only into the files that the copy
step rewrites (``design.json``, ``designs/*.json``, the bench) and holds every other file outside the patch to the
base's bytes. A new landing step makes a second copy as the copy step does, sees the check pass on it, and sees it
fail once on a line added to ``doc/release.rst`` and once on a line added to the bench, with that file's line alone.

Runs on main after the release, on 8 threads:

* run 77, ``signoff run eco/lock_undefined/dec_top.toml --only frozen,goals`` (sign-off command 1.6d) on the clone of
  runs 74 to 76: the frozen check still stops with "frozen.start is the final layout itself", so release 1.3's own
  top configuration keeps its two ``tool:`` rows.
* ``.ci/run`` in a clean clone of 0725c85 with an empty home: 24 passed, 0 failed.
* run 78, ``make signoff-base`` alone in an empty clean clone of 0725c85, 95 minutes, exit 0: ``SIGNOFF PASS
  dec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS dec_top:
  31 passed; not applicable: frozen, antenna, rebuilt``, with the base's DEFs and GDS of run 69 byte for byte; every
  own script passed, the flat timing and tile budgets included (``BUDGETS PASS`` slow and fast), and the hand-off
  check of release 1.2's set against release 1.2's sources gave ``HANDOFF TIMING PASS`` and ``HANDOFF PASS``. This
  closes the item of run 74 on main.
* run 79, ``make signoff`` after it on the same clone: ``SIGNOFF PASS dec_tile: 30 passed; not applicable: macros,
  antenna, rebuilt, levels``, ``SIGNOFF PASS dec_top-reset_config: 32 passed; not applicable: antenna, rebuilt``,
  ``SIGNOFF PASS dec_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults`` and
  ``SIGNOFF PASS dec_top_1ghz-reset_config: 32 passed; not applicable: antenna, rebuilt``, with all fifteen DEF and
  GDS hashes of run 69 byte for byte. The mended stack check passed on both products' copies (``STACK CHECK PASS``),
  and every own script of the 900 MHz product passed, hand-off check, power report, mask lists, slack through the
  change's nets and the bench on the changed netlists included, and so did every own script of the grade's
  product, its tile budgets (``BUDGETS PASS`` slow and fast), ``HANDOFF TIMING PASS``, ``HANDOFF PASS``, ``POWER
  REPORT PASS``, both ``MASK LIST PASS`` lines and all twelve runs of the bench on its changed netlists among them;
  194 minutes, exit 0, and no committed file changed. The change's nets keep setup of 181.9 ps or more at SS and
  hold of 70.0 ps or more at FF in the grade, as in run 69.
* ``.ci/run`` in a clean clone of e270343 (the notes of runs 77 and 78) with an empty home: 24 passed, 0 failed.

Open in release 1.5
~~~~~~~~~~~~~~~~~~~

* The 900 MHz top taps the inverted reset at the output of the reset register's hold buffer on the scan path,
  because every branch of its reset tree near ``config_q`` carries wire above M4. A later layout of the base need
  not keep that buffer.
* The planted fault that drops bit 2's reset gate is caught by four records of the ``config`` run alone.
* Each bench run starts one cycle later, behind its quiet packet, so the power windows move by one cycle.
* Release 1.3's own top configuration keeps its frozen and goals ``tool:`` rows; tried again (runs 77 and before),
  the sign-off command still stops with "frozen.start is the final layout itself".
* The grade's patched top synthesizes to 18,959 cells at 8 threads against the grade's 18,213 at 6; it is only the
  reference of equivalence.
* In the release commit, ``make signoff-base`` needs the LOCK copy of the sources that ``make signoff`` writes, and
  checks release 1.2's hand-off set against release 1.3's sources (run 74). Commit d4f2035 on main changes that
  for the next release; with it the target passed alone in an empty clone (run 78).
* In the release commit, the stack check of a top change fails any copied file that quotes the base's path, which
  a file of a later release's documents may do (After the release). Commit 0725c85 on main mends that.
* Every open item of releases 1.1 to 1.4 that concerns the design as a whole stands (README, Open).

Release 1.4
-----------

Release 1.4 adds a 1 GHz grade of release 1.3's function for cores that run ``clk`` at 1.000 ns (specification,
Speed grades). It is a new implementation, base layers included: release 1.2's RTL with the LOCK change's patch
applied in a copy before synthesis, so the LOCK rule is logic in the base layers and takes no spare. It keeps release
1.3's die, tile outline, bump map, grid, utilization and every pin of both levels, so it drops into the core's
floorplan in place of the 900 MHz block. The 900 MHz product stays as released: ``rtl/``, ``tb/``, the model, the
cases and the 900 MHz flow rebuild release 1.3's base and change byte for byte (run 62).

What changed
~~~~~~~~~~~~

* The grade's configurations ``dec_tile_1ghz`` and ``dec_top_1ghz`` with their locked limits, its constraints in
  ``constraints/1ghz`` (the clock at 1.000 ns, the top's port delays as released, the tile's budgets derived again
  from the grade's first routed top), its source copy and design files in ``build/1ghz/src`` (+period_ns=1.0 on every
  bench run), and its build in ``build/1ghz``.
* Layout: the released flow with the grade's variables; spare groups placed with the design, ahead of repair; the
  top's repair after placement sizing every cell with the logic kept; threshold voltage recovery and hold by twins of
  equal footprint on both routed levels; the top's final stage routing the nets of the router's last markers again
  (floorplan document, The 1 GHz grade). No RTL change was needed for timing.
* Release targets: ``make grade`` builds the grade at both levels and signs it off with every own script;
  ``make signoff`` signs off both products, release 1.3 as before and then the grade; ``make handoff`` writes both
  sets of views, into ``build/handoff/900mhz`` and ``build/handoff/1ghz``, and ``make handoff-check`` checks both.
  CI adds the grade's sources, lock, design and bench checks and its early check.
* Checks: ``make gap-table`` (release 1.3's layouts at 1.000 ns, failing endpoints by class) and ``make grade-pins``
  (both levels' abstracts against release 1.3's); the power scripts take the grade's period.
* Findings (design review, M1 to M5).

The gap, and each class closed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.000 ns release 1.3's layouts miss in the tile's S2 class (121 ends, -99.0 ps, against its budgets), S3 to S5
inside the tile (80 ends, -74.3 ps), the tile's scan ports (8 ends, -95.0 ps), S1 in the top (136 ends, -60.1 ps) and
the top's ports (12 ends, -46.6 ps, ``uop_ready`` into the output stages' clock gates); flat, -74.4 ps, with no path
across the boundary failing and no hold miss (run 49). On the grade's final layouts every class is closed; the run
record (``runs/grade_1ghz.rst``) gives each closure run with its cause, fix and figures.

Acceptance
~~~~~~~~~~

=============================================  ======================  ==================================  ======
figure                                         release 1.3 (900 MHz)   1 GHz grade                         run
=============================================  ======================  ==================================  ======
sign-off                                       tile PASS, top OPEN on  PASS at both levels, and under      62-64
                                               tool rows               ``--release``
setup at SS, tile / top / flat                 +16.2 / +43.9 / +36.6   +4.9 / +12.5 / +15.6 ps at          62
                                               ps at 1.111 ns          1.000 ns
hold at FF, both modes, tile / top / flat      +1.35 / +5.4 / +10.7    +0.9 / +10.6 / +10.7 ps             62
                                               ps
hold at SS, tile / top / flat                  --                      +17.2 / +34.7 / +34.5 ps            62
tile port budgets in the routed block          within budget           within the grade's at SS and FF     62
IR drop at 1.25 times, tile / top, VDD         0.315% / 1.408%         0.269% / 1.608% (sum 1.877%)        62
IR drop at 1.25 times, tile / top, VSS         0.293% / 1.633%         0.263% / 1.843% (sum 2.105%)        62
idle power                                     0.88% of virus          1.06% (0.498 of 46.99 mW)           62
SLVT share, tile / top / block                 2.46 / 3.81 / 3.05%     19.37 / 4.00 / 12.51%               62
tile utilization, channels                     53.3%, 9.99 um          53.27%, 9.99 um                     62
top pins and outline                           --                      equal to 1.3's at both levels       62
die areas, cells                               as locked               as locked; tile 4,011, top 18,213   62
                                                                       synthesized cells
throughput, latency                            8.000, 6                8.000, 6 at 1.000 ns                62
scan shift, mutants, coverage                  every chain; tile       every chain; tile 30/30, top        62
                                               30/30, top 29/30;       29/30; 100/100%
                                               100/100%
release 1.3 and 1.2                            --                      base and change DEF and GDS equal   62, 65
                                                                       to run 45's; ``make signoff-base``
                                                                       PASS
=============================================  ======================  ==================================  ======

Release runs
~~~~~~~~~~~~

From a clean clone of 24a777f, on 8 threads:

* ``make signoff`` (run 62), 127 minutes. Release 1.3's base and change at both levels came out with the DEF and GDS
  of run 45 byte for byte (base tile 33d4193c and 142059ab, base top e50c1698 and ab65aa52, changed tile 63405698
  and 98b8dea8, changed top e50c1698 and d5302e59, the first eight hex digits of each SHA-256), and the grade's with
  those of the working build's runs 58 to 61 (tile 6a4e44ae and 3d7ee1c1, top a9b03bb5 and 66a23cde). Its sign-off
  lines:

  - ``SIGNOFF PASS dec_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels``
  - ``SIGNOFF OPEN dec_top-lock_undefined (not signed off): 29 passed; open: frozen, goals; not applicable: antenna,
    rebuilt, faults``
  - ``SIGNOFF PASS dec_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
  - ``SIGNOFF PASS dec_top_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt``

  Every own script passed on both products (floorplan and spare items, scan shift, four-state runs, isolation check,
  power and drop, SLVT share, flat timing, tile budgets, hand-off set and check, power report; for release 1.3 the
  mask list and ``make eco-top-unchanged``; for the grade ``make grade-pins``), and no committed file changed.
* ``signoff run signoff/dec_tile_1ghz.toml --release`` (run 63): ``SIGNOFF PASS dec_tile_1ghz: 28 passed; not
  applicable: frozen, macros, antenna, rebuilt, levels, faults``
* ``signoff run signoff/dec_top_1ghz.toml --release`` (run 64): ``SIGNOFF PASS dec_top_1ghz: 31 passed; not
  applicable: frozen, antenna, rebuilt``
* ``make handoff handoff-check``: HANDOFF TIMING PASS and HANDOFF PASS for each grade's set, in
  ``build/handoff/900mhz`` and ``build/handoff/1ghz``
* ``make signoff-base`` (run 65), release 1.2's own sign-off, 55 minutes: ``SIGNOFF PASS dec_tile: 28 passed; not
  applicable: frozen, macros, antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS dec_top: 31 passed; not
  applicable: frozen, antenna, rebuilt``; every own script of the base passed, ``make spare-compare`` and the power
  report among them, and no committed file changed
* ``.ci/run`` in a second clean clone of 24a777f with an empty home: 18 passed, 0 failed, 480 s in its steps

SLVT and the drop
~~~~~~~~~~~~~~~~~

SLVT stands only on cells where the recovery's 15 ps setup margin binds (a slower twin would leave less): 1,049 of
the tile's 5,416 cells (19.37%) and 1,397 of the top's 34,938 (4.00%), 12.51% of the block (``make slvt-share``). In
the tile, of the 430 SLVT cells with more than the margin, 227 took RVT or LVT twins and 203 kept SLVT, and the other
SLVT cells had less than the margin from the start; in the top, 2,281 of 3,678 took slower twins and 1,397 kept SLVT,
while the top's worst setup slack went from +24.6 to +15.1 ps (the recovery's reports of runs 58 and 59). The tile's worst paths run from the view and
slot pins through the byte select, and the top's from S1's slot assignment and the ``uop_ready`` inputs; which unit
each SLVT cell belongs to was not tabulated. The drop at sign-off power is 0.215% (VDD) and 0.210% (VSS) in the
tile, at leaf clock buffers, 36% of its 0.6%, and 1.286% and 1.474% in the top, over the west tiles, 71% and 82% of
its 1.8%. Neither level is above 89% of its share, so the grid is release 1.3's. At 1.25 times: tile 0.269% and
0.263%, top 1.608% and 1.843%, 1.877% and 2.105% together (``make power-report``).

Open in release 1.4
~~~~~~~~~~~~~~~~~~~

* The 900 MHz top's frozen check and the goals on its figures (``tool:`` rows), as in release 1.3.
* The tile's scan inputs hold by 0.9 ps at FF in its own sign-off, against a budget of 0 and a setup budget that leaves
  the chain heads about 8 to 15 ps; the last 3.7 ps came from twins of equal footprint.
* The tile budgets were derived once, from the grade's first routed top; taken again from the final top by the same
  method they would be later than the tile was built for (README, Open).
* The tile's control mutants: 3 of 20 caught only by the tile's own bench.
* The aligner band's own drop was not measured apart from the tile's worst point.
* Every open item of releases 1.1 to 1.3 that concerns the design as a whole (the top's LEF obstructions, the 139 top
  DRC windows not drawn, no LVS deck, no capture-after-shift mode, slot 4 not isolated, the spine's track use).

Release 1.3
-----------

Release 1.3 adds the LOCK rule: LOCK on an instruction with no ModRM byte or with ModRM.mod = 3 raises #UD, below #GP
and assist (specification, Exceptions). It is the block's first functional change through the spare cells, made as a
metal-only change on release 1.2's base layers (ECO document, The LOCK rule). The RTL in ``rtl/`` and everything that
builds the base are release 1.2's, and ``make signoff`` rebuilds release 1.2's base before the change. The change,
``eco/lock_undefined``, holds the patch of the RTL term, the model's rule and the case generator, the tile's change
file, an empty top change file and a sign-off configuration for each level. Nothing changes at the block's pins.

What changed
~~~~~~~~~~~~

* In the tile, five spares of group 3 build ``exc[0]' = exc[0] | (!exc[1] & lock & (!modrm_p | mod == 3))`` ahead of
  the ``exc[0]`` record register, from five tapped nets. Twelve nets were routed, on M2 to M4 and V1 to V3. The top
  routes nothing and carries the changed tile in all eight instances.
* Directed cases in the prefix and straddle runs, and every case file generated again from the patched model in the
  change's source copy, which now holds the model, tests and specification too.
* Release targets: ``make signoff`` builds the base, then the released change (``RELEASE_ECO``), and signs it off
  with every own script on the changed layouts; ``make handoff`` writes the change's views; ``make signoff-base`` is
  release 1.2's own sign-off. CI also tests the change's patched copy.
* Checks: the mask list (``make mask-list``), the change's cases on the base RTL (``make eco-base-cases``), setup and
  hold through the change's nets before and after (``make eco-net-slack``), and ``make eco-top-unchanged``. Three
  faults planted in the new term are caught by the testbench in the tile's sign-off.
* Findings (design review, J1 and L1 to L3).

Mask list
~~~~~~~~~

The layers whose shapes differ from release 1.2's streams, from ``make mask-list`` over the whole hierarchy of each
level (the top's merged stream included): M2, M3, M4, V1, V2 and V3, at both levels. M1 shapes differ only where the
new vias' pads lie on existing M1, so the M1 geometry and mask are unchanged. At the top only the tile cell differs.

Before and after
~~~~~~~~~~~~~~~~

=============================================  ===============  ===============  ========================  ======
figure                                         release 1.2      release 1.3      limit of the change       run
=============================================  ===============  ===============  ========================  ======
LOCK with no ModRM or mod = 3                  no #UD           #UD              new cases fail on 1.2     42-44
cells added, removed, moved or resized         --               none             none                      43, 44
nets routed, tile and top                      --               12 and 0         12 and 0                  43, 44
setup at SS, tile, top and flat                +16.2, +43.9,    +16.2, +43.9,    0 ps or more              43, 44
                                               +36.6 ps         +36.6 ps
hold at FF, tile, top and flat                 +1.4, +5.4,      +1.4, +5.4,      0 ps or more              43, 44
                                               +10.7 ps         +10.7 ps
block in the virus (power script)              41.018 mW        41.021 mW        within 0.5%               44
block in the 15-byte run                       30.649 mW        30.651 mW        within 0.5%               44
block idle                                     0.362 mW         0.362 mW         0.01 mW more at most      44
drop of both levels at 1.25 times, VDD, VSS    1.722, 1.925%    1.722, 1.925%    3% or less                43, 44
SLVT share of the block                        3.05%            3.05%            35% or less               44
mutants, tile (design's bench alone)           100%, 85%        100%, 100%       85%, 70%                  43
coverage, tile (design's bench alone)          99.4%, 99.2%     100%, 100%       90%                       43
=============================================  ===============  ===============  ========================  ======

Release runs
~~~~~~~~~~~~

These ran one after another from a clean clone of commit 28221d9 on 8 threads, with an empty build folder. The
landing check ran in a second clean clone.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 45
     - ``make signoff``: release 1.2's base from the sources, the change at both levels, the change's sign-off of each level in turn, then every own script on the changed layouts
     - 58 minutes. The base's final DEFs and GDS equal release 1.2's byte for byte (tile DEF sha256 33d4193c, GDS 142059ab; top DEF e50c1698, GDS ab65aa52), and the change's equal those of runs 43 and 44 (tile DEF 63405698, GDS 98b8dea8; top DEF e50c1698, GDS d5302e59). SIGNOFF PASS dec_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels. SIGNOFF OPEN dec_top-lock_undefined: 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults. Every own script passed: floorplan with spare items (tile 33 of 33, top 40 of 40), scan shift of 4 and 56 chains, six four-state runs, the isolation check, power, SLVT share, flat timing, tile budgets, HANDOFF PASS and HANDOFF TIMING PASS, POWER REPORT PASS, MASK LIST PASS at both levels and TOP UNCHANGED PASS. No committed file changed.
   * - 46
     - ``signoff run eco/lock_undefined/dec_tile.toml --release`` on run 45's layout
     - SIGNOFF PASS dec_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels
   * - 47
     - ``signoff run eco/lock_undefined/dec_top.toml --release`` on run 45's layout
     - SIGNOFF FAIL dec_top-lock_undefined: 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults. The release bars allow no open row, and these two are the tool rows of ``signoff/pending``.
   * - --
     - ``make handoff handoff-check`` on run 45's layouts
     - HANDOFF PASS and HANDOFF TIMING PASS; the set was already written by run 45
   * - 48
     - ``make signoff-base``: release 1.2's own sign-off on the base layouts, with its own scripts and hand-off set in ``build/handoff-base``
     - 51 minutes. SIGNOFF PASS dec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults. SIGNOFF PASS dec_top: 31 passed; not applicable: frozen, antenna, rebuilt. Every own script passed on the base layouts, ``make spare-compare`` and POWER REPORT PASS included, and no committed file changed.
   * - CI
     - ``.ci/run`` in a second clean clone, with an empty home directory
     - 13 passed, 0 failed, in 370 s

The hand-off set of run 45 is the release's. Its power report (``runs/power_ir.txt``) names commit 28221d9 and gives
the figures of the README.

Open
~~~~

The open items of releases 1.1 and 1.2 stand. Release 1.3 adds these:

* The top of the change is not signed off by the release bars (run 47). The sign-off command's frozen check stops with
  "frozen.start is the final layout itself" when the final DEF equals its start, and a top with an empty change gives
  exactly that, so the frozen check and the goals on its figures stand open as ``tool:`` rows. ``make
  eco-top-unchanged`` stands in: the change's top DEF equals release 1.2's byte for byte, so no top cell, pin or wire
  changed. The top's configuration is named ``dec_top-lock_undefined`` so that these rows are its own.
* The mask list compares the streams. M1 shapes differ where the new vias' pads lie on existing M1, and M1 counts as
  unchanged because its merged geometry is equal.
* The opcode part of the LOCK rule stays with the micro-op decoders, and no case of this project checks it.
* The faults planted in the new term run in the tile's sign-off configuration only.

Release 1.2
-----------

Release 1.2 puts spare cells into the base layers of both levels, so that a functional change after the base layers
are made needs new metal and via masks only, and adds the scripted metal-only ECO stage that uses them (ECO
document). The RTL, function and testbench are release 1.1's, and nothing changes at the block's pins. The spares went
in on release 1.1's routed databases, after the clock tree, its repair and the detailed route, and moved no cell.

What changed
~~~~~~~~~~~~

* Spare groups: 8 in the tile on a grid of four columns and two rows, 38 at the top, 28 along the spine and 10 in the
  strips beside the tiles. Each holds 2 INVx2, 2 NAND2xp5, 2 NOR2xp33, AOI22xp5, OAI22xp5, XNOR2xp5, BUFx2 and 2
  SDFHx1 of the RVT flavour, with every input tied low by its own TIELOx1. The spare flops are on no chain.
* The routes of the spares' own nets, and of the nets whose wire lay over a spare, with every other net held as it
  was. The top's layout reads the tile's views from before the spares.
* The ECO stage of each level (``make eco ECO=NAME``): a change file and any RTL patch in ``eco/NAME``, the touched
  nets routed with every other net held, the final views in ``build/eco/NAME``, a sign-off configuration for each
  level with a ``[frozen]`` table, and flat timing, the tile budgets, the scan shift and the hand-off check after it.
  A tile change always runs through the top's stage.
* Checks: ``make spare-compare``; the floorplan check's spare items (count, cells, ties, reach, the spare flops as the
  only flops off the chains, the spares in abstract, GDS and hand-off netlist); flat timing and the budget check pass
  over unused spare flops only and require a clock on every other register. The sign-off configurations keep the
  settings that a change shares with the release in files of their own.
* Findings (design review, H1, H2 and S1 to S5).

Before and after
~~~~~~~~~~~~~~~~

=============================================  ===============  ===============  ========================  ======
figure                                         release 1.1      release 1.2      limit of the change       run
=============================================  ===============  ===============  ========================  ======
spare groups, tile and top                     none             8 and 38         8, about 28 and strips    34, 35
each spare type within, tile and top           --               14.69, 22.60 um  15 and 25 um              34, 35
released cells moved                           --               none             none                      34, 35
block in the virus (power script)              40.871 mW        41.018 mW        within 1%                 35
block in the 15-byte run                       30.533 mW        30.649 mW        within 1%                 35
block idle                                     0.361 mW         0.362 mW         0.05 mW more at most      35
tile hold at FF on ``scan_in``                 +1.3 ps          +1.4 ps          0 ps or more              34
setup at SS, tile, top and flat                +16.5, +48.2,    +16.2, +43.9,    0 ps or more              34, 35
                                               +42.8 ps         +36.6 ps
hold at FF, tile, top and flat                 +1.3, +5.5,      +1.4, +5.4,      0 ps or more              34, 35
                                               +10.5 ps         +10.7 ps
drop of both levels at 1.25 times, VDD, VSS    1.715, 1.917%    1.722, 1.925%    3% or less                34, 35
heaviest tile instance (power script)          2.886 mW         2.898 mW                                   35
SLVT share of the block                        3.11%            3.05%            35% or less               35
placed cells of the block                      75,350           76,676                                     34, 35
=============================================  ===============  ===============  ========================  ======

The power, drop and timing figures moved by the wire of the nets routed again beside the spares, and by the spares'
tie nets. The spares' leakage is in the order of nanowatts. No figure left its band.

Rehearsal
~~~~~~~~~

``eco/rehearsal`` (``runs/eco_rehearsal.rst``) uses a spare buffer on a register output and a spare flop clocked from
its nearest leaf and stitched into the nearest chain behind a spare inverter, in the tile and in the spine over the
second tile column, carried through the top's stage. Its sign-off passed at both levels with ``[frozen]``: the base
layers, pins, outline and every layer from V4 up unchanged, the change within M2 to M4 and V1 to V3, no cell added,
moved or resized, eight nets routed at each level. Setup, hold at FF in both modes, the tile's ``scan_in`` budget, the
scan shift of every chain and the tile budgets held. It is not released.

Release runs
~~~~~~~~~~~~

These ran from a clean clone of commit bdbf5a5 on 8 threads, with an empty build folder. Runs 38 and 39 followed one
another once run 37's two sign-offs had ended, while its own scripts ran, each in a folder of its own, and
``make eco`` followed once run 37 had ended. The landing check ran in a second clean clone.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 37
     - ``make signoff``: both levels from the sources, the whole sign-off of each in turn, ``make handoff``, then the project's own scripts
     - 62 minutes. The final DEFs and GDS of both levels equal those of runs 34 and 35 byte for byte (tile DEF sha256 33d4193c, GDS 142059ab; top DEF e50c1698, GDS ab65aa52). SIGNOFF PASS dec_tile: 28 passed, and then SIGNOFF PASS dec_top: 31 passed, with the record check holding both to runs 34 and 35. Every own script passed: floorplan and scan checks with the spare items (tile 33 of 33, top 40 of 40), the spare placement check, the scan shift of all 56 chains, four-state runs, the isolation checker, power of both levels, SLVT share, flat timing, tile budgets, the hand-off check of the set that ``make handoff`` wrote and the power report. No committed file changed.
   * - 38
     - ``signoff run signoff/dec_tile.toml --release`` on run 37's layout
     - SIGNOFF PASS dec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - 39
     - ``signoff run signoff/dec_top.toml --release`` on run 37's layout
     - SIGNOFF PASS dec_top: 31 passed; not applicable: frozen, antenna, rebuilt
   * - 40, 41
     - ``make eco``: the rehearsal on run 37's layouts, its sign-off at both levels, flat timing, tile budgets, scan shift and the hand-off check of its set
     - 27 minutes. SIGNOFF PASS dec_tile: 29 passed (frozen and goals included), then SIGNOFF PASS dec_top: 31 passed; only M2 to M4 and V1 to V3 changed, 8 nets routed at each level, no cell added, moved or resized. Flat timing, tile budgets, the scan shift of all 56 chains with the new chain lengths, HANDOFF PASS and HANDOFF TIMING PASS (``runs/eco_rehearsal.rst``).
   * - CI
     - ``.ci/run`` in a second clean clone, with an empty home directory
     - 10 passed, 0 failed, in 251 s

The hand-off set of run 37 is the release's. Its power report (``runs/power_ir.txt``) names commit bdbf5a5 and gives
the figures of the README.

Open
~~~~

No check fails and the pending list of the sign-off is empty. The open items of release 1.1 stand. Release 1.2 adds
these:

* The spares were placed around the routed wire, so 214 nets of the tile and 581 of the top were routed again beside
  them. The block's worst flat setup path lost 6.2 ps and the top's sign-off setup 4.3 ps (``runs/spare_insertion.rst``).
* A change whose nets reach wire above M4 cannot keep to M1 to M4; the stage then stops, and the change must list the
  further layers in its configuration with the reason.
* The top's abstract covers the whole die on every layer, so the floorplan check cannot tell an abstract written
  before the spares from one written after them.
* The isolation gates stay AND2 cells (design review, H2).

Release 1.1
-----------

Release 1.1 recovers the power that release 1.0 spent in tiles with no instruction. A tile whose slot was empty
kept its root clock gate closed, but the view still switched its 624 pins and its aligner whenever a window entered
S1. In the 15-byte run tiles 5 to 7 never held an instruction and drew 0.838 mW each. In release 1.1 tiles 5 to 7
see a view of all zeros from a new window that leaves their slot empty until the slot takes an instruction, and every
slot's fields load only with a valid instruction (specification, sections Slot fields and View isolation). The gates
stand in the top beside each tile's pins, placed by a step of the top's flow (floorplan document, View isolation).
Nothing changes at the block's pins, and the tile's RTL, netlist and layout are release 1.0's: its final DEF and GDS
are byte for byte those of release 1.0.

What changed
~~~~~~~~~~~~

* RTL of the top's broadcast unit: the ``iso`` registers and gates for slots 5 to 7, and per-slot field registers
  that load only with a valid instruction. The RTL freeze was lifted for this change alone.
* The top's flow: the isolation gates are placed beside their pins, and setup repair after the tree and after global
  routing changes only the cells of failing paths.
* The design's checks: ``make iso-check`` holds every tile's view pins and every slot's fields to the specification
  in all bench runs, and the top's sign-off plants four faults of the isolation that it must catch. The power report
  fails when the tile's configured power workload is not the heaviest instance and run.
* Findings on release 1.0 (design review, G1 to G3): supply ports on the tile's hand-off netlist and on the top's
  tile instances, required by the hand-off check; releases named by commit; four further draws of the top's DRC
  windows.

The plan isolated slots 4 to 7. With slot 4 isolated too, the virus drew 2.2 to 4.9% more than in release 1.0 over
six layouts, against the 2% allowed, so slot 4 is not isolated (``runs/power_recovery.rst``).

Before and after
~~~~~~~~~~~~~~~~

=============================================  ===============  ===============  ========================  ======
figure (power script at TT)                    release 1.0      release 1.1      limit of the change       run
=============================================  ===============  ===============  ========================  ======
each isolated empty tile in the 15-byte run    0.838 mW         0.004 mW         0.15 mW or less           27
block in the 15-byte run                       33.914 mW        30.533 mW        1.5 mW or more below 1.0  27
block in the virus                             40.802 mW        40.871 mW        2% or less above 1.0      27
heaviest tile instance in either workload run  3.081 mW         2.886 mW         2% or less above 1.0      27
block idle against the virus                   0.92%            0.88%            15% or less               27
setup at SS, top and flat                      +69.4, +42.8 ps  +48.2, +42.8 ps  0 ps or more              29, 27
hold at FF, top and flat                       +11.2, +12.6 ps  +5.5, +10.5 ps   0 ps or more              29, 27
drop of both levels at 1.25 times, VDD, VSS    1.854, 2.044%    1.715, 1.917%    3% or less                28, 29
SLVT share of the block                        4.24%            3.11%            35% or less               27
placed cells of the block                      72,541           75,350                                     28, 29
=============================================  ===============  ===============  ========================  ======

The tile's own figures are release 1.0's, but for its power at sign-off, 2.830 mW against 3.022 mW, because an empty
slot's fields now hold (run 28). Setup and hold of the top are sign-off's. The release 1.0 figures are those of its
runs 16 to 18.

Release runs
~~~~~~~~~~~~

These ran from a clean clone of commit 7aa33ad on 8 threads, with an empty build folder. Runs 32 and 33 followed one
another once run 31's two sign-offs had ended, while its own scripts ran, each in a folder of its own, and the landing
check ran in a second clean clone.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 31
     - ``make signoff``: both levels from the sources, the whole sign-off of each in turn, ``make handoff``, then the project's own scripts
     - 59.2 minutes. The tile's final DEF and GDS equal release 1.0's byte for byte, and the top's final DEF and GDS equal those of runs 27 and 29. SIGNOFF PASS dec_tile: 28 passed, and then SIGNOFF PASS dec_top: 31 passed, with the record check holding both to runs 28 and 29. Every own script passed: floorplan and scan checks, the scan shift of all 56 chains, four-state runs, the isolation checker, power of both levels, SLVT share, flat timing, tile budgets, the hand-off check of the set that ``make handoff`` wrote and the power report. No committed file changed.
   * - 32
     - ``signoff run signoff/dec_tile.toml --release`` on run 31's layout
     - SIGNOFF PASS dec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - 33
     - ``signoff run signoff/dec_top.toml --release`` on run 31's layout
     - SIGNOFF PASS dec_top: 31 passed; not applicable: frozen, antenna, rebuilt
   * - CI
     - ``.ci/run`` in a second clean clone, with an empty home directory
     - 10 passed, 0 failed, in 210 s

The hand-off set of run 31 is the release's. Its power report (``runs/power_ir.txt``) names commit 7aa33ad and gives
the figures of the README.

Open
~~~~

No check fails and the pending list of the sign-off is empty. The open items of release 1.0 stand, but for the
tile's netlist without supply ports and the top's DRC sample (see the README, Status). Release 1.1 adds these:

* The isolation checker reads nets inside the top, which the sign-off's bench may not do, so it runs as the own check
  ``make iso-check`` and the sign-off's mutants do not see it. One mutant of the top's draw survives the released
  bench and is caught by that check (``runs/mutants.rst``).
* A tile's view pins can switch where the view's bits do not, when a window repeats the bytes of the one before it
  while ``iso[k]`` sets or clears (design review, V1).
* Slot 4 is not isolated, so ``u_tile_4`` still sees every window in the 15-byte run.
* The top's hold slack at FF is +5.5 ps at sign-off, against +11.2 ps in release 1.0, on ``pd_end[36]`` into S0.

Release 1.0
-----------

Release 1.0 signed off both levels from the frozen outline. Its release runs were made on commit 95c5bd9, and
commit c93058a added this document, the README's status, the record of the release runs in ``runs/README.rst``,
and the power report and drop maps of run 18 in ``runs/``. An earlier edition of these notes named it by a tag,
``v1.0``, which the repository as landed does not hold.

Hand-off set
~~~~~~~~~~~~

``make handoff`` writes the set into ``build/handoff/`` from a clean checkout, and ``make handoff-check`` checks it.
The integration notes describe each view.

==================  ==================================================================================
view                files
==================  ==================================================================================
layout streams      ``dec_top.gds`` (tiles merged in), ``dec_tile.gds``
abstracts           ``dec_top.lef`` (12 supply pins on M9 at the bumps), ``dec_tile.lef``
timing models       ``dec_top_{SS,TT,FF}.lib``, ``dec_tile_{SS,TT,FF}.lib``, both modes, 5% derate in the
                    check arcs
netlists            ``dec_top.v`` (with ``VDD`` and ``VSS`` ports), ``dec_tile.v``
parasitics          ``dec_top.spef``, ``dec_tile.spef``
constraints         plain SDC for each level, mode (``func``, ``shift``) and corner
power and drop      ``power/power_ir.txt`` and the drop maps of VDD and VSS of both levels
==================  ==================================================================================

Release runs
~~~~~~~~~~~~

These ran from a clean clone of commit 95c5bd9 on 8 threads. Runs 19 and 20 followed one another once run 18's
two sign-offs had ended, while its own scripts ran, and the landing check ran in a second clone at the same time.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 18
     - ``make signoff``: both levels from the sources, the whole sign-off of each in turn, then the project's own scripts
     - 53.5 minutes. The tile's and the top's final DEFs and the top's GDS equal those of runs 16 and 17 byte for byte. SIGNOFF PASS for ``dec_tile`` and then for ``dec_top``, their figures within those recorded in ``runs/signoff.csv``. Every own script passed: floorplan and scan checks, scan shift of all 56 chains, four-state runs, power of both levels, SLVT share, flat timing, tile budgets, the hand-off check and the power report. No committed file changed.
   * - 19
     - ``signoff run signoff/dec_tile.toml --release`` on run 18's layout
     - SIGNOFF PASS dec_tile: 28 passed
   * - 20
     - ``signoff run signoff/dec_top.toml --release`` on run 18's layout
     - SIGNOFF PASS dec_top: 30 passed
   * - CI
     - ``.ci/run`` in a second clean clone, with an empty home directory
     - 9 passed, 0 failed, in 297 s

The hand-off set of run 18 is the release's. Its power report (``runs/power_ir.txt``) names commit 95c5bd9 and
gives the same figures as on the layouts of runs 16 and 17.

Closed
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - result
     - runs
   * - sign-off of ``dec_tile``
     - SIGNOFF PASS, also with ``--release``
     - runs 16, 18 and 19
   * - sign-off of ``dec_top``
     - SIGNOFF PASS, also with ``--release``
     - runs 17, 18 and 20
   * - setup at SS, hold at FF
     - tile +16.5 and +1.3 ps, top +69.4 and +11.2 ps
     - runs 16 and 17
   * - flat timing, both modes
     - setup +42.8 ps at SS, hold +36.9 ps at SS and +12.6 ps at FF
     - flat timing script, run 18
   * - tile port budgets in the routed block
     - every pin of the eight tiles within budget at SS and FF
     - ``make tile-budgets``, run 18
   * - ``scan_en`` in shift
     - setup +3,808 ps at the tile and +4,028 ps at the top, 8,930 test enables timed flat
     - runs 16 to 18
   * - static drop at sign-off power
     - tile 0.249% (limit 0.6%), top 1.404% (limit 1.8%)
     - runs 16 and 17
   * - both levels at 1.25 times virus power
     - 1.854% on VDD, 2.044% on VSS (limit 3%)
     - ``make power-report``, run 18
   * - idle power
     - 0.92% of virus power (limit 15%)
     - ``make power-top``, run 18
   * - SLVT share
     - block 4.24% (limit 35%)
     - ``make power-report``, run 18
   * - floorplan targets and locked outlines
     - met
     - floorplan check, runs 16 and 17
   * - scan
     - 56 chains of at most 171 flops, each shifted through
     - scan shift script, run 18
   * - supply pins
     - 12 on M9 at the bumps, in the LEF, GDS, netlist and LVS
     - run 17, ``make handoff-check``
   * - hand-off views
     - plain constraints of both modes and both-mode models with the 5% derate, within 3 ps of the netlists
     - ``make handoff-check``, run 18

The findings of the last read of the design (F1 to F6 in the design review) are closed by the runs named there.

Open
~~~~

No check fails and the pending list of the sign-off is empty. These items are known and stay open, each with its
reason.

* The tile's hold slack at FF is +1.3 ps, on ``scan_in[2]``, bound only by the scan inputs' budget of -20 ps. In the
  routed block the same pins have at least 22 ps more, and flat hold is +12.6 ps.
* The block is 72,541 placed cells against the plan's 189,000, because the tile came out at 5,267 cells and not
  22,000. Nothing was added to reach a size. The die and bump map follow from the real tile.
* The spine's M4 and M6 tracks are 71 to 90% used over the first two tile columns, above the plan's half. The top
  routes with no overflow.
* In the 15-byte run, tiles with no instruction still draw power because the broadcast view toggles their aligner
  logic. The idle target is met because the view stops in idle.
* The tile's sign-off power (3.022 mW) is below the power script's (3.081 mW), because sign-off extracts about 9% less
  net capacitance than the flow's SPEF that the script reads. At 3.081 mW the drop is 0.253%, under the 0.6% limit.
* The top's LEF covers every layer up to M9 with obstructions, the supply pads included. The tile's netlist has no
  supply ports.
* The kit has no LVS deck (metal and vias are traced to the cells' pins), and the top's DRC deck runs on 56 of the
  die's 280 windows.
* No mode times a capture at the functional clock right after shift.
* The tile's root-gate mutants are caught by the tile's own bench, which does not bind at a release. By the design's
  bench alone the tile's control mutants are 85% caught, above the 70% bar.
