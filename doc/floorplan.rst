Floorplan, clocking and power grid
==================================

The block is eight hardened tiles in two rows of four around a central spine. The north row is placed R0 and the
south row MX, so every tile's functional pins face the spine. The spine holds the top's own logic: S0, slot
assignment and S1 at its west end beside the ``pd_`` pins, and each slot's output stage beside its tile's ``rec_``
pins. The sizes below were derived from the real tile, not from the plan's estimate of 22,000 cells a tile, which
the design is far below (see the run record of the first synthesis).

Tile
----

Outline
~~~~~~~

The tile's outline comes from a trial layout with scan flops, the clock tree and repair in. Its cell area grew from
531.2 um2 at synthesis (4,026 cells) to 583 um2 with scan flops and taps, 669 um2 placed, 675 um2 after the clock tree
and 679 um2 routed. For 52% utilization (cells and taps over the core, fill and decap aside) the core takes
679 / 0.52 = 1,306 um2. At 2.5 to 1 this is 85 rows of 1,063 sites, a core of 57.402 x 22.950 um (2.501 to 1), and with
a margin of 1.08 um a die of 59.562 x 25.110 um. The routed tile sat at 51.5% in run 7. The final tile of run 16 is
at 52.4% (floorplan check), because the port budgets below added hold buffers at its record pins. Release 1.2's
eight spare groups (ECO document) take it to 53.3% (run 34).

Pins
~~~~

The 805 functional pins (``win_bytes``, ``slot_``, ``ctl_advance``, ``rst_n``, ``clk`` and ``rec_``) lie on the south
edge in the tile's own frame, ``win_bytes`` in byte order along the edge, the slot fields, the control pins and
``clk`` near the middle, and the record in bit order. Only alternating M3 and M5 pins fit them on 57 um. The nine scan
pins lie on the west edge. Signals route on M1 to M6.

Placement
~~~~~~~~~

No region of the tile is fenced. The aligner's inputs and the record's outputs are all on the south edge, and the
placer draws those stages towards it. In run 16's tile the registers of the record sit 5.5 um from the die's south
edge on average, the aligner's 11.5 um, the format lookup's 12.2 um and the prefix scan's 16.1 um. Chains are
stitched by location after global placement: four chains of 150 flops, each ending at the west edge.

Clock
~~~~~

The root clock gate (ICGx4) stands 1.45 um from the ``clk`` pin. It drives four BUFx12 trunk buffers, each at the
centre of a quarter of the registers, so that the first level of buffers does not cluster at the gate, where the plan
expects an IR hot spot. The tree below them is built with a skew bound of 20 ps. In run 16 the insertion delay is 109
to 134 ps at SS and 61 to 76 ps at FF with the derates (the flow's report of the final tile), and sign-off gives a
mean arrival of 120.4 ps at SS with 3.5 ps of skew.

Port budgets
~~~~~~~~~~~~

Each tile input has a latest arrival and each output a latest required time, both counted from the mean clock arrival
at the tile's own registers, which is how the sign-off command's helper places the SDC's delays. The budgets are taken
from flat timing of the routed block, with every tile's own netlist and parasitics, by ``make tile-budgets``. It times
every pin of all eight instances at the cell just inside it, the port buffer's input for an input and the output
buffer's output for an output, so the tile's own short wire from the pin is counted against the top. For an input the
budget taken is the latest arrival less that instance's mean clock arrival. For an output it is the mean plus the
period, less the setup uncertainty and the earliest required time. At FF the same script takes the earliest arrival
less the mean for an input, and the mean plus the hold uncertainty less the latest hold requirement for an output.
Neither may fall below the ``-min`` budget.

The ``-max`` budgets are the worst figures of run 8's routed block at SS over all eight instances, with a margin of
60 ps, rounded up to 5 ps. The margin gives the top's layout room to move between builds, and the layout is held
10 ps inside each budget (see Tile budgets under Top). The last column is the worst figure on the final layouts, from
the budget check of runs 16 and 17 (``make tile-budgets``).

===========================  ============================  ========  ======  ======  ===========
group                        worst instance and pin        run 8     margin  budget  runs 16, 17
===========================  ============================  ========  ======  ======  ===========
``win_bytes``                u_tile_7, ``win_bytes[569]``  624.3 ps  60 ps   685 ps  571.6 ps
``slot_*``                   u_tile_3, ``slot_cfg[0]``     618.4 ps  60 ps   680 ps  471.5 ps
``ctl_advance``, ``rst_n``   u_tile_4, ``rst_n``           620.3 ps  60 ps   685 ps  501.0 ps
``rec_valid``, ``rec_data``  u_tile_5, ``rec_valid``       328.8 ps  60 ps   390 ps  302.2 ps
``scan_in``                  u_tile_7, ``scan_in[1]``      841.1 ps  60 ps   905 ps  790.1 ps
``scan_out``                 u_tile_3, ``scan_out[1]``     772.7 ps  60 ps   835 ps  717.4 ps
===========================  ============================  ========  ======  ======  ===========

On the final layouts the record leaves the least, 87.8 ps at ``u_tile_4``'s ``rec_valid``.

The ``-min`` budgets stay at 0 wherever run 8's figure at FF lies more than 25 ps above 0. Elsewhere they are the
figure less 25 ps, rounded down to 5 ps. The record's is the one that binds. The output stage's registers and clock
gates in the spine are clocked later than the tile's registers, so the record must hold for 50 ps past the tile's mean
clock arrival. Run 16's tile meets it with 186 hold buffers at its record pins, of 213 in all.

===========================  ============================  ========  ======  ======  ===========
group                        worst instance and pin        run 8     margin  budget  runs 16, 17
===========================  ============================  ========  ======  ======  ===========
``win_bytes``                u_tile_0, ``win_bytes[407]``  42.3 ps   25 ps   0       34.9 ps
``slot_*``                   u_tile_4, ``slot_cfg[2]``     50.8 ps   25 ps   0       37.1 ps
``ctl_advance``, ``rst_n``   u_tile_5, ``ctl_advance``     119.4 ps  25 ps   0       88.0 ps
``rec_valid``, ``rec_data``  u_tile_4, ``rec_data[133]``   -24.9 ps  25 ps   -50 ps  -14.5 ps
``scan_in``                  u_tile_0, ``scan_in[0]``      8.7 ps    25 ps   -20 ps  -2.4 ps
``scan_out``                 u_tile_4, ``scan_out[3]``     21.1 ps   25 ps   -5 ps   32.4 ps
===========================  ============================  ========  ======  ======  ===========

On the final layouts the scan inputs leave the least, 17.6 ps at ``u_tile_4``'s ``scan_in[3]``. The tile's own
sign-off meets the scan inputs' budget of -20 ps with 1.3 ps to spare (run 16), which is thin. Flat timing of the
final layouts gives every tile scan input at least +22.0 ps of hold slack, because the top delivers them later than
the budget allows (Tile layout and its sign-off, Final whole sign-off).

The scan pins have budgets of their own because the chains stay wired in functional mode and each tile's chains run
to and from the top's scan ports on the west edge, so the east tiles see the longest wires.

Power grid
~~~~~~~~~~

The grid was sized on the first layout's virus power at TT, 2.593 mW (run 4), about 3.7 mA a rail. The tile's
share of the drop is 0.6% of 0.7 V (4.2 mV). M1 and M2 rails of 0.018 um run on every row edge. M5 straps of 0.12 um
and M6 straps of 0.288 um run at a 5.4 um pitch, and the M6 straps are the tile's supply pins, where the top feeds it.
By estimate a 5.4 um rail span drops about 0.15 mV, the M5 straps about 0.2 mV and the via stacks about 0.3 mV. The
first layout measured 1.70 mV (0.24%), midway between M5 straps in the south band of port buffers and aligner cells,
with about 0.8 mV in the rail span. Each M5 strap therefore has a local twin half a pitch east over that band, from
the rails to its net's second M6 strap, which brought the drop to 1.36 mV (0.19%) on VDD and 1.33 mV on VSS.

The tile is signed off at the power of its heaviest instance (``u_tile_4`` in the 15-byte run). In the final tile's
sign-off (run 16) that is 3.022 mW over the run's steady window, and the drop is 1.74 mV (0.249%) on VDD and
1.62 mV (0.231%) on VSS, both at the leaf clock buffer ``clkbuf_leaf_2_clock_trunk_2`` (36.8, 14.9 um). Run 7 gave
0.201% and 0.199% at 3.007 mW on the layout before the port budgets. The drop rose by about 0.05 points at almost
the same power, and its cause has not been analysed. ``make power-tile`` on the final tile, with the flow's
extraction, gives 3.081 mW for the same instance and run and a drop of 0.253% and 0.235%. In release 1.1 an empty
slot's fields hold, so the same instance draws less: 2.830 mW at the tile's sign-off (run 28), with a drop of 0.251%
on VDD and 0.233% on VSS at the same buffer, and 2.886 mW in ``make power-tile``.

Top
---

Die
~~~

The spine's height is set by wiring. From S1 about 762 east-west signals (624 view bits, eight sets of slot fields
and control) run its length. M4 and M6 give 36.5 tracks per um together, so at half use the signals take 41.9 um, and
with two keep-outs of 1.08 um the spine is 44.04 um. Tile columns are 9.99 um apart, and the first column is 5.04 um
from the west die edge so that the tiles' west scan pins can be reached. The die is 275.832 x 98.820 um. The
spine and the strips beside the tiles hold 38 spare groups (ECO document).

=========  ======  ===================  ==========================
tile       orient  lower left (um)      upper right (um)
=========  ======  ===================  ==========================
u_tile_0   R0      5.040, 71.328        64.602, 96.438
u_tile_1   R0      74.592, 71.328       134.154, 96.438
u_tile_2   R0      144.144, 71.328      203.706, 96.438
u_tile_3   R0      213.696, 71.328      273.258, 96.438
u_tile_4   MX      5.040, 2.178         64.602, 27.288
u_tile_5   MX      74.592, 2.178        134.154, 27.288
u_tile_6   MX      144.144, 2.178       203.706, 27.288
u_tile_7   MX      213.696, 2.178       273.258, 27.288
=========  ======  ===================  ==========================

Pins
~~~~

The ``pd_`` pins and ``rst_n`` enter at the spine's west end on M4 and M6. Slot k's ``uop_`` pins lie on the die edge
beyond tile k, north for the north row and south for the south row, and are reached over the tile on M7. ``clk`` enters
at the middle of the north edge and reaches the spine through the central channel. The scan ports lie on the west edge
beside their tile row. Signals route up to M7. M8 and M9 carry power only.

Clock
~~~~~

The top's tree is rooted in the spine and balances the top's registers against the tiles' registers, taking each
tile's internal insertion delay from its timing view. Flat timing of the final layouts (run 27, with the tile of
release 1.0), with each tile's own parasitics, gives the clock at the top's 4,134 registers at 222.8 to 273.1 ps at
SS and at the tiles' 4,800 registers at 213.7 to 258.5 ps, 13.1 ps earlier on average and 59.4 ps apart at most. The
block's flat setup slack at SS is +42.8 ps and its hold slack at FF +10.5 ps. In release 1.0 the tiles' registers
were 5.0 ps later than the top's. Run 25 moved them back with a buffer at each tile's clock pin, which did not change
the block's power, and the step was not kept (``runs/power_recovery.rst``).

Tile budgets
~~~~~~~~~~~~

The top's layout reads the tile's slow view with one more arc at every budgeted tile pin, written by
``flow/top/budget_view.tcl``: a setup check at an input and a clock-to-output delay at an output, placed from the
tile's budgets and its mean clock arrival so that a path meets the arc exactly when it meets the budget with 10 ps to
spare. The 10 ps cover the clock path credit that the layout's timer takes and the budget check does not. The timer
checks both arcs at a pin, and hold still sees only the view's own arcs. Without them the layout sees only the tile's
own paths, and the top's arrivals at the tile pins move freely within the tile's slack from one build to the next.
Sign-off, flat timing and the hand-off views use the tile's own views.

View isolation
~~~~~~~~~~~~~~

Tiles 5 to 7 take their view through 624 isolation gates each (specification, View isolation). The gates stand in
the spine beside the tile's pin edge, each level with the pin that it drives, so that the view's buffering ends at
the gate and the gate drives only a short stub into the tile. ``flow/top/isolation.tcl`` finds them by query: a gate
belongs to tile k when it drives one of the tile's ``win_bytes`` pins and one of its inputs comes, through inverters
or buffers, from the register ``iso_q[k]``. Before global placement each gate is set 1.3 um beyond the tile's 1.08 um
keep-out at its pin's x and held there, and detailed placement then legalises it. A tile with some of its view pins
gated and others not stops the flow. In run 27 every gate drives its pin directly after placement, at most 3.2 um
from it.
Each ``iso[k]`` tree is built by repair from its register in S1 to its 624 gates. The tile budgets
hold these pins like the others, and ``make tile-budgets`` times the gated view and ``iso[k]`` at every pin.

Setup repair after the tree and after global routing changes only the cells of failing paths. In the first layout
with isolation, repair sized every cell at once after the tree and upsized the broadcast's trunk buffers on paths
that met, which alone cost about 1.2 mW in the virus (run 21 in the table of runs).

Power grid
~~~~~~~~~~

Bumps stand at a 48 um pitch at (24 + 48i, 24 + 48j) um from the die's lower-left corner, VDD where i + j is even and
VSS where it is odd. On this die that is six columns and two rows, six bumps of each net. Each bump lands on a 16 um
square pad of M9 on its own net, centred on the bump. The kit's deck allows M9 no wider than 2 um, so the pad is a
mesh of 1.6 um bars, a column over each of the four bump straps and five rows across them, and those bars are also
the shapes of its pin. The twelve pads are the block's supply pins (``VDD`` and ``VSS``, six each), and the supply
enters nowhere else.

Four M8 straps of 1.6 um run under every bump row and four M9 straps under every bump column, VDD and VSS in turn, so
each pad joins two M9 straps of its own net and, through their vias, two M8 straps. Under a pad the two M9 straps of
the other net are cut 1.2 um clear of its edge, together with their vias to M8, and the ends that are left are fed
from the M8 straps below them. The points where a pad's own straps cross under it are the feed points given to sign-off.

A pair of 1.6 um straps every 12 um between the bump rows and columns spreads the current: with the bump straps alone
the drop was 1.77% on each rail, at the spine's west end and the west tiles, against the top's limit of 1.8%. With
them, in the top's sign-off of release 1.1 (run 29) with every tile counted at 2.830 mW, the top's drop is 1.121% on
VDD and 1.300% on VSS, at the west tiles. Added to run 28's tile drop, the levels give 1.372% on VDD and 1.533% on
VSS at virus power, or 1.715% and 1.917% at 1.25 times against the 3% limit. Release 1.0 gave 1.85% and 2.04%
(runs 16 and 17). Run 10, which drew the pads, gave 1.21% and
1.38% with every tile at 3.007 mW (see Top layout and its sign-off, Supply pins).

M7 straps of 0.544 um at a 4.8 um pitch cross the tiles and the spine and join the tiles' M6 straps. The vias between
M6 and M7 and between M8 and M9 use a wider cut pitch than the generator's default, which breaks the kit's cut
spacing.

IR budget
~~~~~~~~~

The limit is 3% of 0.7 V per rail at 1.25 times virus power, with the levels' drops added. It is shared as 0.75% for
the tile and 2.25% for the top, which is 0.6% and 1.8% at the virus power that sign-off applies.

The 1 GHz grade
---------------

The grade (specification, Speed grades) keeps everything above that is physical: the die, the tile outline and its
pins, the tile placements and channels, the bump map, the pads and the grid at both levels, the top's pins, and the
routing layers. ``make grade-pins`` holds both levels' abstracts to release 1.3's: the same outline and every pin with
the same name, direction, layers and shapes (2,056 pins of the top, 816 of the tile). What differs is how each level
is built and the tile's port budgets.

Build
~~~~~

- Sources: release 1.2's RTL with the LOCK change's patch, in ``build/1ghz/src``, so the LOCK rule is logic in the
  base layers and takes no spare.
- Spare cells: release 1.2's plan at both levels (eight groups in the tile, 38 in the top, the same cells, ties and
  reach), placed with the design after global placement and the scan stitch, ahead of repair
  (``flow/tile/spares_early.tcl``, ``flow/top/spares_early.tcl``). They are locked, so repair and every later
  legalisation work around them, and their gates and ties are kept from sizing. The floorplan check's spare items
  pass on the grade; the tile is at 53.27% with its 104 spares (12.0 um2).
- Repair: the tile's as released. The top's setup repair after placement sizes every cell but keeps the logic as
  synthesized, since rebuilding cones of logic took the isolation gates apart; after the tree and global routing it
  changes only the cells of failing paths, as released.
- Threshold voltages: on each routed level, every SLVT cell that keeps 15 ps of setup slack with a slower twin of
  the same footprint (RVT, else LVT) takes it, so no wire moves (``flow/vt_recover.tcl``). SLVT stays on the cells
  where that margin binds. The last hold misses are then mended the same way: the end's register takes the twin that
  gives it the most hold, and cells of the data path take slower twins, each only where its own setup margin and the
  design's worst setup slack hold.
- Routing: the top's final stage routes the nets of the detailed router's last markers again with every other net
  held, and stops if any marker is left.

Port budgets
~~~~~~~~~~~~

The grade's tile budgets come by the released method and margins (Port budgets above) from the grade's first routed
top at 1.000 ns, run 55 in ``runs/README.rst``: the worst figure over the eight tiles, plus 60 ps for setup rounded
up to 5 ps, and less 25 ps for hold rounded down to 5 ps, a hold budget staying at 0 where the figure lies more than
25 ps above 0. That top was built on a tile whose budgets came the same way from release 1.3's layouts timed at
1.000 ns (runs 49 and 50). The last column is the worst figure on the grade's final layouts (``make tile-budgets``).

===========================  ============================  ========  ======  ======  ===========
group, setup at SS           worst instance and pin        run 55    margin  budget  final
===========================  ============================  ========  ======  ======  ===========
``win_bytes``                u_tile_7, ``win_bytes[610]``  639.0 ps  60 ps   700 ps  664.1 ps
``slot_*``                   u_tile_3, ``slot_start[6]``   404.6 ps  60 ps   465 ps  368.0 ps
``ctl_advance``, ``rst_n``   u_tile_3, ``ctl_advance``     600.4 ps  60 ps   665 ps  622.9 ps
``rec_valid``, ``rec_data``  u_tile_0, ``rec_valid``       285.8 ps  60 ps   350 ps  308.9 ps
``scan_in``                  u_tile_7, ``scan_in[0]``      797.9 ps  60 ps   860 ps  814.2 ps
``scan_out``                 u_tile_7, ``scan_out[3]``     687.2 ps  60 ps   750 ps  685.4 ps
===========================  ============================  ========  ======  ======  ===========

===========================  ============================  ========  ======  ======  ===========
group, hold at FF            worst instance and pin        run 55    margin  budget  final
===========================  ============================  ========  ======  ======  ===========
``win_bytes``                u_tile_4, ``win_bytes[149]``  43.7 ps   25 ps   0       43.2 ps
``slot_*``                   u_tile_1, ``slot_valid``      49.6 ps   25 ps   0       42.9 ps
``ctl_advance``, ``rst_n``   u_tile_0, ``rst_n``           56.6 ps   25 ps   0       74.3 ps
``rec_valid``, ``rec_data``  u_tile_2, ``rec_data[0]``     -20.2 ps  25 ps   -50 ps  -21.4 ps
``scan_in``                  u_tile_4, ``scan_in[3]``      34.3 ps   25 ps   0       10.7 ps
``scan_out``                 u_tile_0, ``scan_out[0]``     22.5 ps   25 ps   -5 ps   24.3 ps
===========================  ============================  ========  ======  ======  ===========

Against the 900 MHz budgets, the view keeps about the same budget (700 against 685 ps) in a period 111 ps shorter,
and the slot fields, whose paths fan out through the byte select, get 215 ps more inside the tile (465 against 680
ps), because the top delivers them far earlier than release 1.0's run 8 did. The scan inputs bind: their setup budget
leaves the chain heads about 10 ps at SS, and with a hold budget of 0 (900 MHz: -20 ps) the tile's hold repair could
not add its buffers without breaking setup. Four chain heads and three input buffers took other twins instead (run
58), which leaves the tile's sign-off 0.9 ps of hold at FF, from ``scan_in[3]``. Flat timing gives the block 10.7 ps of
hold at FF on the final layouts, and the top delivers the scan inputs 10.7 ps or more after the tiles' mean clock.

Clock
~~~~~

Both trees are built as released. Flat timing of the grade's final layouts gives the clock at the top's 4,134
registers at 216.7 to 268.0 ps at SS and at the tiles' 4,800 registers at 212.7 to 259.2 ps, the tiles' 7.1 ps earlier
on average: S2 closes with the tiles' registers at the top's mean within a few ps, and no skew was spent on it. The
top's S1 logic stays at the spine's west end by S0.

Drop
~~~~

On the same grid the grade's virus power is 46.99 mW by the power script (release 1.3: 41.02), 1.15 times. The tile
drops 0.219% (VDD) and 0.215% (VSS) at 3.190 mW, 37% of its share of 0.6%, and the top 1.296% and 1.483%, 72% and
82% of its 1.8%, both below the 89% at which a level gets straps and vias at its hot spot, so the grid is release
1.3's. The top's worst points lie over the west tiles (34.8, 84.1 and 34.8, 14.9 um), where release 1.3 has them. The tile's
worst point is a leaf clock buffer at (8.4, 11.6 um), as in release 1.3's sign-off; the local rise in the aligner
band that the plan expects was not measured apart from the tile's worst point.
