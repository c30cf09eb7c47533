Power recovery at tiles with no instruction
===========================================

Release 1.1 holds the view still at tiles whose slot is empty (specification, View isolation). The table of release
1.1's plan was the target, measured with the power script (``make power-top``, TT, final netlists, activity of the
testbench runs ``virus`` and ``evex15``) on each rebuilt layout against release 1.0. The tile's layout did not change
in any run: its final DEF and GDS are byte for byte those of release 1.0 (sha256 ``bd7c90e9`` and ``5b9a374b``).

===============================================  ===========  ======================  ===========  ===========
figure                                           release 1.0  limit                   run 21       run 27
===============================================  ===========  ======================  ===========  ===========
each isolated empty tile in the 15-byte run      0.838 mW     0.15 mW or less         0.004 mW     0.004 mW
block in the 15-byte run                         33.914 mW    32.414 mW or less       31.348 mW    30.533 mW
block in the virus                               40.802 mW    41.618 mW or less       42.480 mW    40.871 mW
heaviest tile instance in either run             3.081 mW     3.143 mW or less        2.834 mW     2.886 mW
===============================================  ===========  ======================  ===========  ===========

Runs 21 to 26 isolate slots 4 to 7 as the plan proposed, and run 27 isolates slots 5 to 7. Run 27 meets every row
and is the layout of release 1.1.

Run 21: slots 4 to 7, placement first
-------------------------------------

The isolation gates are placed by ``flow/top/isolation.tcl`` before global placement. At placement the power
script's estimate, on parasitics estimated from the placed top, gave the virus at 40.21 mW and the 15-byte run at
28.89 mW. The same estimate on release 1.0's placed top gives 39.06 and 32.05 mW, so the isolation added 1.14 mW in
the virus at placement, twice the plan's 0.55 mW, and the top was routed to see what routing made of it::

    isolation: u_tile_4, 624 of 624 gates drive their pin directly, farthest 3.1 um from it
    setup wns 68.5 ps, tns 0.0 ps at SS, placed
    routed: setup wns 35.6 ps, tns 0.0 ps at SS, hold wns 9.1 ps, extracted

Routed, the block drew 42.48 mW in the virus, 4.1% over release 1.0. A breakdown of the top's own power by cell
family, on both routed tops with the same virus activity, placed the difference:

==========================================  ========  ========  ===========
cells of the top                            1.0 mW    run 21    difference
==========================================  ========  ========  ===========
AND2 (2,496 isolation gates among them)     0.086     0.729     +0.643
BUFx4f to BUFx16f                           1.368     2.577     +1.209
other buffers                               10.768    10.489    -0.279
flops (32 more)                             4.575     4.667     +0.092
==========================================  ========  ========  ===========

The gates cost what the plan expected, about 0.25 uW each. The larger part was the big buffers on the broadcast's
trunk, where those that serve both tile rows grew from 325 to 726 (BUFx6f to BUFx16f). The repair after the
tree sized every cell at once: before it the worst slack was +14.6 ps at ``u_tile_7/win_bytes[91]``, under the
margin that the repair aims for, against +24.1 ps in release 1.0, and it resized 17,442 cells, 6,597 of them up
(release 1.0: 10,669 and 2,379). The gate in each path to tiles 4 to 7 had taken that slack.

Runs 22 to 26: the repair
-------------------------

Run 22 asked the repair after the tree for power recovery on top of setup repair. The router took the recovery back,
because it saved no area without costing slack. The run was stopped at routing with no power measured.

Runs 23 and 24 let setup repair change only the cells of failing paths (``tools/README.rst``), after the tree and then
also after global routing. The big buffers fell below release 1.0's count (576 against 934), and the block drew
42.28 and then 41.73 mW in the virus, 2.3% over release 1.0. The remaining cost was the gates, 0.63 mW, and about
1,300 hold buffers on scan paths at FF against 750 in release 1.0.

The tree had also left the tiles' registers 14.7 ps before the top's mean at SS (release 1.0: 3.4 ps), which takes
the same time from every S1 to S2 path. Runs 25 and 26 added a buffer at each tile's clock pin after the tree, which
brought the tiles 7.6 ps after the top's mean, with the stock repair and with the repair of failing paths. They
drew 42.79 and 41.71 mW. The balance changed the power by less than the spread between builds, and it was dropped.

=====  ================================================  ========  ======  =========  ==========
run    change                                            setup     hold    virus mW   15-byte mW
=====  ================================================  ========  ======  =========  ==========
21     slots 4 to 7, stock repair                        +35.6     +9.1    42.480     31.348
22     21, power recovery after the tree                 +17.6     +11.2   --         --
23     21, repair of failing paths after the tree        +50.7     +10.9   42.281     31.090
24     23, and after global routing                      +38.6     +11.5   41.734     30.526
25     21, tiles' clocks balanced to the top             +31.8     +10.3   42.785     31.574
26     24, tiles' clocks balanced to the top             +43.4     +11.4   41.708     30.499
27     24, slots 5 to 7                                  +32.9     +9.5    40.871     30.533
=====  ================================================  ========  ======  =========  ==========

Setup and hold are the flow's routed figures at SS, in ps.

Run 27: slots 5 to 7
--------------------

Each isolated slot costs about the same in the virus, where every slot is busy, but saves power only in the windows
that leave it empty. A group fills slots from slot 0 upwards, so slot 4 is empty only where slots 5 to 7 are empty
too, and of the four it pays back least in any workload. In the 15-byte run it holds an instruction in about a
quarter of the windows. Run 27 isolates slots 5 to 7 and keeps the repair of failing paths. It meets the table with room: the virus is
0.2% over release 1.0 and the 15-byte run 3.38 mW under it.

Slot 4 not isolated, its view pins see every window again, but its fields no longer load when it is empty, so
``u_tile_4`` in the 15-byte run fell from 3.081 to 2.886 mW and is still the heaviest tile instance. The tile's
power workload had been moved to ``u_tile_3`` in the virus (2.834 mW) for runs 21 to 26, and the power report
failed on it once slot 4 was not isolated::

    FAIL tile power workload: u_tile_3 in virus (designs/dec_tile.json and signoff/dec_tile.toml) at 2.834 mW,
        heaviest of the load runs u_tile_4 in evex15 at 2.886 mW

The workload is back on ``u_tile_4`` in the 15-byte run, and the report passes.

Timing and budgets on run 27's layout (``make flat-timing tile-budgets``)::

    PASS func slow setup: wns 42.8 ps, tns 0.0 ps
    PASS func fast hold: wns 10.5 ps, tns 0.0 ps
    WORST slow win_bytes u_tile_6  win_bytes[12]       602.3    685.0     82.7
    BUDGETS PASS slow
    BUDGETS PASS fast

Not done: the gates were not remapped to single-stage NOR2 cells, which the breakdown puts at about 40% less
internal power than the AND2 that synthesis chose, because that needs the inverted view at the gate and a second
tree for it.
