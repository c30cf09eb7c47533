Top layout and its sign-off
===========================

On the tile estimate
--------------------

Before the tile had its own views, the top was floorplanned on the plan's
98 x 39 um estimate: a die of 429.57 x 128.25 um with the 44.01 um spine,
21,715 placed cells and setup of +52.2 ps placed and -8.9 ps after global route
(S0 to the S1 slot fields). The same scripts then ran on the real tile, since
the die, the spine and the tile positions are derived from the tile's LEF size.

Floorplan on the real tile
--------------------------

The die is 275.832 x 98.820 um, with tiles 9.99 um apart and 5.04 um from the
west edge. A first route found no access point on 6,476 tile pins, because the
tiles sat off their pin-track grid. The floorplan now places each tile on that
grid.

The S2 broadcast
----------------

The S2 paths run from S1 at the spine's west end to each tile's pins and on through
the aligner. At placement, with ideal clocks, the worst path to each tile's pins
had this slack against the tile's timing view, arrival at the pin and distance
from its S1 register:

=========  ==============================  ==============================
tile       ``win_bytes``: slack, arrival   ``slot_*``: slack, arrival
=========  ==============================  ==============================
u_tile_0   289.4, 368.8 ps (99 um)         323.0, 176.4 ps (33 um)
u_tile_1   259.7, 374.2 ps (115 um)        347.0, 153.6 ps (21 um)
u_tile_2   155.5, 481.7 ps (181 um)        242.6, 258.9 ps (95 um)
u_tile_3   78.9, 625.0 ps (241 um)         120.1, 424.7 ps (170 um)
u_tile_4   261.9, 398.6 ps (126 um)        319.3, 185.3 ps (56 um)
u_tile_5   257.2, 376.4 ps (144 um)        350.0, 159.9 ps (19 um)
u_tile_6   156.3, 481.0 ps (210 um)        244.5, 260.6 ps (88 um)
u_tile_7   82.3, 570.1 ps (233 um)         153.9, 352.6 ps (161 um)
=========  ==============================  ==============================

The east tiles are the tightest, as the plan expected. Inside the tile the same
paths continue from the pins through the shifter to S2, where the tile's own
worst path (``slot_start[5]`` to ``u_align.insn_bytes[4]``) has +41.1 ps at
sign-off. The root gate's enable path, from the registered ``slot_valid`` and
``ctl_advance`` to the gate's ENA, had +297 ps inside the tile once checked
earlier by the tile's insertion delay.

Global route and the spine
--------------------------

Global route ended with no overflow. The spine's tracks on M4 and M6 read:

=========  =====================  =====
x (um)     tracks in use          share
=========  =====================  =====
5.0        606 of 1,601           38%
34.8       1,139 of 1,601         71%
74.6       1,460 of 1,601         91%
104.4      549 of 1,601           34%
144.1      549 of 1,601           34%
213.7      944 of 1,601           59%
243.5      304 of 1,601           19%
=========  =====================  =====

The plan counted about 760 signals at half use along the spine. Over the first
two tile columns the use is well above that, because the window enters there,
S0, slot assignment and S1 sit there, and the router spreads their local wiring
over the same layers. Further east it falls to a third. The congestion map is
``dec_top_congestion.png``. The spine was not made taller: the route closed, and
the die follows from the tiles and the bump map.

First whole sign-off
--------------------

::

    SIGNOFF FAIL dec_top (not signed off): 25 passed; failed: design, drc, electrical, levels, record
    drc: rule/V6.S.1-2-3: 21985 of 'Min. spacing between V6 : 45nm' at (75.04, 34.56) in dec_top ...
    electrical: port_buffers: 15 ports meet logic with no buffer or pad between: pd_type, pd_valid, ...
    ir: drop/VDD 1.7553 % (at most 1.8), 12.3 mV at u_tile_0 (34.821, 84.105)
    ir: drop/VSS 1.7723 % (at most 1.8), 12.4 mV at u_tile_4 (34.821, 14.895)

* drc: the grid generator's via stacks from the M2 rails to the M7 straps put V6
  cuts 34 nm apart against 45 nm in the deck. Those stacks now take a 0.078 um
  cut pitch, as the tiles' M6 to M7 vias do.
* electrical: the top had no buffers at its ports. Port buffering now runs after
  the scan stitch.
* ir: the drop passed by 0.03 points, worst where the spine's west end and the
  west tiles are fed only from the corner bumps. A VDD and VSS pair of 1.6 um
  straps now runs every 12 um on M8 and M9 between the bump straps, which takes
  each layer's sheet resistance from about 6 to 2.4 ohm a square.
* design: the design description now names the tile among its macros.
* levels and record: the tile's run had failed only its own record, and the top
  had no recorded row yet.

==========  ==============  ==============
rail        first run       final run
==========  ==============  ==============
VDD         1.76% 12.3 mV   1.11% 7.8 mV
VSS         1.77% 12.4 mV   1.25% 8.7 mV
==========  ==============  ==============

Final whole sign-off
--------------------

::

    SIGNOFF PASS dec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS: 0.034056 ns (at least 0), u_window_in.s0_start_q[21]$_DFF_P_/QN to u_broadcast.last_q[6]$_DFF_P_/D
    hold/func/FF and hold/shift/FF: 0.008996 ns (at least 0)
    port_skew/func/SS/clk: 0.011939 ns (at most 0.05555); 0 of 1954 port registers over
    routing: 0 violations, 0 of 31916 signal nets open, 0 shorts, 0 nets above M7, 0 above M9

Setup and hold by stage, in ps (flow timer until sign-off):

==================  ======  ================
stage               setup   hold
==================  ======  ================
placed              +70.2   +4.9 (no tree)
clock tree          +39.4   +9.2
global route        +15.2   +9.4
routed, extracted   +22.6   +9.2
sign-off            +34.1   +9.0 (FF)
==================  ======  ================

That run counted each tile at the 2.593 mW of the tile's virus run on
``u_tile_0`` and took power over the whole virus run. The tile's power workload
then moved to ``u_tile_4`` in the 15-byte run, and the top's to the virus run's
steady window, so both levels were run again. The top's last whole run, with
``--record``, counted every tile at 3.007 mW::

    power: total 42.23 mW on the run test=virus, mode func, corner TT
    ir: drop/VDD 1.2444 % (at most 1.8), 8.71 mV at u_tile_0 (34.821, 84.105)
    ir: drop/VSS 1.3947 % (at most 1.8), 9.76 mV at u_tile_4 (34.821, 14.895)
    SIGNOFF PASS dec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The levels' drops add to 0.201 + 1.245 = 1.45% on VDD and 0.199 + 1.395 = 1.59%
on VSS at virus power, which is 1.99% at 1.25 times, against the 3% limit.

Not judged by the sign-off command: flat timing across the tiles, which the
project's flat timing script covers, and the scan chains, which the scan shift
script covers.

Rebuild
-------

After ``tools/tools.mk`` changed, the stamps of the top's stages no longer
matched their inputs, and a make of the README's picture rebuilt the top from
its floorplan at 07:37. The new ``final.def`` has the same SHA-256 as the one
that sign-off had judged (``24cedb13...``), and the tile's synthesized netlist
too (``85538df5...``): the flow repeats exactly at a fixed thread count.

Scan enable in shift
--------------------

Both shift constraints held ``scan_en`` at 1 by case analysis, so its paths to
the 8,903 scan flops and to the test enables of the 27 clock gates, the tiles'
root gates among them, had no setup or hold check in either mode. The layout
had buffered and repaired those paths against the flow's constraints, which
leave ``scan_en`` free, but sign-off never judged them. The shift constraints
of both levels now time ``scan_en`` as data. The top's port takes the 5 ns of
every shift port. The tile's pin takes 5.7 ns, which covers what the top
delivers there: at SS the flat timing found ``u_tile_6`` latest, 550.6 ps
after the top's port and 5,567.5 ps after the tile's own clock arrival, so the
margin is 132.5 ps. The sign-off's own extraction of the top reads 561.3 ps
from the port to the same pin (arrival 5,830.1 ps against 5,268.8 ps at the
port), 10.7 ps more, which the margin covers. The functional constraints keep
``scan_en`` at 0, since it is static in functional operation.

The runs were ``signoff run --only timing`` on each level, before and after
the change, and ``make flat-timing`` after it, all on the layouts of runs 7
and 8 (top ``final.def`` ``24cedb13...``). The flow constraints' comments
changed with it, and the rebuild that this caused at four threads gave byte
for byte the same DEFs, netlists and tile views. Each level passed::

    dec_tile setup/shift/SS: 3.8799 ns (at least 0), scan_en to u_align.insn_bytes[97]$_DFF_P_/SE
    dec_tile hold/shift/FF: 0.011678 ns (at least 0), scan_in[0] to u_extract.rec_data[4]$_DFF_P_/SI
    dec_top setup/shift/SS: 3.9789 ns (at least 0), scan_en to u_tile_6/scan_en
    dec_top hold/shift/FF: 0.008996 ns (at least 0), u_broadcast.end_q[45]$_DFF_P_/QN to u_broadcast.remain_q[39]$_DFF_P_/SI
    INFO shift slow scan_en: 8930 test enables timed
    INFO shift slow scan_en fall: settles 743.5 ps before the next edge (u_tile_6/u_align.insn_bytes[97]$_DFF_P_/SE),
        waits 157.1 ps after an edge (u_out_4.s6_data_q[23]$_DFF_P_/SE)

Endpoints are counted from the sign-off's timing sessions in shift, setup and
hold alike at each corner. At the tile, the 601 new ones are the SE pins of
its 600 flops and of its root gate. At the top they are the SE pins of its
4,103 flops and 19 clock gates and the ``scan_en`` pins of the eight tiles,
which the tile's timing model checks against ``clk``.

==============================  ===========  ==============================
shift mode                      before       after
==============================  ===========  ==============================
tile endpoints timed            1,201        1,802 (601 from ``scan_en``)
tile ``scan_en`` setup, SS      untimed      +3,879.9 ps
tile ``scan_en`` hold, FF       untimed      +23.2 ps
tile setup, SS, every path      +4,380.1 ps  +3,879.9 ps
tile hold, FF, every path       +11.7 ps     +11.7 ps
top endpoints timed             13,393       17,523 (4,130 from ``scan_en``)
top ``scan_en`` setup, SS       untimed      +3,978.9 ps (``u_tile_6``)
top ``scan_en`` hold, FF        untimed      +20.0 ps (``u_out_4``)
top setup, SS, every path       +4,480.7 ps  +3,978.9 ps
top hold, FF, every path        +9.0 ps      +9.0 ps
flat test enables timed         0            8,930
flat setup, SS                  +4,463.9 ps  +3,991.4 ps
flat hold, FF                   +9.3 ps      +9.3 ps
==============================  ===========  ==============================

The insertion delays and the tester's settle window derived from these paths
are in the integration notes and the interface specification. The flat
timing script now fails when a test enable has no setup or hold check in
shift: it was seen to fail on the former shift constraints (no timed path
from ``scan_en``) and on the new ones with a false path added to two test
enables (8,928 timed, 2 without a check).

Sign-off's ``record`` figures moved with the change (timed endpoints 2,732 to
3,333 at the tile and 29,476 to 33,606 at the top, exceptions 2 to 1 at
each), so both timing runs were repeated with ``--record``. Not checked here:
the top's timing models, which cover the functional mode only and so carry no
``scan_en`` arc, and a capture at the functional clock right after shift,
which no mode of the block times.

Supply pins
-----------

The routed top had no supply terminals. The grid step drew the straps, and sign-off
fed them at the bump points of ``signoff/dec_top_sources.toml``, but ``VDD`` and
``VSS`` were not ports of the block. Sign-off's lvs counted 2,054 ports, all of them
signals, the timing models had no supply pins and the netlist had no supply ports.
The abstract did list ``PIN VDD`` and ``PIN VSS``, but only because the abstract
writer turned the whole special wiring into their ports (38,673 rectangles and vias
on M1 to M9 for VDD alone), with no pad among them. At chip level the bumps had nothing
to land on.

The grid step now puts a 16 um pad of M9 on each of the 12 bumps, on the bump's net,
and makes it a port of a ``VDD`` or ``VSS`` terminal (``USE POWER`` or
``USE GROUND``, fixed). Under each pad the two M9 straps of the other net are cut
1.2 um clear of it, with their vias to M8 (24 cuts in all). The feed points are
unchanged and lie on the pads. Two earlier tries failed:

* A solid 16 um square breaks the deck's M9.W.5 (M9 no wider than 2 um) on every
  pad, as the rule's own sizing showed on the GDS's M9. The pad is now a mesh of
  1.6 um bars, a column over each bump strap and five rows across.
* With the mesh under a single 16 um pin box the router reported 12 markers
  ``Port Not Drawn``, one for each pad, since metal did not cover the whole box.
  The pin's shapes are now the bars themselves.

``make top`` rebuilt the top from the grid on (run 10). Its components, signal nets
and routes are those of run 8: the COMPONENTS and NETS of ``final.def``, ``final.v``
and the route summary are identical. Extraction sees the changed M9 above the
wiring, so the top model's clock-to-output moved by up to 0.3 ps. The checks that
see the grid, the pins or the GDS were run with ``--only``, on run 8's layout as
built in the same folder and on run 10::

    ir: drop/VDD 1.2126 % (at most 1.8), 8.49 mV at u_tile_0 (34.821, 84.105)
    ir: drop/VSS 1.3787 % (at most 1.8), 9.65 mV at u_tile_4 (34.821, 14.895)
    lvs: ports 0 of 2056 ports lack their label on their pin
    lvs: opens 0 of 31918 nets open

============================  ======================  ======================  ======================
check                         run 8                   solid pads (rejected)   run 10, mesh pads
============================  ======================  ======================  ======================
lvs ports                     0 of 2,054 unlabelled   0 of 2,056 unlabelled   0 of 2,056 unlabelled
lvs opens and shorts          0 of 31,918, 0          0 of 31,918, 0          0 of 31,918, 0
ir VDD                        1.2444%, 8.71 mV        1.1807%, 8.26 mV        1.2126%, 8.49 mV
ir VSS                        1.3947%, 9.76 mV        1.3579%, 9.50 mV        1.3787%, 9.65 mV
grid, routing, placement      not run                 pass                    pass
============================  ======================  ======================  ======================

Every tile is counted at 3.007 mW, from the tile's whole sign-off on the same GDS and
RTL. The first pair of ir runs in this build found no tile run and counted the tiles
at 0 mW: 0.736% and 0.931% on run 8, 0.671% and 0.870% with the solid pads.

The hand-off check now requires the pins in the LEF, the GDS labels and the netlist.
On run 8's hand-off set it fails::

    FAIL dec_top.lef: 2 supply ports not a 16 um square on M9, first VDD port with 38673 shapes off M9 or not rectangles
    FAIL dec_top.lef supply pads: 12 of 12 bumps without one, first VDD at (24, 24), VSS at (24, 72), VSS at (72, 24)
    FAIL dec_top.gds supply labels on 90/2: 12 of 12 bumps without one, first VDD at (24, 24), VSS at (24, 72), VSS at (72, 24)
    FAIL dec_top.v: supply ports none, expected ['VDD', 'VSS']

and on run 10's it passes::

    dec_top.lef: VDD power, VSS ground, 12 ports spanning 16 um squares on M9, one centred on every bump
    dec_top.gds: 12 supply labels on 90/2, one on every bump's pad
    dec_top.v: supply ports VDD, VSS
    HANDOFF PASS

The floorplan check fails run 8's final DEF on its two new items (``supply pins on
M9: 0 ports``, ``12 bumps bare``) and passes run 10's placed and final DEFs. The scan
shift check, which reads the same DEF, passes on run 10 (56 of 56 chains).

On run 10, slack and electrical pass (setup +34.0 ps at SS against +34.1 ps in run
8, hold +9.0 ps at FF), and drc passes with no marker beyond the rules that stock
blocks break::

    drc: 3 of 3 items passed
    note: the deck ran on 56 of the die's 280 windows; --seed draws others

Because drc samples windows, the flow's KLayout deck was also run on a clip of M8,
V8, M9 and V9 around all 12 pads of run 10: no marker. The same clip with one pad
filled solid gives one M9.W.5 marker.

Not run: a whole sign-off, and the project's power and IR scripts, so the IR maps
in ``runs/`` are still those of run 8's grid.

Tile port budgets
-----------------

The tile had been signed off with every input arriving 450 ps and every output
required 350 ps after the mean clock arrival at its registers. The budget check
(``make tile-budgets``) times every pin of the eight tiles in the flat routed
block, with each level's own netlist and parasitics, and on run 8's layout it
failed 31 of the 48 pairs of tile and port group at SS, and all eight tiles'
records at FF::

    FAIL slow u_tile_3 slot: slot_cfg[0] takes 618.4 ps of its setup, -max budget of 450.0 ps
    FAIL slow u_tile_7 win_bytes: win_bytes[569] takes 624.3 ps of its setup, -max budget of 450.0 ps
    FAIL slow u_tile_7 scan_in: scan_in[1] takes 841.1 ps of its setup, -max budget of 450.0 ps

The top closed because its layout times each tile pin against the tile's
timing view, which carries the tile's own slack there and not its budget. At FF
the record failed its hold budget of 0 by 24.9 ps, because the output stage in
the spine is clocked later than the tile's registers. The floorplan document gives the new
budgets, 60 ps above run 8's worst figures for setup and 25 ps below them for
hold. With them the tile was closed again (``tile_layout.rst``) and the top was
rebuilt on it, and the check failed twice more, on groups that run 8's layout
meets:

===========================  =====  ======  ======  ======  ======
group                        run 8  run 12  run 14  run 15  budget
===========================  =====  ======  ======  ======  ======
``win_bytes``                624.3  612.5   667.1   559.5   685
``slot_*``                   618.4  665.1   524.4   486.2   680
``ctl_advance``, ``rst_n``   620.3  590.7   656.9   490.1   685
``rec_valid``, ``rec_data``  328.8  375.8   422.1   304.6   390
``scan_in``                  841.1  776.3   820.2   792.3   905
``scan_out``                 772.7  719.2   768.3   681.7   835
===========================  =====  ======  ======  ======  ======

Figures are budget taken at SS in ps, worst over the eight tiles. Run 12's tile
had budgets with 25 ps of margin (645 ps for the slot fields, 355 ps for the
record). Run 14 failed on the record::

    FAIL slow u_tile_4 record: rec_valid takes 422.1 ps of its setup, -max budget of 390.0 ps

``rec_valid`` feeds the enable of slot 4's S6 clock gate, whose clock pin is
more than 100 ps earlier than the tile's registers, and the layout had left
three buffers on the way, with 412 ps of slack in flat timing. Nothing in the
top's layout held the tile pins to their budgets, so from one build to the next
their arrivals moved by up to 141 ps (the slot fields) within the tile's slack.

The top's layout now reads the tile's view with one more arc at each budgeted
pin, written by ``flow/top/budget_view.tcl``, which holds every pin 10 ps inside
its budget (floorplan document, Top, Tile budgets). Run 15 is the top rebuilt
with it on run 13's tile, and the check passes with 85.4 ps left on the record
at SS and 23.1 ps on the scan inputs at FF:

===========================  =====  ======  ======  ======  ======
group                        run 8  run 12  run 14  run 15  budget
===========================  =====  ======  ======  ======  ======
``win_bytes``                42.3   44.3    39.5    35.5    0
``slot_*``                   50.8   41.8    51.9    35.1    0
``ctl_advance``, ``rst_n``   119.4  102.1   121.3   99.8    0
``rec_valid``, ``rec_data``  -24.9  -16.7   -23.1   -19.0   -50
``scan_in``                  8.7    5.9     -1.2    3.1     -20
``scan_out``                 21.1   24.5    32.0    27.0    -5
===========================  =====  ======  ======  ======  ======

Hold figures are at FF in ps: an input's earliest arrival less the mean, and for
an output the mean and the hold uncertainty less its latest hold requirement.

The root gate's enable, from the top's advance, slot valid and reset registers
through the tile pins to the gate, checked against the gate's own clock pin
(111 to 116 ps into the clock at SS in run 15, against the registers' 237 to
242 ps mean), has this slack in ps, from the same flat sessions:

========  ============  =============  ===========  ============
tile      setup, run 8  setup, run 15  hold, run 8  hold, run 15
========  ============  =============  ===========  ============
u_tile_0  +197.4        +327.6         +153.3       +162.2
u_tile_1  +311.7        +505.5         +153.3       +155.3
u_tile_2  +198.3        +363.5         +152.8       +162.6
u_tile_3  +189.5        +322.2         +153.3       +162.3
u_tile_4  +128.1        +327.0         +153.2       +162.2
u_tile_5  +414.7        +527.2         +153.3       +151.4
u_tile_6  +308.1        +468.4         +152.8       +162.6
u_tile_7  +242.1        +366.7         +153.3       +162.3
========  ============  =============  ===========  ============

Run 15's sign-off of the top, with ``--only timing``::

    setup/func/SS: 0.052348 ns (at least 0), u_broadcast.more_q$_DFFE_PP_/QN to u_broadcast.start_q[45]$_DFF_P_/D
    hold/func/FF: 0.005131 ns (at least 0), scan_in[42] to u_window_in.s0_bytes_q[172]$_DFF_P_/SI

========================  =============  ==============
figure                    run 8          run 15
========================  =============  ==============
setup slack, sign-off SS  +34.1 ps       +52.3 ps (t)
hold slack, sign-off FF   +9.0 ps        +5.1 ps (t)
flat setup slack, SS      +33.7 ps       +42.8 ps
flat hold slack, FF       +9.3 ps        +11.0 ps
tile port budgets         fail           pass
SLVT share, top / block   1.08% / 0.51%  14.78% / 7.59%
========================  =============  ==============

(t) sign-off with ``--only timing``. Run 8's figures are from its whole run. The
layout met the budget arcs mostly with SLVT buffers on the broadcast nets, which
raised the top's SLVT share against a limit of 35%. Not run on run 15: a whole
sign-off of either level, power and IR drop, which still stand at runs 7 and 8,
the scan shift and four-state scripts, and the hand-off check.

Final whole sign-off
--------------------

Run 17 is the whole sign-off, with ``--record``, of the top as ``make tile top
handoff`` built it from commit 0a99c0d at 6 threads, on run 16's tile. It holds
every change of runs 10 to 15 (supply pins, budget arcs) and gave SIGNOFF PASS::

    setup/func/SS: 0.069427 ns (at least 0), u_window_in.s0_end_q[63]$_DFF_P_/QN to u_broadcast.valid_q[1]$_DFFE_PP_/D
    hold/func/FF: 0.01116 ns (at least 0), u_out_4.skid_data_q[131]$_DFF_P_/QN to u_broadcast.end_q[5]$_DFF_P_/SI
    setup/shift/SS: 4.028 ns (at least 0), scan_en to u_tile_2/scan_en
    total: 42.84 mW on the run test=virus, mode func, corner TT
    drop/VDD: 1.2341 % (at most 1.8), 8.64 mV at u_tile_0 (34.821, 84.105)
    drop/VSS: 1.4041 % (at most 1.8), 9.83 mV at u_tile_4 (34.821, 14.895)
    SIGNOFF PASS dec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each tile counts there at the 3.022 mW of run 16. Flat timing and the budget
check ran on the same layouts::

    PASS func slow setup: wns 42.8 ps, tns 0.0 ps
    PASS func fast hold: wns 12.6 ps, tns 0.0 ps
    WORST slow record    u_tile_4  rec_valid           302.2    390.0     87.8
    WORST fast scan_in   u_tile_4  scan_in[3]           -2.4    -20.0     17.6
    BUDGETS PASS fast

=============================  ==================  ==================
figure                         run 8               run 17
=============================  ==================  ==================
setup slack, SS                +34.1 ps            +69.4 ps
hold slack, FF                 +9.0 ps             +11.2 ps
flat setup, SS / hold, FF      +33.7 / +9.3 ps     +42.8 / +12.6 ps
tile port budgets              fail                pass
sign-off power, TT             42.23 mW            42.84 mW
IR drop VDD / VSS              1.244% / 1.395%     1.234% / 1.404%
both levels at 1.25 times      1.807% / 1.992%     1.854% / 2.044%
placed cells                   29,884              30,405
cell area                      3,869 um2           3,819 um2
utilization, tiles included    not kept            60.0%
SLVT share, top / block        1.08% / 0.51%       6.64% / 4.24%
clock latency, mean at SS      250 ps              247.4 ps
clock skew, SS                 21.6 ps             24.9 ps
=============================  ==================  ==================

Both columns come from whole sign-offs, except the flat figures and the budget
check (``make flat-timing`` and ``make tile-budgets``), the SLVT share (``make
slvt-share``) and the drop of both levels, which adds each top's drop to the
drop of its own tile run (7 or 16). Run 8's utilization was not copied from its
report before the next run overwrote it. On run 17's layout the floorplan check
(23 of 23 items), the scan shift simulation (56 of 56 chains), the four-state
simulation, ``make power-top`` (block idle 0.92% of virus power) and the
hand-off check passed as well. No rebuild from a clean clone (``make signoff``)
has been run on commit 0a99c0d.
