Further draws of the top's DRC windows
======================================

Release 1.2
-----------

On run 35's layout, the layout of release 1.2 with its spare groups, the check was run four more times, with seeds 6
to 9, each in a folder of its own and on one thread, while other work ran (run 36)::

    signoff run signoff/dec_top.toml --only drc --seed N --out build/signoff/drc_seedN -j 1

The sign-off's own draw, in the whole run 35, stays the one that signs off. Every draw passed, with no marker beyond
the rules that stock blocks break too.

=====================  =======  ===================  =================  ====================  ==============
draw                   windows  new windows          windows in all     markers judged        stock markers
=====================  =======  ===================  =================  ====================  ==============
sign-off, run 35       56       56                   56                 0                     132,603
seed 6                 56       34                   90                 0                     135,912
seed 7                 56       18                   108                0                     135,743
seed 8                 56       20                   128                0                     127,525
seed 9                 56       13                   141                0                     136,173
=====================  =======  ===================  =================  ====================  ==============

``tests/drc_windows.py`` counted the windows from each draw's streams, as for release 1.1: the five draws covered
141 of the 280 windows, 50% of the die. The stock markers fall in 14 to 16 rules, those of release 1.1's draws, with
``V3.M4.AUX.2`` in seed 8's draw alone. No marker was left to fix. The 139 windows outside these draws were not
checked on this layout, and the draws of release 1.1 ran on its own layout, so they are not counted here.

Release 1.1
-----------

The sign-off's drc check runs the kit's deck on a draw of 56 of the top die's 280 windows, and ``--seed`` draws
others. On run 27's layout, the layout of release 1.1, the check was run four more times, with seeds 2 to 5, each in
a folder of its own (run 30)::

    signoff run signoff/dec_top.toml --only drc --seed N --out build/signoff/drc_seedN -j 3

The sign-off's own draw, in the whole run 29, stays the one that signs off. Every draw passed, with no marker
beyond the rules that stock blocks break too.

=====================  =======  ===================  =================  ====================  ==============
draw                   windows  new windows          windows in all     markers judged        stock markers
=====================  =======  ===================  =================  ====================  ==============
sign-off, run 29       56       56                   56                 0                     131,948
seed 2                 56       38                   94                 0                     132,575
seed 3                 56       22                   116                0                     134,579
seed 4                 56       16                   132                0                     133,412
seed 5                 56       17                   149                0                     134,174
=====================  =======  ===================  =================  ====================  ==============

The reports give the number of windows but do not name them. Each draw leaves the layout of every window it checked
as a stream in its ``drc`` folder, and a window was told from the others by the extent of its shapes (the span in x
and y that most of its layers share), read with KLayout's Python module. By that count the five draws covered 149 of
the 280 windows, 53% of the die. The draws overlap more with each seed, so the remaining 131 windows would take many
more draws.

The stock markers fall in 14 to 16 rules, the same in every draw: the via rules ``V2.M3.AUX.2`` and ``V4.M5.AUX.2``
to ``V7.M8.AUX.2`` (most of them), ``M4.S.5``, ``M5.W.2``, ``M1.S.2``, ``LIG.S.4-5``, ``M5.S.5``, ``M4.S.3``,
``M4.S.4``, ``GATE.S.1``, ``LIG.LISD.S.7`` and ``V0.S.1``, with ``V3.M4.AUX.2`` in seed 2's draw alone. Sign-off does
not judge these, since stock blocks of the kit break them too, and no marker was left to fix.

Not done: the 131 windows outside the five draws were not checked at the top. The tiles inside them are the tile's
own layout, whose sign-off (run 28) names no sample of windows in its drc notes.
