Interface
=========

Crediton-DEC has one clock (``clk``) and a synchronous active-low reset (``rst_n``). Every input is sampled and every
output changes at the rising edge of ``clk``. This document gives what is seen at the ports: the two handshakes, the
registers behind them that a user can observe, and the outcome wherever two requests meet on one resource. The record
layout and the decoding rules are in the specification.

Ports
-----

=================  =====  ======  =================================================================================
port               dir    width   behaviour
=================  =====  ======  =================================================================================
``clk``            in     1       rising-edge clock, 1.111 ns in functional mode
``rst_n``          in     1       sampled by one register; see Reset
``pd_valid``       in     1       an item is offered; the item must stay stable until it transfers
``pd_type``        in     1       0 window, 1 configuration packet
``pd_bytes``       in     512     window bytes, byte i at bits 8i+7 to 8i; configuration in bits 2 to 0
``pd_start``       in     64      start marks, ignored for a configuration packet
``pd_end``         in     64      end marks, ignored for a configuration packet
``pd_ready``       out    1       driven from registers only; an item transfers at an edge with both high
``uop_valid[k]``   out    8       slot k presents a record
``uop_record``     out    1280    slot k's record at bits 160k+159 to 160k, stable while not taken
``uop_ready[k]``   in     8       slot k's record transfers at an edge with ``uop_valid[k]`` also high
``scan_en``        in     1       0 in functional operation; 1 shifts every chain
``scan_in``        in     56      chain inputs (bit 4k+c: tile k chain c; 55 to 32: the top's chains)
``scan_out``       out    56      chain outputs, numbered as ``scan_in``
=================  =====  ======  =================================================================================

Observable state
----------------

The registers below decide what the ports show. Their names are those of the RTL.

===================  ===============  ====================================================================
register             reset value      meaning at the ports
===================  ===============  ====================================================================
``rst_n_q``          (samples rst_n)  0 forces ``pd_ready`` and every ``uop_valid`` to 0
S0 occupancy         empty            ``pd_ready`` is 1 while S0 is empty
S0 type              (none)           a configuration packet in S0 leaves at the next edge
S1 further pass      none             1 holds a window in S0 while its predecessor makes further passes
configuration        000 (binary)     compatibility mode, REX2 and EVEX disabled; ``mode64`` in each record
carried instruction  none             an open carried instruction becomes slot 0 of the next window
group parity         0                ``group`` bit of the next non-empty group
``iso[k]``, k 5-7    1                not seen at the ports; tile k's view pins are 0 while it is 1
``advance``          1                0 freezes S1 to S5 for one cycle or more
S6 entry (slot k)    empty            drives ``uop_valid[k]`` and the record
skid entry (slot k)  empty            a full entry clears ``advance`` from the next cycle
===================  ===============  ====================================================================

Timing at the ports
-------------------

* An item transfers at an edge where ``pd_valid`` and ``pd_ready`` are both 1. ``pd_ready`` is 1 when S0 is empty,
  when S0 holds a configuration packet, or when S0's window moves to S1 in this cycle (no further pass in S1 and
  ``advance`` true).
* A window that transfers at edge 0 into an empty pipeline has the records of its first pass presented after edge 6,
  and those of its pass n after edge 5 + n.
* With ``uop_ready`` high and windows of at most eight instructions, a carried instruction included, one window
  transfers every cycle, and the block presents eight records per cycle when every window holds eight.
* A record, once presented, is held until it transfers.

Where requests meet
-------------------

=================================================  ========================================================================
case                                               outcome
=================================================  ========================================================================
configuration packet after a window                the window and all its passes keep the configuration they were fetched
                                                   under; the packet applies to the windows that transfer after it
configuration packet while a window makes further  the same; the packet is consumed from S0 while S1 finishes the window
passes
configuration packet with a carried instruction    the carried instruction is discarded and never presented
open
window whose lowest mark is a start mark, with a   stream restart: the carried instruction is discarded, and the window
carried instruction open                           is decoded from its own marks
window with no marks, with a carried instruction   the carried instruction is presented in slot 0 with ``len`` 0 and
open                                               ``exc`` 2 (#GP)
reset against an item transfer at the same edge    the item is discarded
reset against a record transfer at the same edge   the record has transferred and is not presented again
reset and the next item                            ``pd_ready`` is 1 in the cycle after the edge that ends reset, and an
                                                   item offered then transfers
``uop_ready[k]`` low while a group arrives         slot k holds its record, and the arriving slot k entry (valid or empty)
                                                   goes to its skid entry; ``advance`` is 0 from the next cycle until the
                                                   skid entry drains
``uop_ready[k]`` high in the cycle a skid entry    the skid entry moves to S6 at that edge
is full
two slots stalled in the same cycle                each holds and fills its own skid entry; ``advance`` resumes in the
                                                   cycle after the last skid entry drains
a slot stalled while other slots run               the others present at most one group more (group skew of one); the
                                                   ``group`` and ``last`` bits restore program order
=================================================  ========================================================================

The order of the slots' transfers within a cycle is free: each slot is independent at its pins.

Isolation and the slot fields
-----------------------------

Neither is seen at the block's ports, and no record depends on them. They decide what the tiles' pins show, which
the design's bench checks. Tiles 5 to 7 see a view of all zeros while their ``iso[k]`` is 1. ``iso[k]`` is set by
reset and by a new window entering S1 that leaves slot k empty, and it is cleared at the edge where slot k takes an
instruction, which takes priority over a new window at the same edge. It holds at every other edge, an empty slot
in a further pass included. A slot's ``slot_start``, ``slot_len``, ``slot_cfg``, ``slot_group`` and ``slot_last``
pins change only at an edge where the slot takes an instruction. The specification gives the rules in full
(sections Slot fields and View isolation).

Reset
-----

Reset takes effect at edge t, the first edge that samples ``rst_n`` low. From edge t until reset ends,
``pd_ready`` and every ``uop_valid`` are 0, and everything in flight is discarded. Reset ends at edge r, the first
edge that samples ``rst_n`` high again. The block then holds the reset values in the table above, and ``pd_ready`` is
1 in the cycle after r. A one-cycle pulse (``rst_n`` low at edge t alone) gives r = t + 1.

Reset sets the configuration to compatibility mode with REX2 and EVEX disabled (000), as a processor leaves
power-up, reset and INIT (specification, Configuration packets). Release 1.5 is the first release with this value,
and releases up to 1.4 reset it to 101 (64-bit mode, REX2 disabled, EVEX enabled). The slots' ``slot_cfg`` pins
carry 000 for every instruction of a window that transfers after reset and before the first configuration packet,
and their records have ``mode64`` and ``riprel`` at 0. Such a window is decoded as compatibility-mode code, which
gives the records below for the bytes whose decoding depends on the configuration.

==========================================  ===========================================================================
bytes                                       record
==========================================  ===========================================================================
40 to 4F                                    INC or DEC, a one-byte opcode of map 0 without ModRM and not a REX
                                            prefix (``opcode`` 40 to 4F, ``enc`` 0)
62, next byte with bits 7 and 6 both 1      EVEX (``enc`` 5), ``exc`` 1 (#UD) because EVEX is disabled
62, any other next byte                     BOUND, opcode 62 of map 0 with a ModRM byte (``enc`` 0)
C4 or C5, next byte with bits 7 and 6       three-byte or two-byte VEX (``enc`` 4 or 3)
both 1
C4 or C5, any other next byte               LES or LDS, opcode C4 or C5 of map 0 with a ModRM byte (``enc`` 0)
D5                                          AAD, opcode D5 of map 0 with a one-byte immediate (``exc`` 0), not REX2
A0 to A3                                    a 32-bit address (moffs) as the displacement of 4 bytes (``dsize`` 3)
67 with a memory operand                    16-bit addressing, with no SIB byte and a displacement of 2 bytes for
                                            mod 0 with rm 6, 1 byte for mod 1 and 2 bytes for mod 2
67 with A0 to A3                            a 16-bit moffs of 2 bytes (``dsize`` 2)
==========================================  ===========================================================================

Scan
----

With ``scan_en`` at 1 every flop shifts from its chain's ``scan_in`` towards its ``scan_out`` on each rising edge of
``clk`` (the shift clock, 100 MHz), and every clock gate is open. Chains have at most 256 flops. The order of flops
within a chain follows the placement and is given by the layout's scan report, not by this document.

``scan_en`` is sampled like data by every scan flop and by the test enable of every clock gate, so a change of
``scan_en`` between shift and capture must settle before the next rising edge of ``clk`` and must not follow an edge
too closely. The window below is measured at the ports, from the rising edge at ``clk`` to the change at
``scan_en``. It comes from the block's flat timing in shift mode, with 5% derates and the clock uncertainty, on the
final layouts (run 27 in the table of runs, with the tile of release 1.0; ``make flat-timing``, reports
``build/flat/final_shift_slow.rpt`` and ``final_shift_fast.rpt``).

=======================  ======  =========================  ===========================
change of ``scan_en``    corner  settles before next edge   waits after previous edge
=======================  ======  =========================  ===========================
0 to 1, into shift       SS      742.9 ps                   185.9 ps
1 to 0, into capture     SS      710.3 ps                   202.7 ps
0 to 1, into shift       FF      406.3 ps                   108.3 ps
1 to 0, into capture     FF      408.4 ps                   120.8 ps
=======================  ======  =========================  ===========================

A tester must therefore change ``scan_en`` at least 0.75 ns before the rising edge that is to see the new value,
and no sooner than 0.21 ns after the edge before it. The shift budget of the ports (``scan_en`` changes 0 to 5 ns
after the clock's mean arrival at the registers) lies inside this window. The settling time is set by the root
clock gate of ``u_tile_6`` and the waiting time by the top's view register. Their insertion delays are in
the integration notes, section Scan enable.
