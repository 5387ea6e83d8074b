# points of the register's update cone whose worst setup and hold paths the ECO stage
# reports before and after the change: the five D pins, the comparator's keep select
# (the last MAJ of the compare chain), bit 4's gate, and the two spares that carry the
# new term into them
to ring_node.counts\[0\]$_SDFFE_PP0N_/D
to ring_node.counts\[1\]$_SDFFE_PP0N_/D
to ring_node.counts\[2\]$_SDFFE_PP0N_/D
to ring_node.counts\[3\]$_SDFFE_PP0N_/D
to ring_node.counts\[4\]$_SDFFE_PP0N_/D
through _66498_/Y
through _73041_/Y
through spare_53_ao22/Y
through spare_53_nand2/Y
