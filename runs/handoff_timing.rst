Hand-off timing models and constraints
======================================

These runs were made with ``make handoff`` and ``make handoff-check`` (4 threads) on a fresh build of both levels
at commit ba936da, whose layouts are those of runs 7 and 8. No layout and no sign-off was run again.

Cause
-----

The hand-off set shipped ``constraints/*.sdc``, which source the sign-off helper and count every port budget from
``at_mean_arrival``. Once the tree is built that resolves to a register clock pin inside the level, so outside the
project no budget could be read, and a chip that sees the level as a model has no such pin. The top's models were
written from the functional constraints, with ``scan_en`` held at 0, and gave ``scan_en`` no arc. The integration
notes said that the models carry no derate, which nothing had checked.

Two experiments settled the timing models. The tile's FF model was written once with the derates of its
constraints and once without. Its setup, hold, pulse-width and minimum-period arcs moved (``slot_start[5]`` setup
197.8 to 213.4 ps, ``rst_n`` hold 16.1 to 21.5 ps, minimum period 524.1 to 552.8 ps), while the clock-to-output
and clock tree arcs stayed exactly equal (``rec_data[0]`` 130.6 ps, clock tree 67.4 ps). So the model writer applies
``set_timing_derate`` to the check arcs only, and chip timing's own derate reaches the rest.

The tile's SS model of the layout rules was then timed in OpenSTA against the tile's netlist with its SPEF, both
under the same plain constraints. Most ports agreed within 0.5 ps, but the window inputs did not::

    dec_tile_SS.lib against the netlist: 1626 port checks, largest difference setup -7.40 ps (win_bytes[6]),
        hold -47.11 ps (win_bytes[495]), tolerance 3 ps

On the path from ``win_bytes[495]`` the router's timer gave ``_6704_`` (AO32x1, two inputs on one net) 30.2 ps of
fall delay and OpenSTA 45.2 ps. The router times inputs that carry one signal as switching together by default.
With that turned off (``tools/view_setup.tcl``) the same model agreed within 0.5 ps.

Fix
---

* ``flow/handoff_sdc.tcl`` reads each sign-off constraint file on the routed level at one corner, writes the
  constraints as the timer holds them, and folds the mean clock arrival at the registers into every port delay.
  The twelve files name only ports and clocks and are shipped in place of ``constraints/*.sdc``, which sign-off
  keeps.
* The hand-off models of both levels are written from the layout's constraints, with ``scan_en`` free, so that one
  model holds both modes. They are written with the router's timer set as sign-off's. The tile views of the tile
  rules, which every stage of the top depends on, are left as they were.
* ``tests/handoff_timing.py``, run by ``make handoff-check``, times each model against each plain file, and each
  model against its netlist and SPEF under the layout's constraints made plain, with a tolerance of 3 ps.

==========================================  ==============================  ==============================
item                                        before                          after
==========================================  ==============================  ==============================
constraints readable without the helper     no                              12 plain files, all pass
top model arcs on ``scan_en``               none                            setup and hold
tile SS model against netlist, hold         -47.11 ps (``win_bytes[495]``)  +0.14 ps (``ctl_advance``)
tile SS model against netlist, setup        -7.40 ps (``win_bytes[6]``)     -0.47 ps (``rec_data[108]``)
top SS model against flat netlist           ``scan_en`` untimed, -2.85 ps   -1.79 ps setup, -0.86 ps hold
==========================================  ==============================  ==============================

The figures of every corner at that commit were given in the integration notes, which now give those of the final
layouts (below). The mean arrival from the router's timer (tile: 121.38 ps at SS, 68.43 ps at FF) was held against the
sign-off helper in OpenROAD on the same netlist and SPEF (121.42 ps and 68.40 ps).

Bad inputs
----------

Each was a copy of ``build/handoff`` with one file changed, checked by the committed script. Every run ended in
``HANDOFF TIMING FAIL`` with exit 1.

==========================================================  =====================================================
input                                                       what the check reported
==========================================================  =====================================================
``constraints/dec_tile.func.sdc`` as ``dec_tile_SS.func``   first line does not name its generator; line 1:
                                                            source is no plain SDC command (21 faults)
``dec_top_FF.func.sdc`` with the input hold budget counted  pd_bytes setup 483.7 ps, hold -123.5 ps, and 7 more
from the clock edge (0 in place of 145.1 ps)                groups
tile SS model of the default timer setting                  largest difference setup -7.40 ps (win_bytes[6]),
                                                            hold -47.11 ps (win_bytes[495])
tile FF model written without the derates                   largest difference setup +16.30 ps (slot_start[5]),
                                                            hold +10.55 ps (win_bytes[438])
top SS model of the functional constraints, as before the   scan_en setup timed in the netlist alone
fix, on the tile model of the default setting
==========================================================  =====================================================

Not checked
-----------

The shift constraints were not compared on the netlist: with ``scan_en`` held at 1 OpenSTA passes no clock edge
through the kit's clock gate and leaves most registers untimed. The layout's constraints cover the shift paths, and
the functional constraints, compared once, gave the same figures as the layout's. A chip derate other than 5% was
not tried. The top's layout and its sign-off still read the tile views of the layout rules, whose hold arcs on the
window inputs are up to 47 ps pessimistic against OpenSTA. The generator was run on the constraints of this commit
only.

On the final layouts
--------------------

``make handoff`` and ``make handoff-check`` were run again on the layouts of runs 16 and 17, built from commit
0a99c0d. Since commit 9b8c8e0 the tile's views are written with the timer set as sign-off's, and the same files
serve the top's layout, its sign-off and the hand-off, so the 47 ps pessimism named above is gone. Both checks
passed::

    dec_tile_SS.lib against the netlist: 1626 port checks, largest difference setup -0.61 ps (rec_data[101]),
        hold -0.17 ps (rec_data[146]), tolerance 3 ps
    dec_top_TT.lib against the netlist: 4106 port checks, largest difference setup -2.10 ps (pd_end[61]),
        hold +2.03 ps (pd_end[61]), tolerance 3 ps
    dec_tile_FF.func.sdc on dec_tile_FF.lib: worst setup 103.4 ps (scan_in), hold 7.1 ps (scan_in)
    HANDOFF TIMING PASS
    HANDOFF PASS

==========================================  ==============================  ==============================
item                                        runs 7 and 8                    runs 16 and 17
==========================================  ==============================  ==============================
tile SS model against netlist, setup        -0.47 ps (``rec_data[108]``)    -0.61 ps (``rec_data[101]``)
tile SS model against netlist, hold         +0.14 ps (``ctl_advance``)      -0.17 ps (``rec_data[146]``)
top SS model against flat netlist           -1.79 ps setup, -0.86 ps hold   -1.85 ps setup, +1.86 ps hold
largest difference at any corner            1.79 ps                         2.10 ps (top TT, setup)
mean arrival folded in, tile SS / FF        121.4 / 68.4 ps                 121.6 / 68.5 ps
mean arrival folded in, top SS / FF         251.3 / 145.1 ps                246.6 / 145.7 ps
least hold slack of the plain files         17.5 ps (tile ``scan_in``, FF)  7.1 ps (tile ``scan_in``, FF)
==========================================  ==============================  ==============================

The least hold slack fell with the tile's scan input budget of -20 ps (run 13). It is the path that run 16 signs off
with 1.3 ps, which the plain file gives 5.7 ps more because it counts from the mean arrival. The derate experiment
was repeated on run 16's tile FF model, in a separate session on a copy of the layout, with the same outcome: the
check arcs moved (``slot_start[5]`` setup 131.5 to 143.7 ps, ``rst_n`` hold 18.8 to 24.1 ps, minimum period 532.7
to 562.0 ps) and the clock-to-output and clock tree arcs did not. The copy with the derates was byte for byte the
delivered model. Not repeated on the final layouts: the bad inputs, and the functional constraints in place of the
layout's in the correlation.
