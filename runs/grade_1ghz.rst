The 1 GHz grade
===============

Runs 49 to 61 build the 1 GHz grade (release 1.4) in the working build, from release 1.3's layouts timed at 1.000 ns
to the grade's whole sign-off at both levels. The grade is release 1.3's function (release 1.2's RTL with the LOCK
change's patch) built again, base layers included, on release 1.3's outline, pins, bumps and grid (specification,
Speed grades; floorplan document, The 1 GHz grade). Each run is read against the gap table of run 49. Figures are the
flow's own timer on extracted or global-route parasitics unless a run is a sign-off.

The gap (run 49)
----------------

``make gap-table`` times release 1.3's final layouts with release 1.3's constraints and the clock at 1.000 ns: the tile
alone with its own budgets, the top alone with the tile's views, and the block flat with every tile's netlist and
parasitics, setup at SS and hold at SS and FF in both modes (``tests/timing/gap.tcl``). Each failing endpoint counts
once, by its worst path, in one class: S2 across the boundary into the tile (from the tile's view, slot and control
inputs when it stands alone, or from a top register to a tile register), S1 from a top register to a top register,
S3 to S5 inside the tile, ports (the level's own ports, the tile's scan inputs and outputs among them), and hold.

=====  =====  ======  =====  =========  ===========
level  mode   corner  check  WNS (ps)   TNS (ps)
=====  =====  ======  =====  =========  ===========
tile   func   slow    setup      -99.0     -13912.2
tile   func   slow    hold        31.1          0.0
tile   func   fast    hold         1.7          0.0
tile   shift  slow    setup     3796.6          0.0
tile   shift  slow    hold        31.1          0.0
tile   shift  fast    hold        13.4          0.0
top    func   slow    setup      -60.1      -4096.8
top    func   slow    hold        32.0          0.0
top    func   fast    hold         9.7          0.0
top    shift  slow    setup     3981.5          0.0
top    shift  slow    hold        28.3          0.0
top    shift  fast    hold         9.7          0.0
flat   func   slow    setup      -74.4     -22220.8
flat   func   slow    hold        35.3          0.0
flat   func   fast    hold        10.7          0.0
flat   shift  slow    setup     3978.0          0.0
flat   shift  slow    hold        33.0          0.0
flat   shift  fast    hold        10.7          0.0
=====  =====  ======  =====  =========  ===========

=====  ======  =====  =========  ===========  =====================================================================
level  class   count  WNS (ps)   TNS (ps)     worst path
=====  ======  =====  =========  ===========  =====================================================================
tile   S2      121    -99.0      -11260.2     ``slot_start[5]`` to ``u_align.insn_bytes[80]``: 680 ps budget, then
                                              six levels of LVT AO cells in the byte select
tile   S3-S5   80     -74.3      -2256.8      ``u_align.insn_bytes[67]`` to ``u_prefix_scan.prefix[1]``
tile   ports   8      -95.0      -395.2       ``scan_in[0]`` to ``u_ctrl.valid_s5`` (SI), 905 ps budget; four scan
                                              outputs among the eight
top    S1      136    -60.1      -3812.6      ``u_broadcast.remain_q[18]`` to ``u_broadcast.iso_q[7]``
top    ports   12     -46.6      -284.1       ``uop_ready[3]`` to ``u_out_3.u_skid_gate.u_icg/ENA``
flat   S1      136    -60.1      -3812.6      as the top's
flat   S3-S5   640    -74.4      -18079.9     ``u_tile_2/u_align.insn_bytes[67]`` to ``u_tile_2/u_prefix_scan.prefix[1]``
flat   ports   13     -50.1      -328.2       ``uop_ready[3]`` to ``u_out_3.u_skid_gate.u_icg/ENA``
any    hold    0      --         --           no hold miss at any level, mode or corner (worst +1.7 ps, tile at FF)
=====  ======  =====  =========  ===========  =====================================================================

Flat, no path across the boundary misses: the top delivers the slot fields at 487 ps at most and the view at 616 ps,
far inside the tile's budgets of 680 and 685 ps, so the tile's S2 class is a miss of its budgets alone. What the block
misses itself is S1 in the top by 60 ps, S3 to S5 inside the tile by 74 ps, and the top's ``uop_ready`` input into the
output stages' clock gates by 50 ps. The plan's estimate of the ports looked only at outputs, which miss by 12 ps
(tile, ``scan_out``) and not at all (top); the binding port is the ``uop_ready`` input. Hold does not depend on the
period, and meets everywhere.

Closure runs
------------

=====  =====  ==============  ==========================================  ==============================================
run    level  class           cause                                       fix, and the result
=====  =====  ==============  ==========================================  ==============================================
50     tile   S2, S3-S5       budgets of 680 to 905 ps leave 95 to 99 ps  budgets again by the released method from run
                              too little at 1.000 ns                      49's flat block; the flow at 1.000 ns: setup
                                                                          +11.4 ps, but hold -44.1 ps at the scan
                                                                          inputs, SLVT 22.4%, utilization 53.7%
51     top    S1, ports       -102.7 ps after placement                   the stock repair after placement reached +51.8
                                                                          ps, but rebuilt cones of logic and took the
                                                                          isolation gates apart; stopped in placement
52     tile   SLVT            run 50's repair swaps many cells to SLVT    repair of failing paths only: 32.8% SLVT,
                                                                          since synthesis's SLVT and the SLVT port
                                                                          buffers stay; not kept
53     top    S1              repair of failing paths with the logic      routed -30.1 ps: 28 levels, all SLVT already,
                              kept                                        from an SDFHx1 RVT register (156 ps to QN)
                                                                          whose clock comes 48 ps after the capturing
                                                                          one's; SLVT flops alone would give -18.9 ps
54     tile   SLVT            run 50's repair leaves SLVT with slack to   threshold voltage recovery on the routed tile
                              spare                                       (15 ps margin): 16.1% SLVT, +11.4 ps
55     top    S1, ports       run 53 could not size the paths that met    repair after placement sizes every cell, logic
                                                                          kept; recovery: placed +27.0, after the tree
                                                                          +0.7, global route +8.7 (no overflow), routed
                                                                          +10.9 ps, hold +10.6 ps; flat +11.1 and +10.2
                                                                          ps; SLVT 3.5%
56     tile   S2, ports       budgets from run 55's routed top            setup +3.4 ps (the view, 700 ps), hold -3.7 ps
                                                                          at the scan inputs, whose hold repair was
                                                                          taken back for setup; sign-off timing +4.9 and
                                                                          -3.8 ps
57     top    all             run 56's tile                               routed +17.2, final +15.0, hold +9.8 ps; flat
                                                                          +15.6 and +8.2 ps; every tile pin inside the
                                                                          budgets
58     tile   hold            the chain heads' SI hold at FF against a    the register and cells of each failing end's
                              budget of 0, with 8 to 15 ps of setup       path take other twins of the same footprint:
                                                                          four chain heads RVT to LVT, three input
                                                                          buffers to RVT; hold +1.0 ps, setup unchanged
59     top    routing         one short on M2 between two nets beside     the final stage routes the nets of the
                              u_tile_5                                    router's markers again with every other net
                                                                          held: clean; recovery: setup +15.1 ps, hold
                                                                          +11.2 ps, SLVT 4.0%
60     tile   sign-off        --                                          SIGNOFF PASS, 27 checks: setup +4.9 ps, hold
                                                                          +0.9 ps (FF, ``scan_in[3]``)
61     top    sign-off        the faults' command read an earlier copy    29 checks passed, faults failed on a case file
                              of the sources, whose large case files the  missing from the copy; the command now makes a
                              fault's copy of the project does not hold   fresh copy (faults then 4 of 4)
=====  =====  ==============  ==========================================  ==============================================

Every class is closed at the grade's final layouts (runs 58 and 59, signed off in 60 and 61):

=====  ======  ========================  =====================================================================
level  class   gap (run 49)              final
=====  ======  ========================  =====================================================================
tile   S2      121 ends, -99.0 ps        0 ends; setup +4.9 ps at sign-off (``win_bytes[147]``, 700 ps budget)
tile   S3-S5   80 ends, -74.3 ps         0 ends
tile   ports   8 ends, -95.0 ps          0 ends; ``scan_out`` +40.4 ps setup, scan inputs +0.9 ps hold at FF
top    S1      136 ends, -60.1 ps        0 ends; top setup +12.5 ps at sign-off (``uop_ready[4]``)
top    ports   12 ends, -46.6 ps         0 ends; the worst path of the top is a port's
flat   all     -74.4 ps                  setup +15.6 ps, hold +10.7 ps at FF, both modes
any    hold    none                      none; tile +0.9, top +10.6, flat +10.7 ps at FF
=====  ======  ========================  =====================================================================

Figures of each run
-------------------

=====  =====  =======  ========  ==========  ========  ======  ========  ===========
run    level  WNS ps   TNS ps    hold ps     overflow  DRC     SLVT      utilization
=====  =====  =======  ========  ==========  ========  ======  ========  ===========
49     tile   -99.0    -13912.2  +1.7 (FF)   --        --      2.46%     53.3%
49     top    -60.1    -4096.8   +9.7 (FF)   --        --      3.81%     --
50     tile   +11.4    0         -44.1       0         0 (r)   22.35%    53.73%
51     top    +51.8    0         --          --        --      --        --
52     tile   +10.4    0         -44.3       0         0 (r)   32.75%    --
53     top    -30.1    -1207.7   +8.7        0         0 (r)   --        --
54     tile   +11.4    0         -44.1       0         0 (r)   16.06%    --
55     top    +10.9    0         +10.6       0         0 (r)   3.47%     --
56     tile   +3.4     0         -3.7        0         0 (r)   19.39%    --
57     top    +15.0    0         +9.8        0         0 (r)   --        --
58     tile   +3.4     0         +1.0        0         0 (r)   19.37%    53.27%
59     top    +15.1    0         +11.2       0         1 (r)   4.00%     --
60     tile   +4.9     0         +0.9 (FF)   --        0       19.37%    53.27%
61     top    +12.5    0         +10.6 (FF)  --        0       4.00%     --
=====  =====  =======  ========  ==========  ========  ======  ========  ===========

(r) the router's own count; the sign-off deck ran in runs 60 and 61. Run 51 stopped in placement, where the figure
was taken. Run 59's one marker was routed again clean in its final stage. The block's SLVT share on the final layouts
is 12.51% (``make slvt-share``).
