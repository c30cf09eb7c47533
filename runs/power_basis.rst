Bases of the power and mutant figures
=====================================

The README gave the block's virus power as 40.24 mW in the idle ratio and 42.23 mW at the top's sign-off, and the
heaviest tile as 3.069 mW in ``power_workloads.txt`` and 3.007 mW at the tile's sign-off, with no basis for either
pair. It also gave mutants of 100% and 100%, while the tile's sign-off excerpt showed 17 of 20 in control logic.
These runs were made on the layouts of commit ba936da to find where each figure comes from:

* ``signoff run signoff/dec_tile.toml --only power,ir`` and the same for the top, each with its own output folder;
* ``make power``, which wrote ``power_workloads.txt`` and the script's drop maps again, unchanged;
* the power script's activity of ``u_tile_4`` in the 15-byte run, timed once with the flow's SPEF and once with the
  SPEF that the sign-off extracted;
* ``signoff run --only mutants`` of both levels.

Tile
----

The tile's sign-off takes the bench instance ``dut.u_tile_4`` in run ``test=evex15`` over 31 to 439 ns, the same
instance, run and window as the power script's heaviest entry::

    pass total: 3.007 mW on the run test=evex15, mode func, corner TT
    note: activity comes from a run without cell delays, so glitch power is left out
    note: activity is counted from 31 to 439 ns of the run's 492.729

The internal power agrees to four digits, and the switching power does not:

========================================  ===========  ============  ========
``u_tile_4``, evex15, 31 to 439 ns, TT    internal mW  switching mW  total mW
========================================  ===========  ============  ========
power script, flow's SPEF                 1.521        1.547         3.069
power script, sign-off's SPEF             1.521        1.485         3.007
sign-off                                  1.521        1.485         3.007
========================================  ===========  ============  ========

The toggles are therefore the same, and the whole difference lies in the load capacitance. The flow's SPEF of the
tile (``build/tile/dec_tile.spef``) holds 8.56 pF of net capacitance, the sign-off's extraction of the same layout
7.82 pF. The tile's drop stays signed off at 3.007 mW, because that is the heaviest workload on the sign-off's own
parasitics. At the script's 3.069 mW its drop map gives 0.204% on VDD and 0.205% on VSS, against 0.201% and 0.199%
at sign-off and a limit of 0.6%.

Top
---

The top's sign-off takes every cell of the top in run ``test=virus`` over 31 to 882 ns, and counts each of the eight
tiles at the 3.007 mW of the tile's own whole run: 18.18 mW of its own and 24.05 mW of tiles, 42.23 mW in all. The
power script's virus run times every cell of both levels with their real activity: 18.34 mW of the top's own and
21.90 mW of tiles, whose instances draw 2.49 to 2.80 mW. The sign-off figure therefore bounds the virus run from
above, and the drop is signed off at it. The idle ratio is taken against the virus run (0.332 of 40.24 mW, 0.83%),
so that both powers come from one script on one basis.

The top's ``--only power,ir`` run found no whole tile run in its build folder and counted the tiles at nothing::

    pass total: 18.18 mW on the run test=virus, mode func, corner TT
    note: the power of dec_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    pass drop/VDD: 0.73586 % (at most 1.8), 5.15 mV at clkbuf_leaf_2__05410_ (8.802, 66.69)
    pass drop/VSS: 0.93086 % (at most 1.8), 6.52 mV at input11550 (1.323, 30.78)

The sign-off passes such a run. The power report refuses it, and its figures for the hand-off come from the whole
runs of both levels at commit ba936da, whose inputs it compares with the checkout.

Mutants
-------

The tile's configuration adds the tile bench (``tb/dec_tile_tb.sv``) as an extra bench, which counts for mutants
except at a release. The excerpt's 17 of 20 came from the tile's first whole run, before that bench existed.

=====  =================================  ==================  =========================================
level  run                                all                 control logic
=====  =================================  ==================  =========================================
tile   ``--only mutants``                 100%, 30 of 30      100%, 20 of 20
tile   the same run's note, design's      100.0%              85.0%
       bench alone (binds at a release)
top    ``--only mutants``                 100%, 30 of 30      100%, 20 of 20
=====  =================================  ==================  =========================================

The top has no extra bench, so a release gives it the same figures. A release run was not made here, because
``--release`` takes no ``--only``: the tile's figure at a release is the sign-off's own note of the run above.

README figures
--------------

=====================================  ==========================  ==========================================
figure                                 before                      after
=====================================  ==========================  ==========================================
IR drop of both levels at 1.25 times   1.99%                       1.81% VDD, 1.99% VSS
mutants                                100%, 100%                  tile 100%, 100% with its bench and 100%,
                                                                   85% without it; top 100%, 100%
power figures                          no run or basis             run, window, corner, netlist and activity
                                                                   of each
=====================================  ==========================  ==========================================

No sign-off setting was changed, and no whole sign-off was run for this record.
