# rehearsal in the tile: function-preserving, through spare group 4

use spare_4_buf_0
use spare_4_flop_0
use spare_4_inv_0

# spare buffer ahead of one load of a register output
net rehearsal_buffered
connect spare_4_buf_0/A _0205_
connect spare_4_buf_0/Y rehearsal_buffered
connect _4045_/A rehearsal_buffered

# spare flop on the nearest leaf, capturing a register output, and stitched
# into the chain ahead of opc_bytes_q[26]; the spare inverter keeps the
# chain's polarity, since the flop gives only QN
net rehearsal_flop_qn
net rehearsal_chain
connect spare_4_flop_0/CLK clknet_leaf_2_clock_trunk_0
connect spare_4_flop_0/D _0213_
connect spare_4_flop_0/SI _0213_
connect spare_4_flop_0/SE net157
connect spare_4_flop_0/QN rehearsal_flop_qn
connect spare_4_inv_0/A rehearsal_flop_qn
connect spare_4_inv_0/Y rehearsal_chain
connect u_format.opc_bytes_q\[26\]$_DFF_P_/SI rehearsal_chain
