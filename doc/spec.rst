Crediton-DEC specification
==========================

Crediton-DEC is the prefix-merge and operand-field extraction stage of an 8-wide x86 decoder. Each cycle it takes
one 64-byte fetch window from the length predecoder, with a start mark and an end mark for every byte, and sends up
to eight instruction records to the micro-op decoders, one 160-bit record per slot. It is built in ASAP7 for a
900 MHz core clock as eight copies of one hardened decode tile (``dec_tile``) in two rows of four, with the top's own
logic (``dec_top``) in a spine between the rows. There are no memories or other macros.

A window sampled at clock edge 0 has the records of its first pass launched at edge 6, and those of its pass n at
edge 5 + n. In steady state the block dispatches eight instructions per cycle.

Levels and units
----------------

========  ===================  =============================================================================
level     module               function
========  ===================  =============================================================================
top       ``dec_window_in``    ``pd_`` handshake, S0 register, configuration packets
top       ``dec_slot_assign``  first eight complete starts, carried instruction, further passes, lengths
top       ``dec_broadcast``    S1 register: the 78-byte view, remaining marks, per-slot fields
top       ``dec_out_stage``    S6 register and one skid entry per slot, ``uop_`` handshake
top       ``dec_pipe_ctrl``    reset register, advance
tile      ``dec_align``        15 bytes from any of the 78 view positions (S2)
tile      ``dec_prefix_scan``  prefixes merged into one record, bytes realigned to the opcode (S3)
tile      ``dec_format``       map and opcode give ModRM, SIB, displacement and immediate sizes (S4)
tile      ``dec_extract``      field crossbar, register specifiers, record (S5)
tile      ``dec_tile_ctrl``    valid pipeline and root clock gate enable
both      ``dec_clock_gate``   wrapper of the kit's ICG cell
========  ===================  =============================================================================

The tiles are instantiated by name as ``u_tile_0`` to ``u_tile_7``, and slot k is ``u_tile_k``. The tile's only
parameter is ``FAST_DEPTH`` in ``dec_pkg``, which the top does not override.

Pipeline
--------

========  =====  ==============================================================================
register  level  work in the cycle that ends at it
========  =====  ==============================================================================
S0        top    pins to registers
S1        top    slot assignment: the next group of up to eight instructions, start indices, lengths
S2        tile   spine to tile broadcast, 15 bytes selected from the view
S3        tile   prefix scan, opcode position, bytes realigned to the opcode
S4        tile   format lookup, ModRM and SIB decode, field sizes
S5        tile   field crossbar, register specifiers, record
S6        top    tile to spine, output stage
========  =====  ==============================================================================

The eight slots move in lockstep. A group of up to eight instructions moves from S1 through S5 together, in every cycle
in which ``advance`` is true. A group always fills slots from slot 0 upwards with no gap.

Ports
-----

Top
~~~

===============  =====  ======  ===============================================================================
port             dir    width   function
===============  =====  ======  ===============================================================================
``clk``          in     1       core clock. In scan shift it carries the shift clock.
``rst_n``        in     1       synchronous reset, active low
``pd_valid``     in     1       a window or configuration packet is offered
``pd_type``      in     1       1 for a configuration packet, 0 for a window
``pd_bytes``     in     512     window byte i at bits 8i+7 to 8i
``pd_start``     in     64      bit i marks the first byte of an instruction
``pd_end``       in     64      bit i marks the last byte of an instruction
``pd_ready``     out    1       the block takes the offered item at this edge
``uop_valid``    out    8       slot k holds a record
``uop_record``   out    1280    slot k's record at bits 160k+159 to 160k
``uop_ready``    in     8       the micro-op decoder of slot k takes the record at this edge
``scan_en``      in     1       scan shift enable, 0 in functional operation
``scan_in``      in     56      bit 4k+c is chain c of tile k; bits 55 to 32 are the top's own 24 chains
``scan_out``     out    56      numbered as ``scan_in``
===============  =====  ======  ===============================================================================

Tile
~~~~

=================  =====  ======  =======================================================================
port               dir    width   function
=================  =====  ======  =======================================================================
``clk``            in     1       clock, gated inside the tile at its root
``rst_n``          in     1       the top's registered reset
``scan_en``        in     1       scan shift enable
``scan_in``        in     4       four scan chains
``scan_out``       out    4
``win_bytes``      in     624     view byte j at bits 8j+7 to 8j, j from 0 to 77, or 0 while isolated
``slot_valid``     in     1       the slot holds an instruction in S1
``slot_start``     in     7       view index of the instruction's first byte
``slot_len``       in     4       length in bytes, 1 to 15, or 0 for longer than 15 bytes
``slot_cfg``       in     3       configuration the instruction was fetched under
``slot_group``     in     1       group parity
``slot_last``      in     1       the slot is the highest valid slot of its group
``ctl_advance``    in     1       the pipeline advances in this cycle
``rec_valid``      out    1       S5 holds an instruction
``rec_data``       out    160     S5 record
=================  =====  ======  =======================================================================

All tile inputs except ``clk``, ``scan_en`` and ``scan_in`` are driven straight from registers in the top (S1, the
advance register and the reset register), except that the ``win_bytes`` pins of tiles 5 to 7 pass through one
isolation gate each (View isolation). ``rec_valid`` and ``rec_data`` come straight from S5 registers.

Clocks, modes and reset
-----------------------

============  =======  ===========  =========  ================  ===========================
clock         mode     source       period     setup, hold unc.  scan_en
============  =======  ===========  =========  ================  ===========================
``clk``       func     port clk     1.111 ns   30 ps, 8 ps       held at 0
``scan_clk``  shift    port clk     10 ns      30 ps, 8 ps       timed as data, 5 ns budget
============  =======  ===========  =========  ================  ===========================

The core's clock controller delivers the shift clock on the same ``clk`` port, so each mode holds one clock and no
clock crossing lies inside the block. Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% derates
early and late. Power and IR drop use TT (0.7 V).

``rst_n`` is sampled by one reset register in the top (``rst_n_q``). Its output resets the top's control registers
and, through the spine in the same cycle, every tile's control registers, so all levels enter and leave reset on the
same edge. Reset takes effect at the first edge that samples ``rst_n`` low (edge t) and discards everything in flight,
a window or packet transferred at edge t included. From edge t until reset ends, ``pd_ready`` and every ``uop_valid``
are 0. Reset ends at the first edge r that samples ``rst_n`` high again, and ``pd_ready`` is 1 in the cycle after r,
so the first cycle after reset accepts an item. A record accepted at edge t itself has left the block.

Only control state is reset: valid bits, pass state, the carried instruction, the configuration, the group parity,
the isolation bits (``iso``, set to 1) and the skid entries. Data registers are not reset, and the slot fields hold
through reset (Slot fields). Reset opens every clock gate. There are no asynchronous resets,
because the kit's scan flops have none. The block has a single clock domain, so a reset of one domain alone does not
arise.

Every flop is a scan flop. Chains are stitched by placement with at most 256 flops each, four in each tile and 24 in
the top. Every clock gate's test enable is tied to ``scan_en``.

Speed grades
~~~~~~~~~~~~

The block comes in two grades of the same function, outline and pins. The 900 MHz product is built on release 1.2's
base layers, as specified above. The 1 GHz grade (release 1.4) is a second implementation, base layers included,
for cores that run ``clk`` at 1.000 ns; it drops into the core's floorplan in place of the 900 MHz block. Release
1.5 changes the reset configuration of both, as a metal-only change in the top (Configuration packets). Release 1.6
corrects four decode rules of the tile (Register extension bits, Exceptions, Sizes, ModRM and SIB) in a new layout
of each product's tile, on the released tile outline and pins, and makes release 1.5's top change again on each
product's top with that tile.

=====================================  ==============================  ==============================
item                                   900 MHz product                 1 GHz grade
=====================================  ==============================  ==============================
``clk`` in func                        1.111 ns                        1.000 ns
``scan_clk`` in shift                  10 ns                           10 ns
uncertainty, corners, derates          30 ps, 8 ps; SS and FF; 5%      the same
port delays of the top                 500, 610, 445, 390 ps           the same, in absolute terms
sources                                release 1.2's RTL with the      the same
                                       patches of the LOCK change,
                                       the decode rules and the
                                       reset configuration
tile layout                            release 1.2's flow, laid out    the grade's flow, laid out
                                       again in release 1.6            again in release 1.6
top layout                             release 1.2's, with release     release 1.4's, with release
                                       1.5's metal-only change         1.5's metal-only change
configurations (``eco/decode_rules``)  ``dec_tile-decode_rules``,      ``dec_tile_1ghz-decode_rules``,
                                       ``dec_top-decode_rules``        ``dec_top_1ghz-decode_rules``
limits                                 ``dec_tile``, ``dec_top``       ``dec_tile_1ghz``,
                                                                       ``dec_top_1ghz``
die, tile outline, bumps, grid, pins   as locked                       the same (checked by
                                                                       ``make grade-pins``)
tile port budgets                      floorplan document, Port        floorplan document, The 1 GHz
                                       budgets                         grade
spare cells                            added on the routed levels      placed with the design, ahead
                                                                       of repair, same plan
=====================================  ==============================  ==============================

The port delays stand for the neighbours' registers and wires, which do not get faster with this block, so the top's
port budgets keep their values in picoseconds, and the time left inside the block shrinks by 111 ps at every port.
Everything seen at the ports (Ports, the interface document) is the same in both grades, cycle for cycle: six cycles
from window to record and eight records a cycle. The grade's constraints are in ``constraints/1ghz``, the layouts of
release 1.6 in ``build/eco/decode_rules/900mhz`` and ``build/eco/decode_rules/1ghz``, and the views in
``build/handoff/900mhz`` and ``build/handoff/1ghz``.

Predecoder interface
--------------------

An item (window or configuration packet) transfers at a rising edge of ``clk`` at which ``pd_valid`` and
``pd_ready`` are both 1. ``pd_ready`` is a function of registers only: it is 1 when S0 is empty, when S0 holds a
configuration packet, or when S0 holds a window that moves to S1 in this cycle. The predecoder holds an offered item
stable until it transfers.

Windows
~~~~~~~

A window (``pd_type`` = 0) is 64 bytes with its start and end marks. The predecoder marks the first byte of every
instruction with a start mark and its last byte with an end mark. An instruction's end is the first end mark at or
after its start, in its own window or, for a carried instruction, in the next window. The block does not check the
marks. Marks that break these rules give the records that the rules below define.

A start is complete when an end mark lies at or after it in its window. Its length is end minus start plus one. Its
view index is its byte position plus 14.

The view
~~~~~~~~

The top keeps the last 14 bytes of each window. The view sent to the tiles is 78 bytes: view bytes 0 to 13 are the
previous window's bytes 50 to 63, and view bytes 14 to 77 are the current window. Configuration packets do not
count as windows. After reset, view bytes 0 to 13 are undefined and are never read for a valid instruction, because
no instruction is carried then.

Passes and groups
~~~~~~~~~~~~~~~~~

Every window makes at least one pass through slot assignment, and each pass dispatches one group of up to eight
instructions. The first pass is assigned from the marks in S0. Slot 0 takes the carried instruction, if one is open
and no stream restart occurs, then the window's complete starts fill the remaining slots in ascending order of
position. Complete starts that do not fit stay in S1 for further passes of eight each, assigned from S1's copy of
the marks, while S0 takes and holds the next item. A window whose first pass has nothing to dispatch still makes one
pass, with an empty group. A window with a carried instruction and eight complete starts makes two passes, because
the carried instruction takes a slot of the first.

S1's slot valid bits are ungated control registers. At every edge at which ``advance`` is true they load the valid
bits of the next pass, or 0 when no pass occurs, so a group never enters S2 twice.

``slot_start`` is the view index, and ``slot_len`` is the length when it is 15 or less and 0 when it is longer.

Slot fields
~~~~~~~~~~~

Each slot has its own ``slot_start``, ``slot_len``, ``slot_cfg``, ``slot_group`` and ``slot_last`` registers in S1.
Slot k's fields load at an edge only when S1's valid bit of slot k loads 1 there, that is when ``rst_n_q`` is 1,
``advance`` is 1 and the pass places an instruction in slot k. At every other edge they hold their values, in reset
too, so the field pins of an empty slot keep the values of its last instruction. They are undefined after power-up
until the slot's first instruction. ``slot_cfg`` is the configuration that the slot's instruction was fetched under,
``slot_group`` the parity of its group and ``slot_last`` its last-in-group flag. ``slot_cfg`` loads with the
configuration in force when the window enters S1, and a further pass of that window leaves it as it is, because
every slot that is valid in a further pass was also valid in the window's first pass.

View isolation
~~~~~~~~~~~~~~

Slots 5 to 7 are isolated slots. Each has an ungated control register in S1, ``iso[k]``, and while ``iso[k]`` is 1
every ``win_bytes`` pin of tile k is 0. While it is 0, tile k sees the view. Slots 0 to 4 always see the view. The
gates sit in the top, in tile k's own branch of the broadcast beside the tile's pins.

At each rising edge of ``clk``, ``iso[k]`` takes the first value that applies:

============================================================  ======
condition at the edge                                         iso[k]
============================================================  ======
``rst_n_q`` is 0                                              1
``advance`` is 0                                              holds
the pass places an instruction in slot k                      0
a new window enters S1 (the view loads)                       1
otherwise                                                     holds
============================================================  ======

Reset sets it, so a tile with no instruction after reset sees a constant view. A new window that leaves slot k
empty sets it, and it holds through every later pass and idle cycle until the slot takes an instruction, which
clears it at the edge where the view and the slot's fields load. An empty slot in a further pass of the same window
is not isolated, because the view does not change then. A slot that holds an instruction in S1 never sees ``iso``
set, because a further pass follows only a first pass that filled all eight slots. Isolation changes no record and
nothing at the block's ports.

A tile's view pins change only at edges where the view register loads (a new window or reset): once when
``iso[k]`` sets, once when it clears, and not at all between. They can still switch where the view's bits do not,
because a window that repeats the bytes of the one before it leaves the view unchanged while ``iso[k]`` sets or
clears. Back-to-back fetches of one line come mostly from short loops, which the op cache serves.

Carried instructions and stream restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window opens a carried instruction when it has a start mark after its last end mark (or a start mark and no end mark
at all). The carried instruction starts at the lowest such start mark. Other starts after the last end mark are
dropped. The carried instruction is not dispatched with its window.

The next window resolves it in its first pass, as follows. Let m be the lowest byte of the new window with a start or
an end mark.

* If m has a start mark (with or without an end mark), the window is a stream restart. The carried instruction is
  discarded and never dispatched, and the window is decoded from its own marks.
* If m has an end mark only, the carried instruction ends at m and is dispatched in slot 0. Its length is
  64 minus its start position plus m plus 1.
* If the window has no marks at all, the carried instruction is dispatched in slot 0 with ``slot_len`` 0.

A carried instruction that starts at byte 50 or later has ``slot_start`` equal to its start position minus 50. One
that starts before byte 50 is longer than 15 bytes by construction, and is dispatched with ``slot_start`` 0 and
``slot_len`` 0.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet (``pd_type`` = 1) is decoded in S0 in the cycle after it transfers and is never dispatched. It
sets the configuration that every later window is fetched under, and it discards an open carried instruction, because
the code before a mode change cannot continue after it. Windows that entered S1 before the packet keep the
configuration they were fetched under for all their passes, so a packet never changes an instruction in flight.

=====================  =======================  ======================================================
configuration bit      packet bit               function
=====================  =======================  ======================================================
``slot_cfg[0]``        ``pd_bytes[0]``          1 for 64-bit mode, 0 for compatibility mode (32-bit code)
``slot_cfg[1]``        ``pd_bytes[1]``          REX2 enable
``slot_cfg[2]``        ``pd_bytes[2]``          EVEX enable
=====================  =======================  ======================================================

The other bits of a packet are ignored. Reset sets the configuration to compatibility mode with REX2 and EVEX
disabled (``slot_cfg`` = 000 in binary). A processor leaves power-up, reset and INIT outside IA-32e mode and with
XCR0 at 1, so neither the AVX-512 state that EVEX needs nor the APX state that REX2 needs is enabled then (Intel 64
and IA-32 Architectures Software Developer's Manual, Volume 3A, Processor Management and Initialization, the table
of processor states following power-up, reset or INIT). The block has no 16-bit mode. The front end sends a
configuration packet before any code that must decode in another configuration, as it does at every mode change.

Release 1.5 is the first release with this reset configuration, and releases up to 1.4 reset to 64-bit mode with
REX2 disabled and EVEX enabled (101). Release 1.5 makes it as a metal-only change in the top of both products
(Spare cells and metal-only changes), so ``rtl/`` and ``model/`` still hold 101 and the new value is in the patch
of the change ``reset_config``. There the reset value is a local parameter of ``dec_window_in``, and ``CFG_RESET``
in ``dec_pkg`` has no reader from release 1.5 on. ``dec_pkg`` and every other file of the tile's source list stay
as released.

Micro-op decoder interface
--------------------------

Slot k's record transfers at a rising edge at which ``uop_valid[k]`` and ``uop_ready[k]`` are both 1. While
``uop_valid[k]`` is 1 and ``uop_ready[k]`` is 0, the record is held unchanged. ``uop_valid[k]`` falls only after a
transfer or at reset. ``uop_ready[k]`` reaches slot k's hold logic in the cycle it arrives.

The slots are independent at the pins, so slot k can run ahead of a stalled slot j. Each record carries the parity of
its group and a flag on the group's last instruction, and the skew between slots is at most one group: while any slot
holds an untransferred record of group g, no slot presents a record of group g+2. The micro-op decoders rebuild
program order from this: records of one group are in slot order, and a group precedes the next one.

Output stage and flow control
-----------------------------

Each slot's output stage has the S6 entry and one skid entry. In every cycle in which ``advance`` is true, the group in
S5 arrives at the output stage, valid or empty in each slot. For slot k:

* If S6 is empty, or its record transfers at this edge, S6 takes the arriving entry (valid or empty) at this edge.
* Otherwise S6 holds, and the skid entry takes the arriving entry, valid or empty, and becomes full.
* A full skid entry moves into S6 at the first edge at which S6 is empty or its record transfers, and becomes empty.

``advance`` is a register. It is true in a cycle when no skid entry is full at the start of that cycle. Because an
empty arrival also fills the skid entry of a holding slot, one stalled slot stops the whole pipeline one cycle later,
and the one-group skew bound holds.

When ``advance`` is false, S1's slot fields and S2 to S5 hold their contents. S0 keeps accepting while it is empty.

Top sequencing
--------------

``pd_ready`` is 1 when ``rst_n_q`` is 1 and any of these holds: S0 is empty, S0 holds a configuration packet, or S1
has no further pass and ``advance`` is true. A window in S0 moves to S1 in a cycle in which S1 has no further pass and
``advance`` is true. A configuration packet in S0 is consumed in the cycle after it transfers, whatever S1 does.

A group's parity is the value of a one-bit register that reset clears and that toggles after every group that has at
least one valid slot. Empty groups leave it unchanged.

Record
------

A record has 160 bits, all defined for every valid record. Bits are listed from bit 0. Fields of instruction bytes
come from the aligned bytes a[0] to a[14], where a[i] is view byte ``slot_start`` + i, and 0 when that index is above
77. a[i] is 0 for i of 15 and more.

===========  ===========  ===============================================================================
bits         field        content
===========  ===========  ===============================================================================
63:0         ``tail``     the displacement bytes followed by the immediate bytes, byte j at bits 8j+7 to 8j;
                          bytes at and above the displacement size plus the immediate size are 0
66:64        ``dsize``    displacement size: 0 none, 1 one byte, 2 two bytes, 3 four bytes, 4 eight bytes
70:67        ``isize``    immediate size in bytes, 0 to 8
78:71        ``opcode``   opcode byte
81:79        ``map``      opcode map (0 one-byte, 1 0F, 2 0F38, 3 0F3A, 4 to 7 EVEX maps)
84:82        ``enc``      encoding: 0 legacy, 1 REX, 2 REX2, 3 two-byte VEX, 4 three-byte VEX, 5 EVEX
92:85        ``modrm``    ModRM byte, 0 without one
100:93       ``sib``      SIB byte, 0 without one
105:101      ``reg``      register specifier from ModRM.reg
110:106      ``base``     register specifier from ModRM.rm, SIB.base or the opcode's low bits
115:111      ``index``    register specifier from SIB.index
120:116      ``vvvv``     VEX or EVEX register specifier
121          ``w``        W bit of REX, REX2, three-byte VEX or EVEX
123:122      ``l``        vector length (VEX.L, EVEX.L'L)
126:124      ``aaa``      EVEX opmask register
127          ``z``        EVEX zeroing
128          ``b``        EVEX broadcast or rounding control
131:129      ``seg``      segment override: 0 none, 1 ES, 2 CS, 3 SS, 4 DS, 5 FS, 6 GS
132          ``opsize``   66 present, or implied by VEX or EVEX pp = 01
133          ``adsize``   67 present
134          ``lock``     F0 present
135          ``rep``      F3 present, or implied by pp = 10
136          ``repne``    F2 present, or implied by pp = 11
140:137      ``len``      ``slot_len``
142:141      ``exc``      0 none, 1 #UD, 2 #GP (longer than 15 bytes), 3 microcode assist
143          ``mode64``   ``slot_cfg[0]``
144          ``group``    ``slot_group``
145          ``last``     ``slot_last``
146          ``modrm_p``  the instruction has a ModRM byte
147          ``sib_p``    the instruction has a SIB byte
151:148      ``opc_off``  byte offset of the opcode in the instruction, modulo 16
158:152      ``start``    ``slot_start``
159          ``riprel``   RIP-relative addressing
===========  ===========  ===============================================================================

Prefix scan
-----------

The scan reads a[0] to a[FAST_DEPTH]. A prefix byte is a legacy prefix (26, 2E, 36, 3E, 64, 65, 66, 67, F0, F2, F3)
or, in 64-bit mode only, a REX byte (40 to 4F). Let p be the position of the first byte among a[0] to
a[FAST_DEPTH - 1] that is not a prefix byte, or FAST_DEPTH if all of them are. When p is FAST_DEPTH and a[FAST_DEPTH]
is a prefix byte too, the instruction has more prefix bytes than the fast path takes, and it is flagged for microcode
assist. The scan then still treats a[FAST_DEPTH] as the first byte after the prefixes, and the record is built by the
rules below.

The prefixes a[0] to a[p-1] are merged as follows.

* ``seg`` is the code of the last segment prefix, or 0.
* ``opsize``, ``adsize``, ``lock``, ``rep`` and ``repne`` show the presence of 66, 67, F0, F3 and F2.
* A REX byte counts only when it is a[p-1], next to the opcode (or to REX2, VEX or EVEX). A REX byte followed by any
  other prefix byte is ignored. Of several REX bytes in a row the last one counts.

Escape and encoding
~~~~~~~~~~~~~~~~~~~

Let e be a[p] and n1, n2 and n3 the bytes after it. The byte e selects the encoding. A VEX or EVEX lead byte in
compatibility mode is taken as VEX or EVEX only when the two top bits of n1 are both 1. Otherwise it is the opcode
(LES, LDS or BOUND).

==========================================  ======  ==========  =============  =======================================
lead                                        enc     map         opcode offset  payload
==========================================  ======  ==========  =============  =======================================
C5 (VEX)                                    3       1           p+2            n1 = ~R, ~vvvv, L, pp
C4 (VEX)                                    4       mmmmm[2:0]  p+3            n1 = ~R, ~X, ~B, mmmmm; n2 = W, ~vvvv, L, pp
62 (EVEX)                                   5       mmm         p+4            n1 = ~R, ~X, ~B, ~R', 0, mmm; n2 = W, ~vvvv, 1, pp; n3 = z, L'L, b, ~V', aaa
D5 (REX2, 64-bit mode)                      2       M0          p+2            n1 = M0, R4, X4, B4, W, R3, X3, B3
0F 38                                       0 or 1  2           p+2
0F 3A                                       0 or 1  3           p+2
0F                                          0 or 1  1           p+1
anything else                               0 or 1  0           p
==========================================  ======  ==========  =============  =======================================

Payload fields are listed from bit 7 down. A tilde marks a field stored inverted. For the last four rows ``enc`` is 1
when a REX byte counts and 0 otherwise. ``opc_off`` is the opcode offset, which may exceed 14, and ``opcode`` is
a[``opc_off``].

In 64-bit mode with REX2 disabled, D5 is not a prefix: it is the opcode D5 in map 0, which raises #UD.

Record fields from the prefixes come from the encoding's own column. A REX byte before VEX, EVEX or REX2 raises #UD
and adds nothing to them.

* ``w`` is REX.W, REX2.W, three-byte VEX W or EVEX W, else 0.
* ``l`` is {0, VEX.L} for VEX, L'L for EVEX, else 0.
* ``vvvv`` is {0, vvvv} for VEX, {V', vvvv} for EVEX (after inverting the stored fields), else 0.
* ``aaa``, ``z`` and ``b`` come from EVEX, else 0.
* VEX and EVEX pp set ``opsize`` (01), ``rep`` (10) or ``repne`` (11), ORed with the prefixes present.

The register extension bits, after inverting the stored fields, are these.

=========  ==========  ==========  ===========  ===============  ================================
bit        REX         REX2        VEX          EVEX             other
=========  ==========  ==========  ===========  ===============  ================================
r3         R           R3          R            R                0
r4         0           R4          0            R'               0
x3         X           X3          X (C4 only)  X                0
x4         0           X4          0            V'               0
b3         B           B3          B (C4 only)  B                0
b4         0           B4          0            X when mod = 3   0
=========  ==========  ==========  ===========  ===============  ================================

Registers 8 to 31 exist only in 64-bit mode. In compatibility mode b3, r4 and bit 3 of ``vvvv`` are 0, whatever
VEX and EVEX store in B, R' and vvvv (Intel 64 and IA-32 Architectures Software Developer's Manual, Volume 2A,
VEX byte 1: B is ignored in 32-bit mode). R and X are stored as 1 there, or the bytes are LES, LDS or BOUND, so r3
and x3 are 0 as well. V' is kept in compatibility mode, where a set bit 4 of ``vvvv`` or ``index`` names no register
and the micro-op decoders raise #UD for an instruction that uses that operand.

Exceptions
~~~~~~~~~~

#UD is raised for:

* VEX or EVEX after 66, F0, F2 or F3 among the merged prefixes, or after a REX byte that counts;
* a REX byte that counts before REX2;
* D5 in 64-bit mode with REX2 disabled;
* EVEX with EVEX disabled;
* a three-byte VEX mmmmm other than 1, 2 or 3 (all five bits; ``map`` is still mmmmm[2:0]), or an EVEX map other
  than 1, 2, 3, 5 or 6;
* EVEX whose fixed payload bits are wrong: bit 3 of n1 (P0[3]) at 1 or bit 2 of n2 (P1[2]) at 0;
* F0 (LOCK) among the merged prefixes of an instruction that has no ModRM byte, or whose ModRM.mod is 3.

The EVEX payload's fixed bits follow the Software Developer's Manual, Volume 2A, Opcode Independent #UD. APX
extends EVEX with B4 and X4 in those two bits, and the block does not decode that form (EVEX map 4 raises #UD as
well), so they raise #UD in every configuration with EVEX enabled.

The last rule is the part of the LOCK rule that the block decides (Intel 64 and IA-32 Architectures Software
Developer's Manual, Volume 2, LOCK). Every lockable form has a memory operand in its ModRM byte, so LOCK on a short
form such as 90 or 40 in compatibility mode, on an immediate-to-accumulator form, on a moffs move or on a register
operand is #UD whatever the opcode. It is decided in S5 from the prefix record's ``lock``, the format lookup's
ModRM presence and bits 7 and 6 of the byte after the opcode. The opcode part of the rule (LOCK with a memory operand
on an opcode or a ModRM.reg outside the lockable list, as with 80 /7 or F7 /0) needs the opcode tables and is left to
the micro-op decoders, which read ``lock``, ``map``, ``opcode`` and ``modrm`` from the record. Where Intel and AMD
differ, the block follows Intel: 0F 20 and 0F 22 with LOCK and mod = 3 raise #UD, and AMD's LOCK MOV CR0 for CR8 in
compatibility mode is not decoded.

Release 1.3 is the first release with the LOCK rule. It is made as a metal-only change on release 1.2's base layers
(Spare cells and metal-only changes), so the RTL in ``rtl/`` is release 1.2's and the rule's RTL, model and cases are
the patch of the change ``lock_undefined``.

``exc`` is 2 when ``slot_len`` is 0, else 3 when the instruction is flagged for assist, else 1 when #UD is raised,
else 0. The other fields are built by the same rules whatever ``exc`` is.

Format lookup
-------------

Sizes
~~~~~

The address size is 64 bits in 64-bit mode and 32 bits in compatibility mode, and 67 selects 32 or 16 bits. The
operand size for immediates is 64 bits when W is 1 in 64-bit mode, else 16 bits when ``opsize`` is 1 (66, or
pp = 01), else 32 bits. The near relative branches E8 and E9 in map 0 and 80 to 8F in map 1 are the exception in
64-bit mode: their iz is 4 bytes whatever ``opsize`` holds, since their displacement stays 32 bits there
(Software Developer's Manual, Volume 1, Branch Functions in 64-Bit Mode). In compatibility mode 66 gives them a
2-byte displacement like any other iz.

=======  ==========================================
code     immediate size
=======  ==========================================
ib       1
iw       2
iz       2 for 16-bit operand size, else 4
iv       2, 4 or 8 for 16, 32 or 64-bit operand size
iw+ib    3
ptr      iz plus 2
=======  ==========================================

VEX and EVEX instructions have a ModRM byte, except VEX map 1 opcode 77 (VZEROUPPER and VZEROALL). For the other
encodings the ModRM lists below apply. The immediate tables apply to every encoding. Opcodes are hexadecimal.

Map 0 (one-byte opcodes)
~~~~~~~~~~~~~~~~~~~~~~~~

ModRM: 00-03, 08-0B, 10-13, 18-1B, 20-23, 28-2B, 30-33, 38-3B, 62, 63, 69, 6B, 80-8F, C0, C1, C4-C7, D0-D3, D8-DF, F6,
F7, FE, FF.

=====  ===================================================================================
size   opcodes
=====  ===================================================================================
ib     04, 0C, 14, 1C, 24, 2C, 34, 3C, 6A, 6B, 70-7F, 80, 82, 83, A8, B0-B7, C0, C1, C6, CD, D4, D5, E0-E7, EB
iz     05, 0D, 15, 1D, 25, 2D, 35, 3D, 68, 69, 81, A9, C7, E8, E9
iv     B8-BF
iw     C2, CA
iw+ib  C8
ptr    9A, EA
F6     ib when ModRM.reg is 0 or 1
F7     iz when ModRM.reg is 0 or 1
=====  ===================================================================================

A0 to A3 without a ModRM byte carry an address (moffs) as their displacement, of the address size: 8, 4 or 2
bytes.

Map 1 (0F)
~~~~~~~~~~

Without ModRM (legacy, REX and REX2 only): 05-0B, 0E, 30-37, 77, 80-8F, A0-A2, A8-AA, C8-CF. All other opcodes have
a ModRM byte.

=====  ===========================================
size   opcodes
=====  ===========================================
ib     70-73, A4, AC, BA, C2, C4-C6
iz     80-8F
=====  ===========================================

Other maps
~~~~~~~~~~

Map 2 has a ModRM byte and no immediate. Map 3 has a ModRM byte and an ib. Maps 4 to 7 have a ModRM byte and no
immediate.

ModRM and SIB
~~~~~~~~~~~~~

With a ModRM byte, mod, reg and rm are its bits 7:6, 5:3 and 2:0.

* 16-bit addresses: no SIB. Displacement of 2 bytes for mod 0 with rm 6, 1 byte for mod 1, 2 bytes for mod 2.
* 32 and 64-bit addresses: a SIB byte for mod 0 to 2 with rm 4. Displacement of 4 bytes for mod 0 with rm 5, or mod 0
  with a SIB whose base is 5, 1 byte for mod 1 and 4 bytes for mod 2.
* Mod 3 has neither SIB nor displacement.
* Map 1 opcodes 20 to 23 (MOV to and from control and debug registers) in the legacy, REX and REX2 encodings take
  the mod 3 form whatever mod holds, since their ModRM.rm names a general register only (Software Developer's
  Manual, Volume 2D, addressing method R). ``modrm`` keeps the byte as it stands, and the LOCK rule still reads its
  bits 7 and 6.

``riprel`` is 1 in 64-bit mode for mod 0 with rm 5. ``modrm`` is a[``opc_off`` + 1] and ``sib`` is
a[``opc_off`` + 2] when present, else 0.

Register specifiers
~~~~~~~~~~~~~~~~~~~

* With ModRM: ``reg`` = {r4, r3, ModRM.reg}. ``base`` = {b4, b3, SIB.base} with a SIB byte, else {b4, b3, ModRM.rm}.
* Without ModRM: ``reg`` = 0 and ``base`` = {b4, b3, opcode[2:0]}.
* ``index`` = {x4, x3, SIB.index} with a SIB byte, else 0.

Field extraction
~~~~~~~~~~~~~~~~

The displacement and the immediate follow the ModRM and SIB bytes. ``tail`` byte j is a[q + j] for j below the
displacement size plus the immediate size, and 0 above it, where q is ``opc_off`` + 1 + ``modrm_p`` + ``sib_p``.

Clock gating and idle
---------------------

Each tile has one root clock gate beside its clock pin, driving all of the tile's registers. Its enable is

  en = not ``rst_n`` or (``ctl_advance`` and (``slot_valid`` or a valid group in S2 to S5))

formed in the tile from its registered inputs. Because every tile register loads on every enabled edge, a closed gate
holds the tile's pipeline when ``advance`` is false and stops it when it is empty. The gate sits at the root, so its
enable is checked earlier than the tile's registers by the insertion delay below it.

The top's data registers are gated by group: S0 on a transfer, the S1 view and the slots' configuration on a window
entering S1, the S1 slot fields on a pass, and each S6 and skid entry when it loads a valid record. Within a pass a
slot's fields load only with a valid instruction (Slot fields). Control registers, ``iso`` among them, are not
gated.

In idle the clock runs and ``pd_valid`` is low. S0 and S1's data stop loading, S1's slot valid bits load 0, each
tile's root gate closes once its pipeline drains, and only the top's control registers and the clock trunk to the
eight root gates toggle.

A tile whose slot is empty while windows flow has its root gate closed too, but the view still enters its pins.
Isolation stops that for slots 5 to 7, which windows of long instructions leave empty. The gates cost power while
their slot is busy, so a slot is isolated only where the power it saves in windows that leave it empty outweighs
that cost in the virus, where every slot is busy. A group fills slots from slot 0 upwards, so a slot is empty only
where every higher slot is empty too. Slots 0 to 3 are busy in every window of the workloads. With slot 4 isolated
as well, the virus drew 2.2 to 4.9% more than in release 1.0 (runs 21 to 26 in the table of runs), over the 2%
allowed, so slot 4, which pays back least of the four, is not isolated.

FAST_DEPTH
----------

``FAST_DEPTH`` sets how many prefix bytes the tile handles at full rate. It may be set from 4 to 14 and is set once,
after the first synthesis, to the value that brings the tile nearest 22,000 placed cells.
