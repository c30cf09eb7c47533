Mutants of the first testbench
==============================

The first run of the mutant check on the passing testbench caught all 20
mutants drawn in control logic but only 19 of the 30 drawn over all modules,
against a bar of 26.

::

    FAIL  mutants  1 of 2 items passed, 292 s
      fail all: 63.333 % (at least 85), 19 of 30 caught
      survivor 0 (all): rtl/dec_prefix_scan.sv:186: bit 2 of a constant inverted in
        'byte_at[i+1] == 8'h38', in the logic of u_tile_1.u_prefix_scan.lead_0f38
      survivor 19 (all): rtl/dec_prefix_scan.sv:106: bit 0 of a constant inverted in
        '8'h26: segment_code[i] = 3'd1;', in the logic of u_tile_7.u_prefix_scan.segment_code

Every survivor sat in the prefix scan of one tile, each at one byte position.
The runs then fed each tile a narrow choice of prefix strings: the random
stream used at most three prefixes before an instruction, and only a few
directed cases went beyond that, mostly in slot 0.

A first fix added random prefix strings of any length and kind before every
encoding to the prefix run. It left five survivors (25 of 30). A second fix
placed every near-miss body (the lead bytes C4, C5, 62, D5, 0F with 38 and 3A,
and bytes next to them such as 63, 27 and 38 after another opcode) after every
prefix count in every slot, and added windows of random bytes with random end
marks. Two survivors were left (28 of 30): a VEX lead at view byte 12 and 63 at
byte 14 of tile 4. Both lie beyond any instruction of 15 bytes, so the
instruction around them can only be over-long. Since the record's fields are
defined for any bytes, the probes now also go out with their true, over-long
length, as #GP records, and a direct run of the two mutants with such probes
failed as it should.

=========================  ========  =============
cases                      all       control logic
=========================  ========  =============
first testbench            19 of 30  20 of 20
random prefix strings      25 of 30  20 of 20
probes in every slot       28 of 30  20 of 20
over-long probes           30 of 30  20 of 20
=========================  ========  =============

The tile's own draw (its configuration names ``dut.u_tile_0``) caught 30 of 30
and 17 of 20 in control logic. The three survivors hold the tile's root gate
enable (``busy`` in ``dec_tile_ctrl``) at 1. The gate then stays open in idle
and the empty pipeline clocks its data registers, which no port shows, because
the top loads a record only with its valid bit.

The specification says that a closed gate holds the tile's pipeline in a stall
and stops it once it is empty, so the tile's own outputs must hold then. A
tile-level bench (``tb/dec_tile_tb.sv``, an extra bench of the tile's sign-off
configuration) now drives the tile alone: its valid pipeline, its outputs in a
stall and in idle while the view and slot inputs keep changing, and reset in
mid-traffic. With it the tile's draw catches 20 of 20 in control logic. At a
release only the design's own bench binds, and that alone still gives 17 of 20.

Release 1.1: isolation and the slot fields
------------------------------------------

Isolation changes nothing at the block's ports, so the released bench cannot see a mutant of it. The checker of
``tb/dec_iso_check.sv`` can, but it reads nets inside the top, and the sign-off's design check refuses a bench that
does (``bench/inside``). It therefore runs as the own check ``make iso-check``, and the sign-off's mutant draw is
judged by the released bench alone.

The top's draw in run 29 caught 29 of 30 mutants and 20 of 20 in control logic. The one survivor is in the new logic::

    survivor 5 (all): rtl/dec_broadcast.sv:93: u_broadcast.field_load[5] stuck at 1 as the condition of
      'if (field_load[k]) begin', in the logic of u_broadcast.group_q

It loads slot 5's group field while the slot is empty, which no record shows. The same change, made by hand in a
copy of the RTL at the release's commit, fails ``make iso-check``::

    isolation check: slot 5, edge 7: fields changed without an instruction (start x to x, length x to x,
      config xxx to xxx, group 0 to 1, last x to x)

Three more of the draw lie in the isolation and field logic (``iso_q``'s update held by a stuck ``advance``, a
field load inverted, the field clock's enable inverted) and change records too, so the released bench caught them.

Further draws with ``--seed 2`` and ``--seed 3`` were made on the RTL that still isolated slot 4. They left three
more survivors of the same kind (``field_load`` stuck at 1 for ``start_q`` and ``group_q``, and ``iso_q``'s update
with ``advance`` stuck at 1), each caught by ``make iso-check`` when made by hand, the last in the four runs that
stall the pipeline. Survivors outside the new logic in those draws (``dec_tile_ctrl.sv:21``,
``dec_slot_assign.sv:48`` and ``:211``) have no better test yet, and stay listed here. The top's sign-off also plants four faults of ``tests/faults/`` in the
isolation and the field loads, and each makes ``make iso-check`` fail (run 29, check ``faults``).
