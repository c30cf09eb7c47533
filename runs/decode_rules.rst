The decode rules (release 1.6): runs 80 to 91
==============================================

The change ``decode_rules`` mends four places where the tile departed from the architecture's rules
(specification, Escape and encoding, Exceptions, Sizes, and ModRM and SIB). It is
laid out as a new tile in each product by that product's released tile flow, and release 1.5's top change is made
again on each product's top with the new tile (ECO document, The decode rules). Every figure below names its run.

Why a new tile and not a metal-only change
------------------------------------------

The four rules need about 28 two-input gates in the tile; a spare group holds 10 logic gates. In the released 1 GHz
tile the endpoints that the rules touch have 32.5 ps (``prefix.ud``, D of ``u_prefix_scan.prefix[1]``) and 39.2 ps
(``layout.tail_mask[0]``) of setup at SS, by OpenSTA on the released final netlist and SPEF with the functional
constraints (run 80). The change was therefore laid out anew, with the tile's abstract held to the released one byte
for byte (``make rules-tile`` compares them).

Runs
----

Runs 80 to 82 were made on a machine that was replaced before their work landed; their report folders are lost, and
their figures stand here as they were read off the logs then. Run 83 is on this machine.

* Run 80: the new tiles laid out on their own, before sign-off. 900 MHz: the flow's timer gave setup WNS +6.78 ps
  and hold +2.53 ps. 1 GHz grade: the flow's timer gave setup WNS -0.95 ps (``win_bytes[249]`` to
  ``u_align.insn_bytes[1]``), sign-off ``--only slack`` gave +2.3 ps setup and +0.8 ps hold. Both abstracts equal the
  released ones.
* Run 81: ``make signoff`` with ``--record`` on the first version of the cases. The 900 MHz product passed every
  step. In the grade, the tile gave SIGNOFF PASS and the top ``dec_top_1ghz-decode_rules`` failed on slack alone:
  setup at SS in func -1.68 ps, ``u_broadcast.view_q[177]`` to ``u_tile_7/win_bytes[177]``, 1 of 13,455 endpoints,
  timed with the new tile's Liberty view. The tile's sign-off left one mutant alive (``vex_form[2]`` stuck at 1 in
  ``lead_vex3``); the cases then gained the near-miss bodies C4 03, C5 06 and 62 05, which catch it (30 of 30 tile
  mutants, ``--only mutants``).
* Run 82: the 900 MHz product again on the committed cases: tile and top SIGNOFF PASS.
* Run 83: a clean clone of commit 35581d5 on a new machine, 8 threads: ``make tile top``, ``make eco-copy``,
  ``make grade-tile grade-top``, then ``make rules-900mhz-product`` and ``make rules-1ghz-product`` with
  ``SIGNOFF_ARGS=--record``. Released layouts came out byte for byte (tile 33d4193c/142059ab, top e50c1698/ab65aa52,
  grade tile 6a4e44ae/3d7ee1c1, grade top a9b03bb5/66a23cde, DEF/GDS SHA-256 prefixes). New tiles: 900 MHz DEF
  195a7ba0, grade DEF dcb525a7.
* Run 84: the grade's new tile with its input-buffer stage, in the working build of this machine (commit f49fd26):
  ``make rules-1ghz-product``, stopped by the tile's record check (below).
* Run 85: the same with ``SIGNOFF_ARGS=--record``: every step of the grade's product passed.
* Run 86: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 5a4d350, the release.
* Runs 87 to 90: ``signoff run --release`` of the four new configurations on run 86's clone.
* Run 91: ``make signoff-base`` on the same clone.

Run 83, the 900 MHz product
---------------------------

Every step passed:

* ``SIGNOFF PASS dec_tile-decode_rules: 28 passed``: setup at SS +10.5 ps, hold at FF +3.0 ps, planted faults 4 of 4;
  5,432 cells, utilization 53.86%, SLVT 1.36% (74 of 5,432).
* ``SIGNOFF PASS dec_top-decode_rules: 31 passed``: setup at SS +43.9 ps, hold at FF +5.8 ps, frozen and goals
  against the released top.
* ``FLAT PASS`` in func and shift, ``BUDGETS PASS`` slow and fast (worst ``win_bytes[161]`` of ``u_tile_7``, 73.5 ps
  within budget at SS), ``HANDOFF TIMING PASS``, ``HANDOFF PASS``, ``POWER REPORT PASS``, both ``MASK LIST PASS``.
* Power: block 40.906 mW in the virus (41.021 at release 1.5), idle 0.356 mW (0.87%). Drop at the block's virus
  power: tile 0.165% VDD / 0.145% VSS, top 1.126% VDD / 1.309% VSS.
* ``RULE CASES PASS``: the four rules' 176 directed records all fail on release 1.5's tile function; on the patched
  copy the check fails as it must.

The excerpts in ``decode_rules/`` are from run 86, whose tile and top equal these byte for byte.

Run 83, the 1 GHz grade
-----------------------

``SIGNOFF PASS dec_tile_1ghz-decode_rules: 28 passed``: setup at SS +2.3 ps, hold at FF +0.8 ps, planted faults 4 of
4, mutants passed; 5,449 placed cells, utilization 53.72%.

``dec_top_1ghz-decode_rules`` fails on slack alone, as in run 81: setup at SS in func -1.68 ps, from
``u_broadcast.view_q[177]`` through ten buffers and an AND2 to ``u_tile_7/win_bytes[177]``, arrival 984.5 ps, library
setup of the new view 110.1 ps; 1 of 13,455 endpoints. The make stops there, so the grade's own scripts (flat
timing, budgets, hand-off, power, mask lists, rule cases) did not run on it in run 83.

The cause
---------

The grade's new tile is a fresh placement. Its Liberty view at SS (``dec_tile_SS.lib`` written from the new routed
tile) against the released grade tile's view, compared pin by pin in run 83:

* ``win_bytes[177]``: pin capacitance 4.75 fF against 1.05 fF, setup constraint at the middle slew 111.4 ps against
  105.0 ps. Its input buffer (``input336``) stands 15.5 um from the pin, at the end of 17.9 um of wire, where the
  released tile's stood 1.3 um from it with 3.0 um of wire, so the top's driver sees the wire.
* 182 input pins carry more than 2 fF against 120 in the released view; 146 inputs reach their buffer over more than
  10 um of wire against 79 in the released tile, all but one of them view bytes (``win_bytes``).

In the grade's top each net of the view drives the same pin on several tiles through a chain of buffers, so the
extra pin load of one tile input counts once for each tile on the chain. Timed by the router's timer on the
released grade top with the flow's own extraction (a rough stand-in for sign-off, in the working build before run
84), the path into ``u_tile_7/win_bytes[177]`` arrived 85.7 ps later with the new view than with the released one:
five of the chain's ten buffers and its last AND gate each drove 3.7 fF more. The port budgets bound the arrival at each pin, not the pin's load, and the grade's
top had 12.9 ps of setup to spare in release 1.5.

The fix: input buffers beside their pins
----------------------------------------

A new stage on the grade's routed new tile, after the threshold voltages (``flow/tile/port_buffers.tcl``, stage
``5_ports``, commit f49fd26; ECO document, The grade's input buffers): every input whose pin reaches its port buffer
over more than 10 um of wire has the buffer moved to the free place nearest the pin, the buffer's two nets and the
signal nets whose M1 or M2 wire crossed a new place are routed again with every other net held, and the freed
sites are filled again. No other cell moves and none is added or resized; the abstract stays the released one byte
for byte. The threshold-voltage stage was weighed first and left: the failing pin's load was the wire, which a
faster twin does not remove, and the tile's own worst paths from the view were SLVT already.

In run 84 the stage moved 146 buffers (after it 5.5 um from the pin on average, 10.8 um at most, centre to pin) and routed 926 nets again,
634 of them signal nets that crossed a new place; no clock net moved. The flow's timer gave the tile's setup as
-1.0 ps before the stage and -2.1 ps after it (``win_bytes[249]`` to ``u_align.insn_bytes[1]``, every cell on the
path SLVT, so no faster twin was found), hold +0.6 ps; the sign-off's own timing of the same layout gave +0.93 ps
and +0.28 ps. The new view against the released one: ``win_bytes[177]`` 1.50 fF, the largest pin 2.68 fF (4.61 fF
released), 79 pins over 2 fF (120 released). The stand-in timing of the released grade top with this view gave its
worst slack as with the released view (+14.9 ps), with no tile pin under 20 ps.

Runs 84 and 85, the 1 GHz grade with the stage
----------------------------------------------

In the working build of this machine, 8 threads, on the commit of the stage:

* Run 84: ``make rules-1ghz-product`` without ``--record``. The tile's sign-off passed every check but the record:
  its power, 3.2413 mW, lay 2.3% above the 3.1697 mW that run 83 had recorded for the tile without the stage (the
  moved buffers drive the wire that their pins had). The make stopped there.
* Run 85: ``make rules-1ghz-product SIGNOFF_ARGS=--record`` on the same build, exit 0:

  - ``SIGNOFF PASS dec_tile_1ghz-decode_rules: 28 passed``: setup at SS +0.93 ps (``win_bytes[249]`` to
    ``u_align.insn_bytes[1]``), hold at FF +0.28 ps (``scan_in[0]`` to ``u_extract.rec_data[6]``), planted faults 4
    of 4; 5,449 placed cells, utilization 53.72%, SLVT 20.08% (1,094 of 5,449); drop at sign-off power 0.175% VDD,
    0.171% VSS.
  - ``SIGNOFF PASS dec_top_1ghz-decode_rules: 31 passed``: setup at SS +12.87 ps, now on the top's own path
    ``uop_ready[4]`` to ``u_pipe_ctrl.advance_q`` as in release 1.5, hold at FF +10.64 ps, frozen and goals against
    the released top (no cell added, removed, moved or resized); drop 1.314% VDD, 1.505% VSS.
  - ``FLAT PASS`` in func and shift (setup at SS +14.6 ps, hold at FF +9.9 ps), ``BUDGETS PASS`` slow and fast,
    ``HANDOFF TIMING PASS``, ``HANDOFF PASS``, ``POWER REPORT PASS``, both ``MASK LIST PASS``, ``ISO CHECK PASS``,
    the four-state runs, scan shift of every chain, spare reach.
  - Power: block 47.861 mW in the virus (46.987 at release 1.5), idle 0.509 mW (1.06%); SLVT top 4.00%, block
    12.92%; both levels at 1.25 times sign-off power 1.860% VDD, 2.095% VSS.
  - ``RULE CASES PASS``: the 176 directed records all fail on release 1.5's tile function; on the patched copy the
    check fails as it must.

Run 86, the release, and runs 87 to 91
--------------------------------------

Run 86 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 5a4d350 (the stage and run 85's rows of
``signoff.csv``), 8 threads, 98 minutes, exit 0:

* Releases 1.2 and 1.4 rebuilt byte for byte (base tile 33d4193c/142059ab, base top e50c1698/ab65aa52, grade tile
  6a4e44ae/3d7ee1c1, grade top a9b03bb5/66a23cde). The 900 MHz new tile's DEF equals run 83's (195a7ba0), the
  grade's new tile equals run 85's (DEF b1b95097, GDS fc091746), and each changed top's DEF equals its release 1.5
  DEF (e9effe4d, 3c46a3ef).
* The four sign-off lines: ``SIGNOFF PASS dec_tile-decode_rules: 28 passed``, ``SIGNOFF PASS dec_top-decode_rules:
  31 passed``, ``SIGNOFF PASS dec_tile_1ghz-decode_rules: 28 passed``, ``SIGNOFF PASS dec_top_1ghz-decode_rules:
  31 passed``, with the figures of runs 83 (900 MHz) and 85 (grade) above; the 900 MHz flat timing gave setup at SS
  +48.6 ps and hold at FF +10.7 ps, its drop at 1.25 times sign-off power 1.606% VDD and 1.805% VSS, SLVT top 3.81%
  and block 2.43%.
* Every own script of both products passed, and ``runs/signoff.csv`` and every other committed file stayed as
  committed.

Runs 87 to 90 are ``signoff run --release`` of the four configurations on run 86's clone: ``dec_tile-decode_rules``
29 passed, ``dec_top-decode_rules`` 32 passed, ``dec_tile_1ghz-decode_rules`` 29 passed and
``dec_top_1ghz-decode_rules`` 32 passed, all SIGNOFF PASS. Run 91 is ``make signoff-base`` after them on the same
clone, 37 minutes, exit 0: ``SIGNOFF PASS dec_tile: 28 passed`` and ``SIGNOFF PASS dec_top: 31 passed`` on release
1.2's base, with every own script of the base passed, the hand-off check against release 1.2's sources included.

Excerpts of run 86's reports: ``decode_rules/dec_tile_900mhz_signoff.txt``,
``decode_rules/dec_top_900mhz_signoff.txt``, ``decode_rules/dec_tile_1ghz_signoff.txt`` and
``decode_rules/dec_top_1ghz_signoff.txt``. Pictures of the new routed
tiles: ``decode_rules/dec_tile_900mhz.png`` (run 83) and ``decode_rules/dec_tile_1ghz.png`` (run 85); each tile's
DEF is the one of run 86.
