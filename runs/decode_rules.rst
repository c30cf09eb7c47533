The decode rules (release 1.6 stage): runs 80 to 83
====================================================

The change ``decode_rules`` mends four places where the tile departed from the architecture's rules
(specification, Register extension, Invalid opcodes, Operand size, and the register form of 0F 20 to 0F 23). It is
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

Excerpts: ``decode_rules/dec_tile_900mhz_signoff.txt``, ``decode_rules/dec_top_900mhz_signoff.txt``; picture of the
new routed tile: ``decode_rules/dec_tile_900mhz.png``.

Run 83, the 1 GHz grade
-----------------------

``SIGNOFF PASS dec_tile_1ghz-decode_rules: 28 passed``: setup at SS +2.3 ps, hold at FF +0.8 ps, planted faults 4 of
4, mutants passed; 5,449 placed cells, utilization 53.72%.

``dec_top_1ghz-decode_rules`` fails on slack alone, as in run 81: setup at SS in func -1.68 ps, from
``u_broadcast.view_q[177]`` through ten buffers and an AND2 to ``u_tile_7/win_bytes[177]``, arrival 984.5 ps, library
setup of the new view 110.1 ps; 1 of 13,455 endpoints. The make stops there, so the grade's own scripts (flat
timing, budgets, hand-off, power, mask lists, rule cases) did not run on it in run 83.

The cause read so far
---------------------

The grade's new tile is a fresh placement. Its Liberty view at SS (``dec_tile_SS.lib`` written from the new routed
tile) against the released grade tile's view, compared pin by pin in run 83:

* ``win_bytes[177]``: pin capacitance 4.75 fF against 1.05 fF, setup constraint at the middle slew 111.4 ps against
  105.0 ps. Its input buffer (``input336``) stands 15.5 um from the pin, where the released tile's stood 1.3 um from
  it, so the top's driver sees the wire.
* 182 input pins carry more than 2 fF against 120 in the released view, and the setup constraints of some
  ``win_bytes`` pins grew by 20 to 30 ps (``win_bytes[249]`` +29.8 ps), though each stays within the tile's own
  budget of 700 ps.

The tile's port budgets bound the arrival at each pin, not the pin's load, and the grade's top had 12.9 ps of setup
in release 1.5: the extra load and setup on one pin of ``u_tile_7`` take that path below zero. Not yet tried: input
buffers held beside their pins in the grade tile's placement, or a threshold-voltage swap of the input buffers on the
failing pins' paths as a scripted stage on the routed tile, followed by the tile's and the top's sign-off.
