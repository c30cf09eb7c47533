Tile layout and its sign-off
============================

Trial at FAST_DEPTH 6
---------------------

The first tile layout was a trial to size the outline. It placed 4,350 cells
(3,749 logic, 600 scan flops, the root gate) and 239 taps in a core of
53.352 x 21.330 um, 52.1% utilization placed and 52.5% routed. About 800 of the
logic cells are buffers at the 805 ports of the south edge. Setup slack at SS was
+44.4 ps placed, +42.6 ps after the clock tree and +27.0 ps routed on
global-route parasitics, with hold at +9.9 ps and no router violations.

The worst placed paths were in S2: ``slot_start[6]`` through the seven-level
shifter to ``u_align.insn_bytes[3]`` at +44 ps, and ``win_bytes`` to S2 at
+180 ps. The S3 prefix scan had +60 ps and S4 about +80 ps. The root gate's
enable (``slot_valid`` to ``u_root_gate`` ENA) had +419 ps placed and +297 ps
once checked earlier by the tree's insertion delay.

Outline at FAST_DEPTH 14
------------------------

At the final depth the trial's cell area went from 531.2 um2 at synthesis to
583 um2 with scan flops and taps, 669 um2 placed, 675 um2 after the tree and
679 um2 routed. For 52% the core takes 1,306 um2: 85 rows of 1,063 sites,
57.402 x 22.950 um. The routed tile sits at 51.5%.

Clock tree
----------

The first tree hung the whole tile on an ICGx2 root gate, which drove the trunk
with about 100 ps of slew. The root gate is an ICGx4 now, beside the ``clk`` pin,
and drives four BUFx12 trunk buffers at the centres of the register quarters, so
the first level of buffers does not cluster at the gate. Skew at sign-off is
6.9 ps and clock slew 27 ps (limit 60 ps).

IR drop
-------

With the stock straps (M5 and M6 every 5.4 um) the first drop was 1.70 mV
(0.243%) at (52.8, 1.35) um, midway between M5 straps in the band of port buffers
and aligner cells along the south edge. About 0.8 mV of it was in the M1 rail
span. Each M5 strap got a twin half a pitch east over that band.

=======  ==============  ==============
rail     before          after
=======  ==============  ==============
VDD      1.70 mV 0.243%  1.36 mV 0.195%
VSS                      1.33 mV 0.189%
=======  ==============  ==============

The worst point then moved to leaf clock buffers mid-tile. The "before" row was
measured by the flow's own analysis and VSS was not recorded then.

Sign-off
--------

The first whole run passed 26 checks and failed only ``record``, because
``runs/signoff.csv`` had no row for the tile. A run with ``--record`` wrote it,
and the next whole run gave::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: 9406 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=======================  ================  =========
figure                   value             limit
=======================  ================  =========
setup slack, SS          +41.1 ps          0
hold slack, FF           +11.7 ps          0
placed cells             5,122
cell area                671.4 um2
power, virus at TT       2.593 mW
IR drop VDD / VSS        0.195% / 0.189%   0.6%
=======================  ================  =========

The power workload was then moved to the heaviest tile instance (``u_tile_4`` in
the 15-byte run, see ``power_workloads.txt``), over that run's steady window. The
next whole run, with ``--record``, gave::

    power: total 3.007 mW on the run test=evex15, mode func, corner TT
    drop/VDD 0.20129 % (at most 0.6), 1.41 mV at clkbuf_leaf_3_clock_trunk_1 (11.07, 19.17)
    drop/VSS 0.199 % (at most 0.6), 1.39 mV at clkbuf_leaf_3_clock_trunk_2 (42.552, 11.88)
    SIGNOFF PASS dec_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Port budgets
------------

Flat timing of the routed block showed the top driving the tile's inputs up to
841 ps after the tile's mean clock arrival and needing its record to hold 25 ps
past it, against the 450 ps, 350 ps and 0 that the tile had been closed to (see
``top_layout.rst``, Tile port budgets). The budgets in the floorplan document
replaced them, and the tile was rebuilt from synthesis with no change to the
flow scripts, first with 25 ps of margin (run 11) and then with 60 ps for setup
(run 13). Synthesis reads the same constraints, and for the later slot fields it
decodes ``slot_start`` in two levels instead of five, ahead of a byte select one
level deeper::

    before  slot_start[4] INV AND2 AND3 AND2 AND2 AO221 AO221 AO32 OR3   -126.6 ps (estimate, 450 ps)
    after   slot_start[4] INV AND2 AO332 AO21 AO32 AO32 AO32             -131.7 ps (estimate, 680 ps)

The layout's repair then closed the rest. The record's hold budget of -50 ps
added about 190 hold buffers at the record pins, and the scan inputs' window of
-20 to 905 ps left the least hold slack, on ``scan_in[2]`` into its first flop.
Run 13's sign-off with ``--only timing`` gave::

    setup/func/SS: 0.016526 ns (at least 0), slot_start[6] to u_align.insn_bytes[44]$_DFF_P_/D
    hold/func/FF: 0.00133 ns (at least 0), scan_in[2] to u_prefix_scan.opc_bytes[21]$_DFF_P_/SI
    output_hold/func/FF: 0.018427 ns (at least 0), u_extract.rec_data[104]$_DFF_P_/QN to rec_data[104]

=======================  ===============  ===============  ===============
figure                   run 7            run 11           run 13
=======================  ===============  ===============  ===============
budgets (in, out)        450, 350 ps      650, 355 ps      685, 390 ps
setup slack, SS          +41.1 ps         +22.6 ps         +16.5 ps
hold slack, FF           +11.7 ps         +8.8 ps          +1.3 ps
cells                    5,122            5,265            5,267
cell area (flow)         679 um2          690 um2          690 um2
hold buffers             25               not counted      213
SLVT share               0.10%            0.70%            2.51%
=======================  ===============  ===============  ===============

Run 7's figures are from its whole sign-off, the others from ``--only timing``
and the flow. The slot fields' budget in run 11 was 645 ps and the control
pins' 650 ps. On run 13 the stitched netlist was proved equal to the RTL
(``make equiv-tile``) and the placed tile passed the floorplan check at 50.6%.
Power, IR drop, DRC, LVS and the benches were not run again on its layout.

Final whole sign-off
--------------------

Run 16 is the whole sign-off, with ``--record``, of the tile as ``make tile top
handoff`` built it from commit 0a99c0d at 8 threads. The tile is closed to the
port budgets of run 13 and gave SIGNOFF PASS::

    setup/func/SS: 0.016526 ns (at least 0), slot_start[6] to u_align.insn_bytes[44]$_DFF_P_/D
    hold/func/FF: 0.00133 ns (at least 0), scan_in[2] to u_prefix_scan.opc_bytes[21]$_DFF_P_/SI
    port_skew/func/SS/clk: 0.0018547 ns (at most 0.05555), ... mean 0.1204; 0 of 305 port registers over
    total: 3.022 mW on the run test=evex15, mode func, corner TT
    drop/VDD: 0.24886 % (at most 0.6), 1.74 mV at clkbuf_leaf_2_clock_trunk_2 (36.774, 14.85)
    drop/VSS: 0.23129 % (at most 0.6), 1.62 mV at clkbuf_leaf_2_clock_trunk_2 (36.774, 15.12)
    SIGNOFF PASS dec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The hold slack at FF, +1.3 ps, is thin. Its path runs from ``scan_in[2]``
through the port buffer and three hold buffers into the first flop of chain 2,
and only the scan inputs' hold budget bounds it. Sign-off lets the input change
20 ps before the tile's mean clock arrival, and the repair stopped just above
that. The top does not drive the pin that early. Flat timing of the final
layouts, in an OpenSTA session on the inputs of ``make flat-timing``, gives the
same path +22.9 ps in ``u_tile_4`` and up to +140.3 ps in ``u_tile_3``, and no
tile scan input has less than +22.0 ps (``u_tile_4``, ``scan_in[3]``). The
budget check puts the top's earliest scan input 2.4 ps before the tile's mean
clock arrival, 17.6 ps inside the budget. The margin thus rests on the top's
layout and not on the tile's own, since a top that drove ``scan_in`` as early
as the budget allows would leave 1.3 ps.

The drop rose from 0.201% to 0.249% on VDD at almost the same power, and the
worst point moved from ``clkbuf_leaf_3_clock_trunk_1`` to
``clkbuf_leaf_2_clock_trunk_2``. The cause was not analysed. It stays well below
the tile's 0.6%.

=============================  ================  ================
figure                         run 7             run 16
=============================  ================  ================
setup slack, SS                +41.1 ps          +16.5 ps
hold slack, FF                 +11.7 ps          +1.3 ps
power, ``u_tile_4`` evex15 TT  3.007 mW          3.022 mW
IR drop VDD / VSS              0.201% / 0.199%   0.249% / 0.231%
placed cells                   5,122             5,267
cell area                      671.4 um2         682.4 um2
utilization                    51.5%             52.4%
SLVT share                     0.10%             2.51%
clock latency, mean at SS      121.2 ps          120.4 ps
port register skew, SS         4.3 ps            1.9 ps
=============================  ================  ================

Both columns come from whole sign-offs, except utilization (run 7 from the flow,
run 16 from the floorplan check) and the SLVT share (``make slvt-share``). On
run 16's layout the floorplan check (17 of 17 items), the scan shift simulation
(4 of 4 chains), the four-state simulation, ``make power-tile`` and the hand-off
check passed as well. No rebuild from a clean clone (``make signoff``) has been
run on commit 0a99c0d.
