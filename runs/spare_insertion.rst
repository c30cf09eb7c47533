Spare groups on the routed levels
=================================

Runs 34 and 35 are the whole sign-off of the tile and the top with their spare groups (ECO document, Spare group),
inserted on release 1.1's routed databases by the last step of each level's route. The aim was to measure the spares
and not a new build, so no released cell may move.

Attempts
--------

The first trial placed the tile's eight groups on free sites, with the fill on them removed, and routed the tie nets
with the detailed router on the routed database. It routed clean, but a comparison of the DEFs found 90 other nets
rewired: the router moves routed nets to make way. Every other net is now held by taking its wire off the net and
putting its shapes in as special wiring, which the router does not change, and the wire goes back afterwards
(``flow/hold_route.tcl``). With every net held the route stopped at once::

    [ERROR DRT-0073] No access point for spare_1_nand2_0/B (NAND2xp5_ASAP7_75t_R). 10 pins have none

The spares had landed under M2 wire of held nets, which shut their pins in, and the flops' own M2 pins and
obstructions shorted against held M2 wire. Two changes followed. Sites are now priced by the routed M1, V1 and M2
wire over them, and sites under clock wire are never taken. The nets whose wire lies over a spare are routed again
with the tie nets. The next route left 5 spacing markers between held M2 wire and a flop's M2 shapes just outside its
box, so wire within 0.1 um of a spare's edge now counts as over it. Both levels then routed with no marker.

At the top, the strip east of the last tile column is 2.6 um wide, and its groups did not fit. They now stand in the
spine beside the strip. With the groups' single cells placed first, nearest the point, the tile's worst reach fell
from 15.06 um (OAI22xp5, over the 15 um target) to 14.55 um.

Both levels then signed off (tile +15.3 ps setup, top +43.8 ps), but flat timing of the block fell from +42.8 to
+33.7 ps. The worst path runs inside tile 2 through ``_5129_``, whose output net ``_1726_`` had been routed again
beside group 6, and it lost 20 ps there by the flow's timer (53.1 to 33.2 ps). Nets with little slack on the extracted
routes now keep their wire: a site under such wire is never taken, as under clock wire. Margins of 100 and 60 ps of
setup slack held 1,703 and 1,431 of the tile's 5,926 nets and pushed the spares up to 21.8 um from a cell, against
15 um. Less than 25 ps of setup or 3 ps of hold slack holds 905 nets, keeps every type within reach, and leaves the
path through ``_5129_`` at 38.1 ps by the flow's timer. No net of the top has so little slack by the flow's timer,
so the rule holds none there.

The floorplan check then found a tile cell 15.01 um from the nearest spare flop, against 15 um. The two cells of each
pair (flops, inverters, NAND and NOR gates) now aim a quarter of the grid's pitch to either side of the group's point,
and the flops are placed before the other pairs. That brought the flops within 14.69 um and the other pairs within
11.9 um of every tile cell, and the top's pairs within 18.5 um. Group 6's pairs now lie over ``_1726_`` again, whose
53 ps of slack the rule does not hold, and flat timing of the block stands at +36.6 ps on that path, 6.2 ps below
release 1.1 (hold +35.3 ps at SS and +10.7 ps at FF).

Result
------

=====================================  ===========================  ===========================
                                       tile                         top
=====================================  ===========================  ===========================
groups, cells                          8, 104                       38, 494
cells moved, resized or removed        0                            0
fill and decap taken out, put back     110, 240                     525, 1,052
nets with little slack held            905                          0
nets routed again (under a spare)      214 of 5,926                 581 of 35,284
worst reach, limit                     14.69 um (SDFHx1), 15 um     22.60 um (XNOR2xp5), 25 um
utilization                            52.37% to 53.28%             --
=====================================  ===========================  ===========================

``make spare-compare`` compared each level's final DEF with its DEF routed before the spares. Those DEFs equal release
1.1's final DEFs byte for byte (tile sha256 bd7c90e968c6dff8, top 1d8247dadb52c68f), and no cell outside the spares
and fill changed, so no cell needs to be listed as changed by a later repair: no repair runs after the spares. The
top's layout reads the tile's views from before the spares, which equal release 1.1's, so the top is rebuilt exactly
as in release 1.1 up to its own spares.

Sign-off before and after (release 1.1's runs 28 and 29 against runs 34 and 35, all with ``--record``):

=========================  ==============  ==============  ==============  ==============
figure                     tile, run 28    tile, run 34    top, run 29     top, run 35
=========================  ==============  ==============  ==============  ==============
verdict                    PASS            PASS            PASS            PASS
setup at SS                +16.5 ps        +16.2 ps        +48.2 ps        +43.9 ps
hold at FF                 +1.3 ps         +1.4 ps         +5.5 ps         +5.4 ps
power in its workload      2.830 mW        2.844 mW        41.35 mW        41.52 mW
drop VDD / VSS             0.251 / 0.233%  0.252 / 0.234%  1.121 / 1.300%  1.126 / 1.305%
cells, area                5,267, 682.4    5,371, 694.5    33,214, 4,003   33,708, 4,060
=========================  ==============  ==============  ==============  ==============

The top's worst setup path (``remain_q[18]`` to ``iso_q[7]``) lost 4.3 ps and its worst hold path (``pd_end[36]``
into S0) 0.1 ps. Neither path's nets were routed again, so both come from the parasitics of the wire routed again
around them; this was not traced to single nets. The tile's hold on ``scan_in[2]`` at FF is +1.35 ps, against +1.3 ps
in release 1.1. The tile's power rose by 0.014 mW and the top's by 0.17 mW, from the wire of the nets routed again and
the spares' tie nets; the spares' leakage is in the order of nanowatts.

Not done: the 214 and 581 nets routed again are not listed in this record; each level's spare report in the build
(``6_spares.spares.rpt``, ``spares.rpt``) names them.
