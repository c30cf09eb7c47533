# LOCK with no ModRM byte or a register ModRM raises #UD, below #GP and
# assist: exc[0]' = exc[0] | (!exc[1] & lock & (!modrm_p | mod == 3)),
# through spare group 3 beside the exception register and the ModRM sources
# The S4 registers give only QN, so lock, modrm_p and ModRM bits 7 and 6 are
# tapped inverted, and the terms are built from NOR and AOI gates.

use spare_3_nor2_0
use spare_3_nor2_1
use spare_3_aoi22_0
use spare_3_inv_1
use spare_3_nand2_1

# lock & !exc[1]: exc[1]'s next state (_1268_) and prefix_q lock QN (_0290_)
net lock_check_enable
connect spare_3_nor2_1/A _1268_
connect spare_3_nor2_1/B _0290_
connect spare_3_nor2_1/Y lock_check_enable

# mod == 3: opc_bytes_q bits 15 and 14 QN (_0194_, _0193_)
net lock_check_register_form
connect spare_3_nor2_0/A _0194_
connect spare_3_nor2_0/B _0193_
connect spare_3_nor2_0/Y lock_check_register_form

# the term, inverted: modrm_p QN (_0178_) stands for no ModRM byte
net lock_check_undefined_n
connect spare_3_aoi22_0/A1 lock_check_enable
connect spare_3_aoi22_0/A2 _0178_
connect spare_3_aoi22_0/B1 lock_check_enable
connect spare_3_aoi22_0/B2 lock_check_register_form
connect spare_3_aoi22_0/Y lock_check_undefined_n

# ORed into exc[0]'s next state (_1266_), ahead of the record register
net lock_exc0_n
net lock_exc0
connect spare_3_inv_1/A _1266_
connect spare_3_inv_1/Y lock_exc0_n
connect spare_3_nand2_1/A lock_exc0_n
connect spare_3_nand2_1/B lock_check_undefined_n
connect spare_3_nand2_1/Y lock_exc0
connect u_extract.rec_data\[141\]$_DFF_P_/D lock_exc0
