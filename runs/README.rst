Runs
====

Each row is one layout run. Slack is setup at SS and hold at the corner named, in ps, from sign-off where the stage
is sign-off and from the flow's own timer otherwise. Overflow is the global router's, DRC the sign-off deck's markers
beyond those that stock blocks break too (or the router's own count where no deck ran). Area is the placed cells' area
without fill. The records below the table explain the runs that decided something.

==  =====  ================================  ===================  ======  =====  ==========  ========  ======  ===============  ===================
#   level  run                               stage reached        WNS     TNS    hold        overflow  DRC     cells, area um2  die um
==  =====  ================================  ===================  ======  =====  ==========  ========  ======  ===============  ===================
1   tile   trial, FAST_DEPTH 6               detailed route       +27.0   0      +9.9 (SS)   0         0 (r)   4,350, 593       55.512 x 23.490
2   top    on the 98 x 39 um tile estimate   global route         -8.9    -16.1  -4.2 (i)    0         --      21,715           429.57 x 128.25
3   tile   FAST_DEPTH 14, first whole run    sign-off FAIL        +41.1   0      +11.7 (FF)  0         0       5,122, 671.4     59.562 x 25.110
4   tile   same layout, record written       sign-off PASS        +41.1   0      +11.7 (FF)  0         0       5,122, 671.4     59.562 x 25.110
5   top    real tile, first whole run        sign-off FAIL        --      --     --          0         21,985  --               275.832 x 98.820
6   top    V6 cut pitch, port buffers,       sign-off PASS        +34.1   0      +9.0 (FF)   0         0       29,884, 3,869    275.832 x 98.820
           straps between the bumps
7   tile   power on u_tile_4, 15-byte run    sign-off PASS        +41.1   0      +11.7 (FF)  0         0       5,122, 671.4     59.562 x 25.110
8   top    tiles at their heaviest power     sign-off PASS        +34.1   0      +9.0 (FF)   0         0       29,884, 3,869    275.832 x 98.820
9   both   make signoff, clean clone         sign-off PASS        as 7-8  0      as 7-8      0         0       as 7 and 8       as 7 and 8
10  top    supply pads on the bumps          sign-off PARTIAL     +34.0   0      +9.0 (FF)   0         0       29,884, 3,869    275.832 x 98.820
11  tile   port budgets, 25 ps margin        timing PASS (t)      +22.6   0      +8.8 (FF)   0         0 (r)   5,265, 690 (f)   59.562 x 25.110
12  top    on run 11's tile                  budget check FAIL    +67.6   0      +10.5 (f)   0         0 (r)   28,654 (f)       275.832 x 98.820
13  tile   budgets with 60 ps setup margin   timing PASS (t)      +16.5   0      +1.3 (FF)   0         0 (r)   5,267, 690 (f)   59.562 x 25.110
14  top    on run 13's tile                  budget check FAIL    +21.9   0      +9.4 (f)    0         0 (r)   28,518 (f)       275.832 x 98.820
15  top    layout held to the tile budgets   timing PASS (t)      +52.3   0      +5.1 (FF)   0         0 (r)   28,468 (f)       275.832 x 98.820
16  tile   final budgets, whole run          sign-off PASS        +16.5   0      +1.3 (FF)   0         0       5,267, 682.4     59.562 x 25.110
17  top    supply pins and budget arcs,      sign-off PASS        +69.4   0      +11.2 (FF)  0         0       30,405, 3,819    275.832 x 98.820
           whole run
18  tile   make signoff, clean clone         sign-off PASS        +16.5   0      +1.3 (FF)   0         0       5,267, 682.4     59.562 x 25.110
18  top    make signoff, clean clone         sign-off PASS        +69.4   0      +11.2 (FF)  0         0       30,405, 3,819    275.832 x 98.820
19  tile   release bars                      sign-off PASS        +16.5   0      +1.3 (FF)   0         0       5,267, 682.4     59.562 x 25.110
20  top    release bars                      sign-off PASS        +69.4   0      +11.2 (FF)  0         0       30,405, 3,819    275.832 x 98.820
21  top    view isolation, slots 4 to 7      routed, power        +35.6   0      +9.1 (f)    0         0 (r)   31,964 (f)       275.832 x 98.820
22  top    21, power recovery in the         routed               +17.6   0      +11.2 (f)   0         0 (r)   31,964 (f)       275.832 x 98.820
           repair after the tree
23  top    21, repair of failing paths       routed, power        +50.7   0      +10.9 (f)   0         0 (r)   31,964 (f)       275.832 x 98.820
           after the tree
24  top    23, and after global routing      routed, power        +38.6   0      +11.5 (f)   0         0 (r)   31,964 (f)       275.832 x 98.820
25  top    21, tiles' clocks balanced        routed, power        +31.8   0      +10.3 (f)   0         0 (r)   31,964 (f)       275.832 x 98.820
26  top    24, tiles' clocks balanced        routed, power        +43.4   0      +11.4 (f)   0         0 (r)   31,964 (f)       275.832 x 98.820
27  top    slots 5 to 7, repair of failing   routed, power        +32.9   0      +9.5 (f)    0         0 (r)   31,291 (f)       275.832 x 98.820
           paths
28  tile   whole run on the new top RTL      sign-off PASS        +16.5   0      +1.3 (FF)   0         0       5,267, 682.4     59.562 x 25.110
29  top    whole run on run 27's layout      sign-off PASS        +48.2   0      +5.5 (FF)   0         0       33,214, 4,003    275.832 x 98.820
30  top    drc, seeds 2 to 5, run 27         drc PASS (p)                                                  0                        275.832 x 98.820
31  tile   make signoff, clean clone         sign-off PASS        +16.5   0      +1.3 (FF)   0         0       5,267, 682.4     59.562 x 25.110
31  top    make signoff, clean clone         sign-off PASS        +48.2   0      +5.5 (FF)   0         0       33,214, 4,003    275.832 x 98.820
32  tile   release bars                      sign-off PASS        +16.5   0      +1.3 (FF)   0         0       5,267, 682.4     59.562 x 25.110
33  top    release bars                      sign-off PASS        +48.2   0      +5.5 (FF)   0         0       33,214, 4,003    275.832 x 98.820
34  tile   spare groups on run 31's routed   sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
           tile, whole run
35  top    spare groups on run 31's routed   sign-off PASS        +43.9   0      +5.4 (FF)   0         0       33,708, 4,060    275.832 x 98.820
           top, whole run
36  top    drc, seeds 6 to 9, run 35         drc PASS (p)                                                  0                        275.832 x 98.820
37  tile   make signoff, clean clone         sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
37  top    make signoff, clean clone         sign-off PASS        +43.9   0      +5.4 (FF)   0         0       33,708, 4,060    275.832 x 98.820
38  tile   release bars                      sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
39  top    release bars                      sign-off PASS        +43.9   0      +5.4 (FF)   0         0       33,708, 4,060    275.832 x 98.820
40  tile   rehearsal change, ``[frozen]``    sign-off PASS        +16.1   0      +1.3 (FF)   0         0       5,371, 694.5     59.562 x 25.110
41  top    rehearsal change on run 40's      sign-off PASS        +43.9   0      +5.4 (FF)   0         0       33,708, 4,060    275.832 x 98.820
           tile, ``[frozen]``
42  both   change's cases on release 1.2's   bench FAIL (b)
           RTL
43  tile   LOCK rule through spare group 3,  sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
           ``[frozen]``
44  top    on run 43's tile, no change of    sign-off OPEN        +43.9   0      +5.4 (FF)   0         0       33,708, 4,060    275.832 x 98.820
           its own
45  tile   LOCK change, make signoff, clean  sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
           clone
45  top    LOCK change, make signoff, clean  sign-off OPEN        +43.9   0      +5.4 (FF)   0         0       33,708, 4,060    275.832 x 98.820
           clone
46  tile   release bars                      sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
47  top    release bars                      sign-off FAIL (o)    +43.9   0      +5.4 (FF)   0         0       33,708, 4,060    275.832 x 98.820
48  tile   make signoff-base, release 1.2    sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
           base, clean clone
48  top    make signoff-base, release 1.2    sign-off PASS        +43.9   0      +5.4 (FF)   0         0       33,708, 4,060    275.832 x 98.820
           base, clean clone
49  tile   release 1.3 at 1.000 ns, gap      timing (g)           -99.0   -14n   +1.7 (FF)   --        --      5,371, 694.5     59.562 x 25.110
49  top    release 1.3 at 1.000 ns, gap      timing (g)           -60.1   -4.1n  +9.7 (FF)   --        --      33,708, 4,060    275.832 x 98.820
50  tile   1 GHz grade, budgets from run 49  routed, final        +11.4   0      -44.1 (f)   0         0 (r)   -- (f)           59.562 x 25.110
51  top    on run 50's tile                  placement stopped    +51.8   0      --          --        --      --               275.832 x 98.820
52  tile   repair of failing paths only      routed, final        +10.4   0      -44.3 (f)   0         0 (r)   -- (f)           59.562 x 25.110
53  top    place repair of failing paths,    routed               -30.1   -1.2n  +8.7 (f)    0         0 (r)   31,874 (f)       275.832 x 98.820
           logic kept
54  tile   50, threshold voltage recovery    routed, final        +11.4   0      -44.1 (f)   0         0 (r)   5,481 (f)        59.562 x 25.110
55  top    place repair of every cell,       routed, final        +10.9   0      +10.6 (f)   0         0 (r)   34,375 (f)       275.832 x 98.820
           logic kept; recovery
56  tile   budgets from run 55               routed, final        +3.4    0      -3.7 (f)    0         0 (r)   5,416 (f)        59.562 x 25.110
57  top    on run 56's tile                  routed, final        +15.0   0      +9.8 (f)    0         0 (r)   -- (f)           275.832 x 98.820
58  tile   hold by twins of equal footprint  routed, final        +3.4    0      +1.0 (f)    0         0 (r)   5,416 (f)        59.562 x 25.110
59  top    on run 58's tile, marked nets     routed, final        +15.1   0      +11.2 (f)   0         1 (r)   34,938 (f)       275.832 x 98.820
           routed again
60  tile   1 GHz grade, whole run            sign-off PASS        +4.9    0      +0.9 (FF)   --        0       5,416, 694.2     59.562 x 25.110
61  top    1 GHz grade, whole run            sign-off FAIL (c)    +12.5   0      +10.6 (FF)  --        0       34,938, 4,234.7  275.832 x 98.820
62  tile   make signoff, clean clone: LOCK   sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
           change on release 1.2's base
62  top    the same, no change of its own    sign-off OPEN        +43.9   0      +5.4 (FF)   0         0       33,708, 4,060    275.832 x 98.820
62  tile   make signoff, clean clone: 1 GHz  sign-off PASS        +4.9    0      +0.9 (FF)   0         0       5,416, 694.2     59.562 x 25.110
           grade
62  top    the same                          sign-off PASS        +12.5   0      +10.6 (FF)  0         0       34,938, 4,234.7  275.832 x 98.820
63  tile   1 GHz grade, release bars         sign-off PASS        +4.9    0      +0.9 (FF)   0         0       5,416, 694.2     59.562 x 25.110
64  top    1 GHz grade, release bars         sign-off PASS        +12.5   0      +10.6 (FF)  0         0       34,938, 4,234.7  275.832 x 98.820
65  tile   make signoff-base, release 1.2    sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
           base, clean clone
65  top    make signoff-base, release 1.2    sign-off PASS        +43.9   0      +5.4 (FF)   0         0       33,708, 4,060    275.832 x 98.820
           base, clean clone
66  top    900 MHz with reset_config,        sign-off FAIL (d)    +43.9   0      +5.8 (FF)   0         0       33,708, 4,060    275.832 x 98.820
           whole run
67  top    1 GHz grade with reset_config,    sign-off PASS        +12.9   0      +10.6 (FF)  0         0       34,938, 4,234.7  275.832 x 98.820
           record written
68  top    900 MHz with reset_config,        sign-off PASS        +43.9   0      +5.8 (FF)   0         0       33,708, 4,060    275.832 x 98.820
           record written
69  tile   make signoff, clean clone: LOCK   sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
           tile as released
69  top    the same, 900 MHz with            sign-off PASS        +43.9   0      +5.8 (FF)   0         0       33,708, 4,060    275.832 x 98.820
           reset_config
69  tile   the same, 1 GHz tile as released  sign-off PASS        +4.9    0      +0.9 (FF)   0         0       5,416, 694.2     59.562 x 25.110
69  top    the same, 1 GHz with              sign-off PASS        +12.9   0      +10.6 (FF)  0         0       34,938, 4,234.7  275.832 x 98.820
           reset_config
70  tile   LOCK tile, release bars           sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
71  top    900 MHz with reset_config,        sign-off PASS        +43.9   0      +5.8 (FF)   0         0       33,708, 4,060    275.832 x 98.820
           release bars
72  tile   1 GHz tile, release bars          sign-off PASS        +4.9    0      +0.9 (FF)   0         0       5,416, 694.2     59.562 x 25.110
73  top    1 GHz with reset_config,          sign-off PASS        +12.9   0      +10.6 (FF)  0         0       34,938, 4,234.7  275.832 x 98.820
           release bars
74  tile   make signoff-base alone, empty    sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
           clone
74  top    the same, release 1.2 base        sign-off PASS,       +43.9   0      +5.4 (FF)   0         0       33,708, 4,060    275.832 x 98.820
                                             script FAIL (h)
75  tile   make signoff on run 74's clone:   sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
           LOCK tile as released
75  top    the same, 900 MHz with            sign-off PASS        +43.9   0      +5.8 (FF)   0         0       33,708, 4,060    275.832 x 98.820
           reset_config
75  tile   the same, 1 GHz tile as released  sign-off PASS        +4.9    0      +0.9 (FF)   0         0       5,416, 694.2     59.562 x 25.110
75  top    the same, 1 GHz with              sign-off PASS        +12.9   0      +10.6 (FF)  0         0       34,938, 4,234.7  275.832 x 98.820
           reset_config
76  tile   make signoff-base on the same     sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
           clone
76  top    the same, release 1.2 base        sign-off PASS        +43.9   0      +5.4 (FF)   0         0       33,708, 4,060    275.832 x 98.820
77  top    release 1.3's own top, frozen     frozen OPEN (o)      --      --     --          --        --      --               275.832 x 98.820
           and goals again, command 1.6d
78  tile   make signoff-base alone, empty    sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
           clone of 0725c85
78  top    the same, release 1.2 base        sign-off PASS        +43.9   0      +5.4 (FF)   0         0       33,708, 4,060    275.832 x 98.820
79  tile   make signoff on run 78's clone:   sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
           LOCK tile as released
79  top    the same, 900 MHz with            sign-off PASS        +43.9   0      +5.8 (FF)   0         0       33,708, 4,060    275.832 x 98.820
           reset_config
79  tile   the same, 1 GHz tile as released  sign-off PASS        +4.9    0      +0.9 (FF)   0         0       5,416, 694.2     59.562 x 25.110
79  top    the same, 1 GHz with              sign-off PASS        +12.9   0      +10.6 (FF)  0         0       34,938, 4,234.7  275.832 x 98.820
           reset_config
80  tile   decode rules, 900 MHz new tile    final database       +6.78   0      +2.53 (f)   0         0 (r)   --               59.562 x 25.110
80  tile   decode rules, 1 GHz new tile      slack PASS (s)       +2.3    0      +0.8 (FF)   0         0 (r)   --               59.562 x 25.110
81  both   decode rules, make signoff,       grade top FAIL       -1.68   --     --          0         0       --               275.832 x 98.820
           working build (lost machine)      (slack)
82  both   900 MHz product again             sign-off PASS        --      --     --          0         0       --               as 81
83  tile   clean clone of 35581d5: 900 MHz   sign-off PASS        +10.5   0      +3.0 (FF)   0         0       5,432, 702.1     59.562 x 25.110
           new tile
83  top    the same, 900 MHz top with the    sign-off PASS        +43.9   0      +5.8 (FF)   0         0       33,708, 4,059.9  275.832 x 98.820
           new tile and reset_config
83  tile   the same, 1 GHz new tile          sign-off PASS        +2.3    0      +0.8 (FF)   0         0       5,449, 700.2     59.562 x 25.110
83  top    the same, 1 GHz top with the      sign-off FAIL        -1.68   --     +10.6 (FF)  0         0       34,938, 4,234.7  275.832 x 98.820
           new tile and reset_config         (slack)
84  tile   1 GHz new tile, input buffers     sign-off FAIL (e)    +0.93   0      +0.28 (FF)  0         0       5,449, 700.2     59.562 x 25.110
           beside their pins
85  tile   the same, with --record           sign-off PASS        +0.93   0      +0.28 (FF)  0         0       5,449, 700.2     59.562 x 25.110
85  top    1 GHz top on run 85's tile        sign-off PASS        +12.87  0      +10.6 (FF)  0         0       34,938, 4,234.7  275.832 x 98.820
86  tile   make signoff, clean clone of      sign-off PASS        +10.5   0      +3.0 (FF)   0         0       5,432, 702.1     59.562 x 25.110
           5a4d350: 900 MHz new tile
86  top    the same, 900 MHz top with the    sign-off PASS        +43.9   0      +5.8 (FF)   0         0       33,708, 4,059.9  275.832 x 98.820
           new tile and reset_config
86  tile   the same, 1 GHz new tile          sign-off PASS        +0.93   0      +0.28 (FF)  0         0       5,449, 700.2     59.562 x 25.110
86  top    the same, 1 GHz top with the      sign-off PASS        +12.87  0      +10.6 (FF)  0         0       34,938, 4,234.7  275.832 x 98.820
           new tile and reset_config
87  tile   900 MHz new tile, release bars    sign-off PASS        +10.5   0      +3.0 (FF)   0         0       5,432, 702.1     59.562 x 25.110
88  top    900 MHz top, release bars         sign-off PASS        +43.9   0      +5.8 (FF)   0         0       33,708, 4,059.9  275.832 x 98.820
89  tile   1 GHz new tile, release bars      sign-off PASS        +0.93   0      +0.28 (FF)  0         0       5,449, 700.2     59.562 x 25.110
90  top    1 GHz top, release bars           sign-off PASS        +12.87  0      +10.6 (FF)  0         0       34,938, 4,234.7  275.832 x 98.820
91  tile   make signoff-base on the same     sign-off PASS        +16.2   0      +1.4 (FF)   0         0       5,371, 694.5     59.562 x 25.110
           clone, release 1.2 base
91  top    the same, release 1.2 base        sign-off PASS        +43.9   0      +5.4 (FF)   0         0       33,708, 4,060    275.832 x 98.820
==  =====  ================================  ===================  ======  =====  ==========  ========  ======  ===============  ===================

(r) the router's own count, (i) ideal clocks before the tree, -- not kept: the report was overwritten by the
next run before its figures were copied, (t) sign-off with ``--only timing``, (p) sign-off with ``--only drc``,
(f) the flow's own figure (for the top, cells without the tiles, taps and end caps), (b) sign-off with ``--only bench``,
which must fail, (o) failed only on the frozen check and the goals on its figures, which stand open as tool rows. (g)
``make gap-table`` on release 1.3's final layouts with the clock at 1.000 ns, timed in OpenSTA. (c) failed only on the
faults, whose command read a copy of the sources without its large case files; with the command fixed the faults
passed 4 of 4 (``--only faults``). (n) total negative slack in ns. (d) failed only on the record check, for want of
a row of its own in ``signoff.csv``; run 68 wrote it. (h) both sign-off runs and every own script before the
hand-off check passed; the check stopped on release 1.3's LOCK copy of the sources, which its sources defaulted to
and which only ``make signoff`` writes (``doc/release.rst``, Release 1.5). (s) sign-off with ``--only slack``. (e)
failed only on the record check, whose row held the figures of the tile before its input-buffer stage (power
3.170 mW against 3.241 mW); run 85 wrote the row again.

Runs 11 to 15 set the tile's port budgets from flat timing of run 8's layout, closed the tile to them and rebuilt
the top on it. Runs 12 and 14 failed the budget check, and the top's layout is held to the budgets since run 15.

Runs 16 and 17 are the whole sign-offs, with ``--record``, of both levels as built by ``make tile top handoff`` at
the default thread counts (8 for the tile, 6 for the top) from commit 0a99c0d, which holds every change of runs 10
to 15 and the hand-off views. Both gave SIGNOFF PASS. Run 15 was built at 4 threads, so its top differs in detail
from run 17's, and the budget check passes on both.

Run 18 rebuilt both levels from a clean clone of commit 95c5bd9 with ``make signoff`` in 53.5 minutes on 8 threads.
The final DEFs of both levels and the top's GDS came out byte for byte equal to those of runs 16 and 17, both levels
gave SIGNOFF PASS with the record check holding them to runs 16 and 17, every own script passed, and no committed
file changed. Runs 19 and 20 are ``signoff run --release`` of each level on run 18's layouts. These are the runs of
release 1.0 (``doc/release.rst``).

The RTL was frozen at commit 536a5e4, after the tile's first whole sign-off and the top's first whole run called for
no RTL change. Runs 3 to 8 are on that RTL, and coverage joined the landing check then.

Run 9 rebuilt both levels from a clean clone of commit dbf96c6 with ``make signoff`` in 64.5 minutes on 8 threads.
The tile's and the top's final DEFs came out byte for byte equal to those of runs 7 and 8, both levels gave SIGNOFF
PASS with their figures within the recorded ones, every own script passed, and no committed file changed: the
pictures and the power table were written again identically.

Runs 21 to 27 rebuilt the top for release 1.1, which holds the view still at tiles with no instruction. Each was
routed and measured with the power script against the plan's table, and run 27 met it (``power_recovery.rst``). The
tile's layout is release 1.0's in every run: its final DEF and GDS are byte for byte those of runs 16 to 18. Run 28
is the tile's whole sign-off on the new top RTL with its power on ``u_tile_4`` in the 15-byte run, and run 29 the
top's on run 27's layout, both with ``--record``. Run 30 is four further draws of the top's DRC windows on the same
layout (``top_drc_draws.rst``).

Run 31 rebuilt both levels from a clean clone of commit 7aa33ad with ``make signoff`` in 59.2 minutes on 8 threads.
The tile's final DEF and GDS came out byte for byte equal to release 1.0's, and the top's to those of runs 27 and 29.
Both levels gave SIGNOFF PASS with the record check holding them to runs 28 and 29, every own script passed, and no
committed file changed. Runs 32 and 33 are ``signoff run --release`` of each level on run 31's layouts. These are
the runs of release 1.1 (``doc/release.rst``).

Runs 34 and 35 are the whole sign-off of both levels of release 1.2, with ``--record``, on release 1.1's routed
databases with the spare groups added (``spare_insertion.rst``). Earlier whole runs on earlier placements of the
spares passed too and are described there. Run 36 is four further draws of the top's DRC windows on run 35's layout
(``top_drc_draws.rst``).

Run 37 rebuilt both levels from a clean clone of commit bdbf5a5 with ``make signoff`` in 62 minutes on 8 threads.
The final DEFs and GDS of both levels came out byte for byte equal to those of runs 34 and 35, both levels gave
SIGNOFF PASS with the record check holding them to runs 34 and 35, every own script passed, and no committed file
changed. Runs 38 and 39 are ``signoff run --release`` of each level on run 37's layouts, and runs 40 and 41 the
rehearsal's sign-off (``make eco``) on them. These are the runs of release 1.2 (``doc/release.rst``).

Runs 42 to 44 build release 1.3's change, the LOCK rule, on release 1.2's layouts in the working build
(``lock_undefined.rst``): run 42 is the change's testbench and cases on release 1.2's RTL, which fail as they must,
run 43 the tile's change and run 44 the top on it, with ``--record`` under the top change's own name. The top's
frozen check and the goals on its figures stand open as tool rows, because its DEF equals release 1.2's.

Run 45 rebuilt release 1.2's base and then the change from a clean clone of commit 28221d9 with ``make signoff`` in
58 minutes on 8 threads. The base's final DEFs and GDS equal release 1.2's byte for byte and the change's those of
runs 43 and 44, the tile gave SIGNOFF PASS and the top SIGNOFF OPEN on the two tool rows, every own script passed,
and no committed file changed. Runs 46 and 47 are ``signoff run --release`` of the change's configurations, and run 48
release 1.2's own sign-off (``make signoff-base``) on the same clone. These are the runs of release 1.3
(``doc/release.rst``).

Runs 49 to 61 build the 1 GHz grade in the working build (``grade_1ghz.rst``). Run 62 is ``make signoff`` from a
clean clone of commit 24a777f, 127 minutes on 8 threads: release 1.2's base and release 1.3's change first, whose
DEFs and GDS equal run 45's byte for byte, then the 1 GHz grade, whose DEFs and GDS equal those of runs 58 and 59. The
tiles gave SIGNOFF PASS, the 900 MHz top SIGNOFF OPEN on its two tool rows and the grade's top SIGNOFF PASS; every own
script passed on both products and no committed file changed. Runs 63 and 64 are ``signoff run --release`` of the
grade's configurations, and run 65 release 1.2's own sign-off on the same clone. These are the runs of release 1.4
(``doc/release.rst``).

Runs 66 to 68 sign off release 1.5's top change, ``reset_config``, on both products in the working build
(``reset_config.rst``): run 66 the 900 MHz top, which passed every check but the record, and runs 67 and 68 both
tops with ``--record``. Run 69 is ``make signoff`` from a clean clone of commit a2ffadd: release 1.2's base, release
1.3's tile change and release 1.4's grade rebuilt on the way, with the DEFs and GDS of runs 45 and 62 byte for byte,
each product's tile signed off again by its released configuration, and both changed tops signed off, with every own
script on both products. Runs 70 to 73 are ``signoff run --release`` of those four configurations. That clone was
lost with its machine before release 1.2's own sign-off had run on it. Run 74 is ``make signoff-base`` alone in a new
clean clone of a2ffadd: both sign-off runs passed, and it stopped at the hand-off check of release 1.2's set (h).
Run 75 is ``make signoff`` on that clone, whose DEFs and GDS equal run 69's byte for byte, stopped in the grade's
own scripts after its tile budgets, and run 76 release 1.2's own sign-off after it on the same clone, as runs 48 and
65 were. These are the runs of release 1.5
(``doc/release.rst``).

Runs 77 to 79 are on main after the release (``doc/release.rst``, After the release). Run 77 tries release 1.3's
own top configuration's two ``tool:`` rows again with ``--only frozen,goals``; the frozen check still stops, and the
goals' figures are unmeasured. Run 78 is ``make signoff-base`` alone in an empty clean clone of commit 0725c85,
which carries the fix of run 74's hand-off check: exit 0, with the base's DEFs and GDS of run 69 byte for byte.
Run 79 is ``make signoff`` on the same clone, with the mended stack check, and every DEF and GDS of run 69 byte for
byte: the four SIGNOFF PASS lines and every own script of both products passed, exit 0, 194 minutes.

Runs 80 to 90 are the decode rules (``decode_rules.rst``). Runs 80 to 82 were made on a machine that was replaced
before their work landed. Run 83 is a clean clone of commit 35581d5: the 900 MHz product passed every step and the
grade's top failed by 1.68 ps. Runs 84 and 85 take the grade's new tile through its input-buffer stage in the working
build. Run 86 is ``make signoff`` from a clean clone of commit 5a4d350, runs 87 to 90 are ``signoff run
--release`` of its four new configurations, and run 91 is ``make signoff-base`` on the same clone. These are the
runs of release 1.6 (``doc/release.rst``).

Records
-------

* ``first_synthesis.rst``: first synthesis, the fast-path depth and the tile's size against the plan.
* ``mutants.rst``: mutant survivors in the prefix scan and the tile's root gate, and the tests that caught them.
* ``tile_layout.rst``: runs 1, 3, 4, 7, 11, 13 and 16, the tile's outline, clock tree, IR fix, sign-off, port budgets
  and final whole sign-off.
* ``top_layout.rst``: runs 2, 5, 6, 8, 10, 12, 14, 15 and 17, the top's floorplan, congestion, grid, sign-off, supply
  pins, the tile's port budgets and final whole sign-off, and ``scan_en`` timed in shift at both levels.
* ``handoff_timing.rst``: the hand-off models and plain constraints, their derate, correlation and checks.
* ``power_recovery.rst``: runs 21 to 27, view isolation against the release 1.1 table, the cause of each miss and
  the fix that followed.
* ``top_drc_draws.rst``: runs 30 and 36, further draws of the top's DRC windows on the layouts of releases 1.1 and
  1.2.
* ``spare_insertion.rst``: runs 34 and 35, the spare groups on the routed levels, their attempts and figures.
* ``eco_rehearsal.rst``: runs 40 and 41, the rehearsal of a metal-only change through both levels.
* ``grade_1ghz.rst``: runs 49 to 61, the 1 GHz grade: the gap table of release 1.3's layouts at 1.000 ns, each
  closure run with its class, cause, fix and figures, and the classes closed.
* ``1ghz/``: the 1 GHz grade's power tables (``power_workloads.txt``), drop maps, power report (``power_ir.txt``) and
  pictures of its routed levels, from ``make grade-checks``, ``make grade-report-runs`` and ``make grade-pictures``.
* ``lock_undefined.rst``: runs 42 to 44, release 1.3's LOCK rule as a metal-only change: its cases on release 1.2's
  RTL, the tile's change and the top on it, the mask list and the figures before and after.
* ``power_workloads.txt``: tile power of all eight instances in both workload runs, and the idle ratio.
* ``power_basis.rst``: where each power and mutant figure comes from, and why the tile's sign-off power is below the
  power script's (runs 7 and 8; the same holds for runs 16 and 17 at 3.022 and 3.081 mW).
* ``power_ir.txt``, ``ir_tile_VDD.png``, ``ir_tile_VSS.png``, ``ir_top_VDD.png``, ``ir_top_VSS.png``: the power
  report (``make power-report``) and its drop maps at sign-off power, from runs 16 and 17 and the power scripts on
  the same layouts.
* ``dec_tile_signoff.txt``, ``dec_top_signoff.txt``: excerpts of the reports of runs 34 and 35.
* ``1ghz/dec_tile_1ghz_signoff.txt``, ``1ghz/dec_top_1ghz_signoff.txt``: excerpts of the reports of the grade's
  sign-off in run 62 (``tests/signoff_excerpt.py``).
* ``lock_undefined_tile_signoff.txt``, ``lock_undefined_top_signoff.txt``: excerpts of the reports of the change's
  sign-off in run 45.
* ``reset_config.rst``: runs 66 to 68, release 1.5's top change on both products: routing within M4, the taps, the
  nets routed, the function checks and the planted faults.
* ``reset_config/``: excerpts of the reports of both changed tops' sign-off in run 69, the power reports, the mask
  lists and the nets' slack of both products.
* ``decode_rules.rst``: runs 80 to 91, the decode rules in a new tile of each product: why not a metal-only change,
  the grade top's miss and its cause, the input-buffer stage and the release runs.
* ``decode_rules/``: excerpts of the reports of both products' new tiles and tops in run 86 and pictures of both new
  routed tiles.
* ``signoff.csv``: the figures that ``record`` holds later runs to, from runs 34 and 35 for the base and the tile's
  change, from run 44 for the top's change under its own name, from runs 60 and 61 for the 1 GHz grade, and from
  runs 67 and 68 for both products' tops with ``reset_config``, and from run 83 (900 MHz) and run 85 (1 GHz grade)
  for the decode rules' tiles and tops, which run 86 wrote again.
