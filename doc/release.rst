Release 1.0
===========

Crediton-DEC 1.0 is the prefix-merge and operand-field extraction stage of an 8-wide x86 decoder, delivered to chip
integration as the hard block ``dec_top`` with its eight ``dec_tile`` instances, in ASAP7 at 900 MHz. The release
runs were made on commit 95c5bd9. The tagged commit, ``v1.0``, adds to it only this document, the README's status,
the record of the release runs in ``runs/README.rst``, and the power report and drop maps of run 18 in ``runs/``.

Hand-off set
------------

``make handoff`` writes the set into ``build/handoff/`` from a clean checkout, and ``make handoff-check`` checks it.
The integration notes describe each view.

==================  ==================================================================================
view                files
==================  ==================================================================================
layout streams      ``dec_top.gds`` (tiles merged in), ``dec_tile.gds``
abstracts           ``dec_top.lef`` (12 supply pins on M9 at the bumps), ``dec_tile.lef``
timing models       ``dec_top_{SS,TT,FF}.lib``, ``dec_tile_{SS,TT,FF}.lib``, both modes, 5% derate in the
                    check arcs
netlists            ``dec_top.v`` (with ``VDD`` and ``VSS`` ports), ``dec_tile.v``
parasitics          ``dec_top.spef``, ``dec_tile.spef``
constraints         plain SDC for each level, mode (``func``, ``shift``) and corner
power and drop      ``power/power_ir.txt`` and the drop maps of VDD and VSS of both levels
==================  ==================================================================================

Release runs
------------

These ran from a clean clone of commit 95c5bd9 on 8 threads. Runs 19 and 20 followed one another once run 18's
two sign-offs had ended, while its own scripts ran, and the landing check ran in a second clone at the same time.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 18
     - ``make signoff``: both levels from the sources, the whole sign-off of each in turn, then the project's own scripts
     - 53.5 minutes. The tile's and the top's final DEFs and the top's GDS equal those of runs 16 and 17 byte for byte. SIGNOFF PASS for ``dec_tile`` and then for ``dec_top``, their figures within those recorded in ``runs/signoff.csv``. Every own script passed: floorplan and scan checks, scan shift of all 56 chains, four-state runs, power of both levels, SLVT share, flat timing, tile budgets, the hand-off check and the power report. No committed file changed.
   * - 19
     - ``signoff run signoff/dec_tile.toml --release`` on run 18's layout
     - SIGNOFF PASS dec_tile: 28 passed
   * - 20
     - ``signoff run signoff/dec_top.toml --release`` on run 18's layout
     - SIGNOFF PASS dec_top: 30 passed
   * - CI
     - ``.ci/run`` in a second clean clone, with an empty home directory
     - 9 passed, 0 failed, in 297 s

The hand-off set of run 18 is the release's. Its power report (``runs/power_ir.txt``) names commit 95c5bd9 and
gives the same figures as on the layouts of runs 16 and 17.

Closed
------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - result
     - runs
   * - sign-off of ``dec_tile``
     - SIGNOFF PASS, also with ``--release``
     - runs 16, 18 and 19
   * - sign-off of ``dec_top``
     - SIGNOFF PASS, also with ``--release``
     - runs 17, 18 and 20
   * - setup at SS, hold at FF
     - tile +16.5 and +1.3 ps, top +69.4 and +11.2 ps
     - runs 16 and 17
   * - flat timing, both modes
     - setup +42.8 ps at SS, hold +36.9 ps at SS and +12.6 ps at FF
     - flat timing script, run 18
   * - tile port budgets in the routed block
     - every pin of the eight tiles within budget at SS and FF
     - ``make tile-budgets``, run 18
   * - ``scan_en`` in shift
     - setup +3,808 ps at the tile and +4,028 ps at the top, 8,930 test enables timed flat
     - runs 16 to 18
   * - static drop at sign-off power
     - tile 0.249% (limit 0.6%), top 1.404% (limit 1.8%)
     - runs 16 and 17
   * - both levels at 1.25 times virus power
     - 1.854% on VDD, 2.044% on VSS (limit 3%)
     - ``make power-report``, run 18
   * - idle power
     - 0.92% of virus power (limit 15%)
     - ``make power-top``, run 18
   * - SLVT share
     - block 4.24% (limit 35%)
     - ``make power-report``, run 18
   * - floorplan targets and locked outlines
     - met
     - floorplan check, runs 16 and 17
   * - scan
     - 56 chains of at most 171 flops, each shifted through
     - scan shift script, run 18
   * - supply pins
     - 12 on M9 at the bumps, in the LEF, GDS, netlist and LVS
     - run 17, ``make handoff-check``
   * - hand-off views
     - plain constraints of both modes and both-mode models with the 5% derate, within 3 ps of the netlists
     - ``make handoff-check``, run 18

The findings of the last read of the design (F1 to F6 in the design review) are closed by the runs named there.

Open
----

No check fails and the pending list of the sign-off is empty. These items are known and stay open, each with its
reason.

* The tile's hold slack at FF is +1.3 ps, on ``scan_in[2]``, bound only by the scan inputs' budget of -20 ps. In the
  routed block the same pins have at least 22 ps more, and flat hold is +12.6 ps.
* The block is 72,541 placed cells against the plan's 189,000, because the tile came out at 5,267 cells and not
  22,000. Nothing was added to reach a size. The die and bump map follow from the real tile.
* The spine's M4 and M6 tracks are 71 to 90% used over the first two tile columns, above the plan's half. The top
  routes with no overflow.
* In the 15-byte run, tiles with no instruction still draw power because the broadcast view toggles their aligner
  logic. The idle target is met because the view stops in idle.
* The tile's sign-off power (3.022 mW) is below the power script's (3.081 mW), because sign-off extracts about 9% less
  net capacitance than the flow's SPEF that the script reads. At 3.081 mW the drop is 0.253%, under the 0.6% limit.
* The top's LEF covers every layer up to M9 with obstructions, the supply pads included. The tile's netlist has no
  supply ports.
* The kit has no LVS deck (metal and vias are traced to the cells' pins), and the top's DRC deck runs on 56 of the
  die's 280 windows.
* No mode times a capture at the functional clock right after shift.
* The tile's root-gate mutants are caught by the tile's own bench, which does not bind at a release. By the design's
  bench alone the tile's control mutants are 85% caught, above the 70% bar.
