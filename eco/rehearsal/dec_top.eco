# rehearsal at the top: function-preserving, through spare group 5 in the
# spine over the second tile column

use spare_5_buf_0
use spare_5_flop_0
use spare_5_inv_0

# spare buffer ahead of one load of a view register
net rehearsal_buffered
connect spare_5_buf_0/A _02913_
connect spare_5_buf_0/Y rehearsal_buffered
connect _19668_/A rehearsal_buffered

# spare flop on the nearest leaf, capturing a view register, and stitched into
# the chain ahead of view_q[342]; the spare inverter keeps the chain's polarity
net rehearsal_flop_qn
net rehearsal_chain
connect spare_5_flop_0/CLK clknet_leaf_13__05440_
connect spare_5_flop_0/D _02938_
connect spare_5_flop_0/SI _02938_
connect spare_5_flop_0/SE net10470
connect spare_5_flop_0/QN rehearsal_flop_qn
connect spare_5_inv_0/A rehearsal_flop_qn
connect spare_5_inv_0/Y rehearsal_chain
connect u_broadcast.view_q\[342\]$_DFF_P_/SI rehearsal_chain
