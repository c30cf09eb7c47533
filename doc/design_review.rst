Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it. Each row
gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it.
A second set of cases (D1 to D3) was found later by reading the plan, and was handled the same way. A third set
(E1 to E4) came from a review of the plan after the real tile's size had moved the floorplan, the die and the bumps.
A fourth set (F1 to F6) came from a read of the signed-off design and its hand-off views before release. Release 1.1
added view isolation at tiles with no instruction: P1 to P4 are the cases that its plan answered, V1 to V4 came from
a read of the changed specification and RTL against that plan, and G1 to G3 from a read of release 1.0 as
delivered. Release 1.2 added spare cells and the metal-only ECO stage: H1 and H2 came from a read of release 1.1, and
S1 to S5 from a review of the plan for release 1.2. Release 1.3 adds the LOCK rule as the first metal-only change:
J1 came from a read of release 1.2, and L1 to L3 from a review of the plan for release 1.3. Release 1.4 adds a 1 GHz
grade: M1 to M5 came from a review of its plan. The grade needed no RTL change for timing (no traced path showed that
the layout could not close it), so no RTL change of the grade was read or entered here. Release 1.5 resets the
configuration to 000 as a metal-only change in the top of both products: N1 to N4 came from a review of its plan.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A window with 16 complete starts enters S0 while the next waits with ``pd_valid`` high. Nothing yet knows that it needs two passes, so ``pd_ready`` stays high and the next window overwrites S0. Holding ``pd_ready`` low whenever S0 is full halves the virus throughput instead.
     - S1 keeps the window's remaining starts and its end marks and assigns further passes from them, while S0 takes and holds the next item. ``pd_ready`` is a function of registers only.
     - Testbench run ``multipass``: back-to-back windows of 9, 16, 17 and 64 instructions with ``pd_valid`` held high, every record checked against the model.
   * - R2
     - high
     - With S0 at the spine's west end and S1 at its centre the window crosses the west half twice, about 1,330 signals against the 760 that the spine was sized for.
     - S0, slot assignment and S1 sit together at the west end beside the ``pd_`` pins, so about 760 signals run the spine's length.
     - Global route of the top and its congestion map; S2 paths in placed timing at SS.
   * - R3
     - high
     - Tiles flush with the die's west edge leave their west-edge scan pins on the die boundary, with no track outside to reach them.
     - At least 5 um between the first tile column and the west die edge.
     - The floorplan check script (pin access on every tile edge); routing check of the top.
   * - R4
     - medium
     - An outline set at 52% of the synthesized area ends at 58 to 66% once scan, the clock tree and repair are in, and correcting it after RTL freeze moves the die and the bumps.
     - The tile outline is derived from a trial placement with scan flops, tree and repair in, for 52% within 2 points on the routed tile.
     - The floorplan check script on the placed and the routed tile.
   * - R5
     - high
     - In an 8-byte virus every slot starts at a fixed view position and the aligner's selects never toggle. A 15-byte run is heavier at ``u_tile_0`` though its total is lower, so the tile would be signed off on the lighter load.
     - The virus keeps exactly eight instruction ends per window with EVEX lengths of 6 to 10 bytes, and the 15-byte run is compared with it at each tile and in total. Each level takes the heavier run as its power workload.
     - Testbench runs ``virus`` and ``evex15``; the power script's table of both runs.
   * - R6
     - high
     - A registered copy of the reset for the tiles resets them one cycle after the top. After a one-cycle pulse the top loads S6 from a tile that still holds a group from before the reset, and a stale record goes out as valid.
     - One reset register drives the top's and every tile's control in the same cycle. Reset discards everything in flight, and the outputs are 0 from the next cycle until reset ends.
     - Testbench run ``reset``: one-cycle and long pulses in mid-traffic, an item offered in the first cycle after reset, no record that the model does not give.
   * - D1
     - high
     - Slot 0 runs on while slot 1 holds B for five cycles. Later groups have no slot 1 record, so its skid entry never fills and ``advance`` stays true. The decoders get A, C, D, E, then B, with nothing to restore program order.
     - An empty arrival also fills the skid entry of a holding slot, so one stalled slot stops the pipeline and the skew is at most one group. Every record carries its group's parity and a last-in-group flag.
     - Testbench run ``order`` and the bench's group skew check in every run.
   * - D2
     - medium
     - A 16-byte instruction (``3E 3E 3E 3E 48 C7 84 24`` disp32 imm32) has a length that wraps to 0 in ``slot_len``, and a carried start at byte 49 wraps its view index. It goes out as a normal record.
     - ``slot_len`` 0 means longer than 15 bytes. Slot assignment sets it, also for a carried start before byte 50 (with ``slot_start`` 0), and the record reports #GP.
     - Testbench run ``long``: the instruction inside a window and carried from byte 49.
   * - D3
     - medium
     - Only ``u_tile_0``'s activity is held to the tile's IR limit, but slot 0's start index never moves its high select bits, while slot 7's often does. All eight tiles share one layout.
     - The power script measures all eight tile instances in both workload runs, and the tile's power and IR sign-off use the heaviest instance.
     - ``make power-tile`` and its table in ``runs/power_workloads.txt``: ``u_tile_4`` in evex15 is the heaviest, 3.069 mW, and is the tile's power workload.
   * - E1
     - medium
     - The tile grid was sized at 2.593 mW on the virus, but the heaviest tile instance draws 3.069 mW in the 15-byte run, 18% more. The top's only measured drop, 1.77% against 1.8% with bump straps alone, sat at the spine's west end beside ``u_tile_4``, so a heavier tile could push it over.
     - Straps between the bumps. The top's drop is judged with every tile copy at the tile's own sign-off power, which is ``u_tile_4`` in the 15-byte run.
     - The top's sign-off ``ir`` check; the power script's top drop map (1.343% on VSS with each tile at its measured power).
   * - E2
     - medium
     - The specification said that S1 stops loading in idle. If S1's slot valid bits held, a window of three instructions followed by idle would send its group into S2 at every advance, the same records would go out every cycle, and the root gates would never close.
     - The specification states that S1's slot valid bits are ungated control registers that load 0 at every advance with no pass.
     - Testbench run ``idle``: a burst, then 1,200 idle cycles with no record beyond the model's; the power script's idle run (each tile 0.001 mW).
   * - E3
     - low
     - The clock figures across the tile boundary left out the tiles' internal spread, and the tiles' registers were 29.5 ps earlier than the top's on average, which takes time from the S1 to S2 broadcast.
     - Flat timing over both levels with each tile's own parasitics gives the skew with the tiles' spread in it.
     - Flat timing script: top registers 219 to 272 ps and tile registers 210 to 257 ps at SS, mean skew 11.9 ps, setup +33.7 ps and hold +9.3 ps.
   * - E4
     - low
     - A window with a carried instruction and eight complete starts needs two passes, so "one window every cycle for windows of at most eight complete instructions" and "records launched at edge 6" were not true of every window.
     - The interface counts the carried instruction among the eight, and gives pass n's records at edge 5 + n.
     - The testbench's cycle model predicts ``pd_ready`` and every ``uop_valid`` in every cycle of every run; runs ``straddle`` and ``multipass``.
   * - F1
     - high
     - The tile was signed off with every input at 450 ps and every output at 350 ps after its mean clock arrival, but in the routed block the top drove ``win_bytes`` to ``u_tile_7`` 624 ps after it, the slot fields to ``u_tile_3`` 618 ps after it and the scan inputs 841 ps after it, and the record needed holding 24.9 ps past it at FF. The block closed only on the tile's own slack behind those pins, so a tile change that used it would pass the tile's sign-off and fail the block.
     - Port budgets by group, each the worst figure over the eight tiles in the routed block plus 60 ps for setup and less 25 ps for hold (floorplan document, Tile budgets), in the tile's constraints and its sign-off configuration. The tile is closed against them, and the top's layout reads the tile's view with an arc at each budgeted pin, so that it holds every pin 10 ps inside its budget.
     - ``make tile-budgets``: every pin of every tile in the flat routed block against the budgets, setup at SS and hold at FF, and the slack of each root gate's enable against the gate's own clock.
   * - F2
     - high
     - ``scan_en`` was held at 0 in the functional mode and at 1 in shift by case analysis, so its paths to about 8,900 scan flops and to every clock gate's test enable, the tiles' root gates included, had no setup or hold check at sign-off.
     - The shift constraints of both levels time ``scan_en`` as data against ``scan_clk``: 5 ns at the top's port, 5.7 ns at the tile's pin, which covers the top's distribution. The interface specification gives the settle window that the tester must allow.
     - Sign-off timing in shift at both levels; the flat timing script, which fails when a test enable has no setup or hold check in shift and reports the insertion delay and the settle time.
   * - F3
     - high
     - The top had no supply terminals. Its LVS counted signal ports only, the netlist had no supply ports, and the hand-off check accepted a block without supply pins, so at chip level the bumps had nothing to land on.
     - A 16 um pad of M9 on each of the 12 bumps, a mesh of 1.6 um bars since the kit allows M9 no wider than 2 um, made the pins of ``VDD`` and ``VSS`` terminals (``USE POWER`` and ``USE GROUND``). The pins are carried into the LEF, the GDS labels and the hand-off netlist. The feed points do not move.
     - Sign-off's lvs (2,056 ports); ``make handoff-check``, which requires the 12 pins in the LEF, the GDS and the netlist; the floorplan check.
   * - F4
     - medium
     - The README gave mutants of 100% and 100%, where the tile's report gives 85% in control logic by the design's bench alone, which is what binds at a release. It gave the block's virus power as 40.24 mW and 42.23 mW and the heaviest tile as 3.069 mW and 3.007 mW, with no run or basis, so it could not be seen at which power each level's drop was signed off.
     - Each figure names its run, window, corner, netlist and activity. The tile's sign-off and the power script take the same activity (``u_tile_4`` in the 15-byte run, 31 to 439 ns) and differ only in parasitics, and with the sign-off's extraction the script also gives 3.007 mW. The top's 42.23 mW counts every tile at 3.007 mW and bounds the virus run's 40.24 mW, against which the idle ratio is taken. Mutants are quoted per level, with and without the tile bench.
     - ``make power-report`` and ``runs/power_ir.txt``; the power record ``runs/power_basis.rst``; ``signoff run --only mutants`` of both levels.
   * - F5
     - high
     - Every delivered constraint file read the sign-off command's helper and counted each port budget from a register clock pin inside the level. Neither exists at chip level, where the block is a timing model, so no budget reached chip timing.
     - Plain constraints, one file for each level, mode and corner, written by a committed script from the sign-off constraints, with the corner's mean clock arrival at the registers folded into every port delay. They name only the level's ports and clock.
     - ``make handoff-check``: each file read into a fresh timer session without the helper, with the model of its corner, timed in both modes at SS, TT and FF.
   * - F6
     - high
     - A chip-level derate does not reach a timing model's setup and hold arcs, which hold the level's own paths and clock insertion, and the top's models covered the functional mode only, so ``scan_in``, ``scan_out`` and ``scan_en`` could not be timed at chip level.
     - The models carry the 5% on-chip variation in their check arcs (chip timing derates their delay arcs as for any cell), and they are written from the layout's constraints with ``scan_en`` free, so that one model holds both modes. The timer setup that writes them times a gate's inputs one by one, as sign-off's timer does.
     - ``make handoff-check``: each model against its netlist and SPEF (the top flat) at SS, TT and FF, port by port within 3 ps.
   * - P1
     - medium
     - A window of nine instructions makes a full pass and then a pass of one. Forcing slots 1 to 7 to zeros in the second pass, whose view has not changed, and back to the next window's view, switches their view pins twice per window where release 1.0 switched them once.
     - ``iso[k]`` is set only when a new window enters S1 and leaves slot k empty, and holds until the slot takes an instruction. An empty slot's fields load only with a valid instruction (specification, sections Slot fields and View isolation).
     - ``make iso-check``: the isolation checker (``tb/dec_iso_check.sv``) in every bench run, ``multipass`` included, which holds each tile's view pins and fields to these rules cycle by cycle.
   * - P2
     - medium
     - In the virus every slot is busy every cycle, and with all eight slots isolated 4,992 gates switch with the view, about 1.1 mW or 2.7% of the block, over the 2% allowed.
     - Only slots 5 to 7 are isolated. Slots 0 to 3 hold an instruction in every window of both workloads, and with slot 4 isolated too the block drew 2.2% or more over release 1.0 in the virus (runs 21 to 26). Each gate is placed beside the tile pin that it drives, and setup repair changes only the cells of failing paths, so that the broadcast's trunk is not upsized on paths that met.
     - The power script on the rebuilt layouts: 40.871 mW in the virus against 40.802 mW in release 1.0 (run 27, ``runs/power_recovery.rst``).
   * - P3
     - medium
     - The tile was signed off on ``u_tile_4`` in the 15-byte run. Isolated in the windows where it holds no instruction, it falls below the busy tiles, so the tile would be signed off under its heaviest instance and the top would count the tiles below their virus power.
     - The per-instance table of both workload runs is measured again, and the tile's power workload is the heaviest instance and run of it. The power report fails when the configured instance and run are not the heaviest. With slots 5 to 7 isolated and an empty slot's fields held, the heaviest is still ``u_tile_4`` in the 15-byte run, at 2.886 mW against 3.081 mW in release 1.0.
     - ``make power-tile`` and ``make power-report``: seen to fail with ``u_tile_0`` and with the virus run configured on the release 1.0 build, and with ``u_tile_3`` in the virus configured on run 27's layout; they pass on the final configuration.
   * - P4
     - low
     - A mutant that never sets ``iso[k]``, or that reloads an empty slot's fields, changes nothing at the block's pins, so the released bench passes and the mutant survives.
     - A checker in a new file (``tb/dec_iso_check.sv``) holds each tile's view pins to zero exactly while the specification's ``iso[k]`` is set and to the view otherwise, and each slot's fields to their last values. The specification gives ``iso``'s reset value. The checker is bound into the top, which the sign-off's design check refuses in the bench (``bench/inside``), so it runs every bench run again as the own check ``make iso-check``, in CI and in ``make signoff``, and the sign-off's mutant draw does not see it.
     - ``make iso-check``; four faults planted by the top's sign-off configuration (``tests/faults/``), each of which fails it, three of them with every record correct; the isolation mutants of the sign-off's draw, listed in ``runs/mutants.rst``.
   * - V1
     - medium
     - One 64-byte line fetched back to back with alternating marks (five instructions, then four): release 1.0 reloads the same bytes and tile 4's view pins never change, while ``iso[4]`` sets and clears at every window and switches 320 pins each time. Reset has the same effect on the isolated tiles when the first window repeats the view. The read was made while slot 4 was isolated, and windows of six and five instructions give the same case at tile 5.
     - The specification's claim is corrected: the pins change only at edges where the view register loads, and can switch where the view's bits do not. The design is kept, because back-to-back fetches of one line come mostly from short loops, which the op cache serves, and a delay of one window before isolating would give up part of the 15-byte run's saving. Listed as a known weakness.
     - Specification, section View isolation; the README's open items.
   * - V2
     - medium
     - The change first left the tile's power sign-off on ``u_tile_4`` in the 15-byte run, whose view pins now switch about half as often, and the report could not fail on it.
     - As P3.
     - As P3.
   * - V3
     - low
     - The checker of P4 was not yet in the bench. Mutants that never set ``iso`` or load the fields without the valid bit passed the released bench.
     - As P4.
     - As P4.
   * - V4
     - low
     - Section Slot fields read as if ``slot_cfg`` loaded from the current configuration at every pass. A packet between a window's passes would then change the configuration of its later passes.
     - The section states that ``slot_cfg`` loads with the configuration in force when the window enters S1 and holds through the window's further passes.
     - Testbench run ``config`` (packets between a multi-pass window's passes) and the isolation checker's field rule.
   * - G1
     - low
     - The tile's hand-off netlist had no supply ports while its LEF has ``VDD`` and ``VSS`` pins, so the views disagreed for chip LVS. The top's netlist also left its tile instances' supplies unconnected.
     - Each level's hand-off netlist carries ``VDD`` and ``VSS`` as ports, taken from the supply pins of its routed DEF, and the top's tile instances have them joined to the top's.
     - ``make handoff-check``, which requires the ports on both netlists and on all eight tile instances; it fails on release 1.0's set.
   * - G2
     - medium
     - The release notes and the README named release 1.0 by a tag that the repository as landed does not hold, since only the branch lands.
     - The release notes keep a table of releases by commit, with the runs behind each, and the README names its release by commit.
     - The release notes, section Releases.
   * - G3
     - medium
     - The top's DRC deck ran on 56 of the die's 280 windows, so most of the die was never checked.
     - Four further seeded draws of sign-off's drc check on the release 1.1 layout, each in a folder of its own, with the windows covered in all recorded and any marker fixed at its cause. The sign-off's own draw stays what signs off.
     - ``runs/top_drc_draws.rst``.
   * - H1
     - medium
     - Neither level had a spare cell, so any functional fix after the base layers are made needed new base layers at both levels, and the spine's M4 and M6 (69 to 93% used over the first two tile columns) left little room to route one.
     - Spare groups in the base of both levels, 8 in the tile and 38 at the top, and a metal-only ECO stage of each level (ECO document).
     - ``make spare-compare``, the floorplan check's spare items and the rehearsal (``make eco``), ``runs/eco_rehearsal.rst``.
   * - H2
     - low
     - The isolation gates are AND2 cells. A NOR2 on the inverted view has about 40% less internal power.
     - None in this release. It is a later power candidate.
     - Not covered.
   * - S1
     - high
     - Both levels' scan stitch chains every SDFH instance, so spare flops added before stitching would join a chain with their clock and enable tied low and stop it shifting, and a spare flop kept from change stops the tree builder.
     - The spares go in after the route, so the stitch never sees one. Gates and tie cells are ``dont_touch``; the flops are left free.
     - The floorplan check's full-scan item, which names the spare flops as exactly the flops outside the chains, and the scan shift of every chain in ``make signoff``.
   * - S2
     - high
     - Spares fixed before global placement rebuild both levels from placement on, so the 1% power bands measure build spread (0.3 to 0.55 mW between builds) and the tile's +1.3 ps hold on ``scan_in`` at FF is opened again.
     - The spares go in on the routed database. No cell moves: fill gives way, and the nets whose wire lay over a spare are routed again with every other net held. The top's layout reads the tile's views from before the spares.
     - ``make spare-compare``, which holds each level's placement against the same level routed before its spares; those DEFs equal release 1.1's byte for byte. The power and hold figures of the release runs.
   * - S3
     - high
     - An ECO's detailed route moves neighbours and clock trunks, and a ``[frozen]`` table of the base layers alone would not see view or clock wires moved on M5 to M7 in the spine, where the broadcast holds its budget by 10 ps.
     - The ECO stage routes only the nets that it touched, with every other wire held as special wiring, and stops when a touched net's wire above M4 changes. The change's ``[frozen]`` table holds the base layers and every layer from V4 up; flat timing and the tile budgets run after every ECO.
     - The rehearsal's sign-off with ``[frozen]`` at both levels, and ``make eco``'s flat timing and tile budgets.
   * - S4
     - high
     - A tile ECO written to its own folders never reaches the top, which reads the tile's views and power from the tile's main build, so the block would ship the old tile or fail its levels check.
     - Every tile change runs the top's ECO stage on the changed tile's abstract, views and stream, merges the stream again and signs off the top with the changed tile as its macro and the tile change's sign-off report.
     - The rehearsal, which carries a tile change through the top's stage and sign-off.
   * - S5
     - medium
     - A rehearsal with a gate alone never tries a spare flop, which needs a clock connection to a leaf (possibly on M5 and M6), retimes that leaf's sinks, and may sit behind ``scan_in``, where hold is +1.3 ps at FF.
     - Each level's rehearsal also clocks a spare flop from its nearest leaf and stitches it into the nearest chain behind a spare inverter, and is checked for hold at FF in both modes, the ``scan_in`` budget, the scan shift and the layers changed.
     - ``make eco`` on ``eco/rehearsal``, ``runs/eco_rehearsal.rst``.
   * - J1
     - low
     - A metal-only change is handed to the mask shop as the list of masks that differ from the base, and no release gave one. The rehearsal named its layers from the touched nets' wire, not from the streams, so refilled or retouched shapes on other layers would go unseen.
     - Every released change compares its GDS with the base's layer by layer at each level, the top's merged stream included, and fails when a layer outside the change's declared ones differs.
     - ``make mask-list`` (``tests/mask_list.py``), run by ``make eco`` and ``make signoff``; the mask list in ``runs/lock_undefined.rst``.
   * - L1
     - high
     - ORing a term of ``lock``, ``modrm_p`` and ModRM.mod into ``exc[0]`` turns an over-long LOCK instruction (F0, ten 2E bytes, 81 C0 imm32, 17 bytes, ``slot_len`` 0) from 2 (#GP) into 3 (assist). The released prefix run holds 178 such records.
     - The term is gated by the next state of ``exc[1]``, a fifth tapped net: ``exc[0]' = exc[0] | (!exc[1] & lock & (!modrm_p | mod == 3))``. It still fits one spare group.
     - The directed over-long and fast-path-depth LOCK cases of the change and the regenerated prefix run, on the patched RTL and on the change's final netlists; the planted fault that drops the ``exc[1]`` gate.
   * - L2
     - high
     - The released case files hold 1,933 LOCK records with no ModRM or mod = 3 that expect no #UD, and the testbench reads ``tests/cases`` from the project root, while the change's source copy held only ``rtl``, ``tb`` and the design files. A patch of the model or cases would fail, and the patched RTL would fail the testbench, gate simulation and mutants.
     - The copy holds ``tests``, ``model`` and the specification too. Every case file is generated again there from the patched model, and the copy's design files and testbench read the copy's cases, model and specification. The directed cases join existing runs, since the design file has the testbench's maximum of 12.
     - ``make eco-copy`` and the change's sign-off (bench, gate simulation, coverage, mutants) at both levels; CI's steps for the change.
   * - L3
     - medium
     - ``make signoff``, ``make handoff`` and CI signed off, handed off and tested release 1.2's base, and a change's checks measured neither power, the SLVT share, the four-state runs nor the floorplan items, so the release would ship without the rule and its bands would have no measurement.
     - ``make signoff`` builds the base and then the released change, and signs off the change's configurations with every own script on the changed layouts. ``make handoff`` writes the change's views. CI tests the patched copy as well. Release 1.2's sign-off stays as ``make signoff-base``.
     - The release runs of release 1.3 (``runs/README.rst``).
   * - M1
     - high
     - The routed tile is at 53.3% against 52% within 2 points, about 10 um2 of cell area, while one buffer on each of the 624 view bits in the tile adds 44 to 55 um2 (3 to 4 points), and hold cells and the spares' 12 um2 draw on the same area.
     - The tile gains by SLVT swaps of equal footprint and by placement; view buffering is the top's; the tile's repair and hold cells fit the area left; the grade's spares are placed with the design, ahead of repair.
     - The floorplan check's utilization item on the grade's tile: 53.27% with its 104 spares (runs 58 and 60, ``runs/grade_1ghz.rst``), and in ``make signoff`` (run 62).
   * - M2
     - medium
     - The plan gave one drop estimate (2.2% at 1.25 times, the sum of both levels), which tests neither level's share.
     - Per-level estimates at 1.13 times release 1.3's power, a local rise in the aligner band, and straps at any level above 89% of its share.
     - The grade's ``ir`` check (runs 60 and 61): tile 0.215% and 0.210% of 0.6% (36%), top 1.286% and 1.474% of 1.8% (82%), so no level got straps; ``make power-report``: 1.877% and 2.105% at 1.25 times. The aligner band's own rise was not measured apart from the tile's worst point.
   * - M3
     - medium
     - Clock skew cannot buy back S2's 95 ps: a later tile clock takes the same amount from every top-to-tile hold path at FF, and a later S6 takes it from the output ports.
     - S2 closes at zero skew between levels; hold cells for top-to-tile paths go in the top.
     - Flat timing of the grade's final layouts at FF (+10.7 ps, both modes), the tiles' registers 7.1 ps before the top's on average at SS, and the tile budgets at SS and FF (``make tile-budgets``). The tile's own scan inputs, whose hold budget is 0, are met by twins of equal footprint in the tile (run 58).
   * - M4
     - medium
     - Placing the top's S1 registers by their tiles moves the spine run to the far tiles from S2 into S1, which already misses by about 67 ps.
     - The item is dropped; S1 stays at the spine's west end.
     - The gap table (run 49: S1 136 ends at -60.1 ps, no flat S2 miss) and the grade's sign-off (run 61: top setup +12.5 ps).
   * - M5
     - medium
     - M5 runs north-south, so moving the broadcast to M5 and M6 adds no east-west track, and M4 and M6 are 69 to 93% used over the first tile columns.
     - The layer item is dropped; S2's gain comes from SLVT and top-side sizing.
     - Global routing of the grade's top with no overflow (runs 55, 57 and 59) and the routing check (run 61).
   * - N1
     - high
     - The ECO stage copied release 1.2's ``rtl/`` and applied only the change's own patch, and its tile stage rebuilt from release 1.2's final tile. A ``reset_config`` change built as the earlier ones were would ship without the LOCK rule (F0 01 C0 with ``exc`` 0) while equivalence, the bench and the frozen check all passed. Both products would also share one build folder, and the grade's source rule would synthesize the grade again.
     - The top stage stacks the change on each product's released sources and layouts (the LOCK copy and tile with release 1.2's top for the 900 MHz product, the grade's copy, tile and top for the grade), runs no tile stage and builds each product in a folder of its own. ``RELEASE_ECO`` stays the grade's source patch, and the top change is named by ``RELEASE_TOP_ECO``.
     - The stack check of ``make top-eco-copy`` (``tests/eco_stack_check.py``), which fails unless the copy holds the LOCK term and equals its base outside the patch, and ``make top-eco-stack-bad``, in which it fails on release 1.2's sources; the LOCK cases in the change's bench; the DEF and GDS of runs 45 and 62 rebuilt byte for byte by the release's ``make signoff`` (run 69).
   * - N2
     - medium
     - The base-case check swapped in release 1.2's RTL, where the LOCK expectations already fail seven runs, so it passed with a patch that changes nothing. Two of the listed cases, a packet of 101 or of 000 ahead of the bytes, decode alike on both RTLs.
     - The check runs the copy's cases on release 1.3's function of each product (the LOCK copy, the grade's source copy). It passes only when every run without new cases passes there and every mismatch in the other runs is a record decoded after a reset and before the first packet. The packet cases are kept as controls.
     - ``make top-eco-base-cases`` for each product, and ``make top-eco-base-cases-null``, in which the check fails on the change's own RTL.
   * - N3
     - medium
     - The case generator's packet call draws 66 values from the run's seeded generator, so a leading packet moves every later byte of the virus, 15-byte, random and reset runs. The power band, the mutant score and coverage would then compare different workloads.
     - The packets and the directed cases draw nothing from a run's generator. A check fails unless every run without new cases keeps release 1.3's expected records byte for byte and differs in stimulus only by the packet lines.
     - The case check (``tests/eco_cases_check.py``), run by ``make top-eco-copy`` for each product.
   * - N4
     - low
     - ``CFG_RESET`` is in ``dec_pkg.sv``, the first file of the tile's source list, so a new value there would leave the released tile sign-offs describing sources that had changed.
     - The new reset value is a local parameter of ``dec_window_in.sv``. Every file of the tile's source list stays byte for byte, and ``CFG_RESET`` has no reader in the change's copy (specification, Configuration packets).
     - The stack check, which fails on a patch that touches a file of the tile's source list; each product's tile signed off again by its released configuration (``eco/lock_undefined/dec_tile.toml``, ``dec_tile_1ghz``) in ``make signoff``.
