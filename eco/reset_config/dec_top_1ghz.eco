# config_q bits 0 and 2 reset to 0: each bit's next state is ANDed with
# rst_n_q, as a NOR2 of the inverted next state and the inverted reset,
# through spare group 2 beside config_q
# The inverted reset is taken at net275, the leaf of the reset tree that
# already feeds the configuration's reset terms, whose wire lies on M2 and M3.

use spare_2_inv_0
use spare_2_nor2_0
use spare_2_inv_1
use spare_2_nor2_1

# bit 0: next state _18052_
net config0_next_n
net config0_next
connect spare_2_inv_0/A _18052_
connect spare_2_inv_0/Y config0_next_n
connect spare_2_nor2_0/A config0_next_n
connect spare_2_nor2_0/B net275
connect spare_2_nor2_0/Y config0_next
connect u_window_in.config_q\[0\]$_DFFE_PP_/D config0_next

# bit 2: next state _18054_
net config2_next_n
net config2_next
connect spare_2_inv_1/A _18054_
connect spare_2_inv_1/Y config2_next_n
connect spare_2_nor2_1/A config2_next_n
connect spare_2_nor2_1/B net275
connect spare_2_nor2_1/Y config2_next
connect u_window_in.config_q\[2\]$_DFFE_PP_/D config2_next
