Verification plan
=================

The reference model (``model/dec_model.py``) turns a stream of windows and configuration packets into groups of
records by the rules of the specification, with no notion of cycles. The case generator (``tests/gen_cases.py``)
writes each run's stimulus and expected records to ``tests/cases/``. The top-level testbench (``tb/dec_tb.sv``) drives
the stimulus with its own timing (``pd_valid`` gaps, ``uop_ready`` back-pressure, resets) and checks every record
against the expected ones. The tile is tested where it stands, in the top's testbench.

Case files
----------

Each run NAME has two files, read with ``$readmemh``. Line 0 of each holds the number of entries that follow, in the
same width as the entries.

``tests/cases/NAME.in.hex`` holds one item per line, 644 bits (161 hex digits), most significant digit first:

==========  ===========================================================================
bits        content
==========  ===========================================================================
643:642     kind: 0 window, 1 configuration packet, 2 reset marker
641:640     0
639:576     ``pd_end``
575:512     ``pd_start``
511:0       ``pd_bytes``; for a reset marker, bits 15:0 give the reset length in cycles
==========  ===========================================================================

``tests/cases/NAME.exp.hex`` holds one entry per line, 164 bits (41 hex digits):

==========  ===========================================================================
bits        content
==========  ===========================================================================
163         1 for a reset marker (the other bits are 0)
162:160     slot
159:0       record
==========  ===========================================================================

Records are listed in program order: group by group, and within a group by slot. A reset marker in the expected file
stands where the reset marker stands in the stimulus. The records before it are those of the items before the reset,
of which the block may deliver any prefix of each slot's stream, because the reset discards what is in flight. The
records after it must all arrive, exactly.

Testbench checks
----------------

* Each slot's records arrive in the order of the expected file, and are equal to them.
* While ``uop_valid[k]`` is 1 and ``uop_ready[k]`` is 0, the record and the valid are held.
* No slot presents a record of group g+2 while another holds a record of group g (group skew).
* From the edge that samples ``rst_n`` low until reset ends, ``pd_ready`` and every ``uop_valid`` are 0, and
  ``pd_ready`` is 1 in the first cycle after reset ends.
* A window sampled at edge 0 into an empty pipeline has its first record valid after edge 6.
* In the workload run, with ``uop_ready`` high, the steady-state rate is printed as ``FIGURE records_per_cycle``.
* A watchdog ends a run that stops making progress.

Runs
----

===============  ===========================================================================================
run              stimulus
===============  ===========================================================================================
virus            power virus: every window holds exactly eight instruction ends, EVEX instructions of 6 to 10
                 bytes with displacement and immediate, random bytes elsewhere; ``uop_ready`` high, no gaps
evex15           maximum-length (15-byte) EVEX instructions
idle             a short burst, then the clock runs with ``pd_valid`` low after the pipeline has drained
random           random mixed stream, random ``uop_ready`` back-pressure and ``pd_valid`` gaps
multipass        back-to-back windows of 9, 16, 17 and 64 instructions with ``pd_valid`` held high
straddle         instructions straddling at window bytes 50 and 63, carried instructions, stream restarts
config           configuration packets between and during multi-pass windows and with a carried instruction open,
                 mode changes with instructions in flight
prefix           #UD and assist cases at ``FAST_DEPTH`` and one byte beyond, every prefix rule, random prefix
                 strings before every encoding, every lead and near-miss byte after every prefix count in every
                 slot (over-long ones as #GP), and windows of random bytes with random end marks
formats          every opcode of every map with ModRM, SIB and displacement forms, in both modes
reset            reset in mid-traffic with one-cycle and long pulses, and an item offered in the first cycle after
                 reset
order            one slot stalled while others run (group skew)
long             instructions longer than 15 bytes, in a window and carried from before byte 50
===============  ===========================================================================================

Cases of the LOCK rule
----------------------

Release 1.3's change (``lock_undefined``) adds the LOCK rule of the specification's Exceptions. Its patch adds
directed cases to two existing runs, since the design file already holds the testbench's maximum of twelve runs, and
every case file is generated again from the patched model in the change's source copy. The prefix run gains 99
records: LOCK with mod = 3 (F0 01 C0), with a memory operand at mod 0, 1 and 2 (F0 01 00 and others, no #UD), with
no ModRM byte (F0 90, F0 05 imm32, F0 A0 moffs, F0 40 in compatibility mode), after a REX byte and with REX2 in
64-bit mode, with VEX and EVEX (#UD already), with 0F 20 and 0F 22, at the fast-path depth (assist wins), over 15
bytes (#GP wins), and eight forms rotated through all eight slots. The straddle run gains nine LOCK forms carried from
window bytes 50 to 63, the 17-byte form among them. In the released runs, 1,913 LOCK records with no ModRM byte or
mod = 3 change from no exception to #UD; the 178 over-long ones stay #GP. ``make eco-base-cases`` runs the change's
testbench and cases on release 1.2's RTL, where seven runs must fail.

Cases of the decode rules
-------------------------

Release 1.6's patch (``decode_rules``) adds the four rules of the specification's Register extension bits,
Exceptions, Sizes, and ModRM and SIB. Its directed cases close the prefix run: each case alone in its window after a
packet of the configuration that it needs, once in each of the eight slots with one-byte NOPs (90) in the slots
below it. There are 8 cases of the register bits in compatibility mode (VEX B and vvvv bit 3 in packet 000, EVEX R',
B and vvvv bit 3 in packet 100), 4 near branches with 66 in 64-bit mode (E8, E9, 0F 84 in packet 001, 0F 8F in 111),
4 moves to and from CR and DR with mod 0, 1 and 2 (packet 001, each followed by a 4-byte instruction whose bytes must
not become its tail), and 6 EVEX forms with P0[3] set or P1[2] clear (packets 101, 111 and 100), 176 records in all.
The case generator cuts every random instruction by the patched model's sizes, so the runs that draw 66 E8 or a
memory-form 0F 20 change from that instruction on; the virus, evex15 and idle runs hold no such instruction and keep
their stimulus and records byte for byte, which the copy step checks. Decoded by the patched model, release 1.5's own
stimulus already holds 3,414 of its 56,044 records that the rules change, 1,732 of them in the formats run and 1,203
in the random run.

``make rules-rule-cases`` runs the patched copy's testbench and cases on release 1.5's tile function and passes only
when each of the 176 directed records fails there (``tests/rule_cases_check.py``); ``make rules-rule-cases-null``
sees the same check fail on the patched RTL, where every record passes.

Tile bench
----------

``tb/dec_tile_tb.sv`` drives one tile alone. It checks that ``rec_valid`` follows ``slot_valid`` four edges later,
that every output holds while ``ctl_advance`` is low and once the pipeline has drained while the view and slot inputs
keep changing, and that reset clears every valid in mid-traffic. It runs as an extra bench of the tile's sign-off
configuration, where it counts for coverage and mutants. At a release only the design's own bench binds, so the
tile's mutant figures are given with and without this bench.

Own checks
----------

These are the project's own scripts. Each was seen to fail on a bad input, and each fails when it cannot run.

=======================  =================================  ==================================================================
make target              script                             what it holds
=======================  =================================  ==================================================================
``floorplan-check-*``    ``tests/floorplan_check.py``       outline, utilization, pin sides and layers, the top's supply pads
                                                            on the bumps, tile orientation, channels, margins, keep-outs,
                                                            root gate by ``clk``, scan flops and chains, routing and grid
                                                            layers of the flow scripts; on the final layouts
                                                            (``CHECK_SPARES=yes``) also the spare groups: their count, cells,
                                                            tie nets and open outputs, each type within reach of every cell,
                                                            the unused spare flops as the only flops off the chains, and the
                                                            spares in the abstract, GDS and hand-off netlist
``rules-rule-cases``     ``tests/rule_cases_check.py``      every directed record of the decode rules fails on release 1.5's
                                                            tile function
``spare-compare``        ``tests/spare_compare.py``         each level's final placement against the same level routed
                                                            before its spares: no cell moved, resized or removed, and only
                                                            spares and fill added
``scan-shift-*``         ``tests/scan_shift/``              a pattern shifted through every chain of the netlist arrives
                                                            after the chain's length, with its inversions
``xprop``                ``tests/xprop/``                   four-state runs of the RTL and the netlists: no control output is
                                                            unknown after reset
``iso-check``            ``tb/dec_iso_check.sv``            every bench run again in the simulator, with a checker bound into
                                                            the top: the view pins of tiles 5 to 7 follow ``iso[k]`` as the
                                                            specification's table gives it, and a slot's field pins change
                                                            only at an edge where the slot takes an instruction
``power``                ``tests/power/``                   power of all eight tiles in both workload runs, the heaviest
                                                            instance and run against the tile's configured power workload,
                                                            idle against virus power, IR maps of both rails
``slvt-share``           ``tests/power/slvt_share.py``      SLVT share of the tile, the top and the block
``flat-timing``          ``tests/timing/flat.tcl``          flat timing of both levels in both modes at SS and FF, and the
                                                            clock arrival at the top's and the tiles' registers; in shift,
                                                            a setup and a hold check at every scan flop's and clock gate's
                                                            test enable, with ``scan_en``'s insertion delay and settle time;
                                                            only an unused spare flop, whose pins sit on its group's tie
                                                            net, may have neither
``power-report``         ``tests/power/power_handoff.py``   power and drop of both levels from the whole sign-off runs and
                                                            the power scripts, each figure with its run and basis, the tile's
                                                            configured power workload against the heaviest and against its
                                                            sign-off run, the sum of the levels' drops at 1.25 times, idle
                                                            ratios, SLVT shares and the drop maps
``tile-budgets``         ``tests/timing/tile_budgets.tcl``  every pin of all eight tiles in the flat block against the tile's
                                                            port budgets, setup at SS and hold at FF, and the root gates'
                                                            enables
``mask-list``            ``tests/mask_list.py``             a change's stream of each level against the base's, layer by
                                                            layer over the whole hierarchy; only the change's declared layers
                                                            may differ
``handoff-check``        ``tests/handoff_check.py``         the hand-off views against each other and the RTL's ports, the
                                                            top's supply pins on the bumps in the LEF, GDS and netlist, and
                                                            ``VDD`` and ``VSS`` ports on both netlists and on the top's
                                                            tile instances
\                        ``tests/handoff_timing.py``        each model against the plain constraints of its corner in both
                                                            modes, and against its netlist and SPEF within 3 ps
=======================  =================================  ==================================================================

The ECO stage checks its own input and result (ECO document). It stops on a change file that takes a spare without
a ``use`` line, names a net or pin that does not exist or uses a cell that is no spare, and when the route changes a
touched net's wire above the change's top layer. Each of these was seen on a bad change file, and the last with the
rehearsal's change held to M3, which stopped with six nets changed above it. An empty change file leaves the level's
DEF byte for byte as it was.

The isolation checker reads nets inside the top (``view``, ``slot_view``, ``s0_take`` and the S1 slot registers),
which the sign-off's bench may not do. It therefore runs only as ``make iso-check``, on the RTL, and counts for
neither coverage nor mutants. It keeps its own copy of ``iso[k]`` from reset, ``advance``, ``s0_take`` and the slot
valid bits, and never reads the RTL's ``iso``. A scan shift stops it until the next reset. The top's sign-off
configuration plants four faults from ``tests/faults/`` in isolation and the field loads, and each must make this
check fail. Three of them leave every record correct, so the bench alone passes with them.
