# Spares taken by released metal-only changes, CHANGE SPARE a line, from each change's
# change file. The ECO stage refuses a change that names a spare listed here for another
# change, and the map scripts pick only from the rest (scripts/eco_map.py).
# release 1.3
decode_hold spare_53_nor2
decode_hold spare_53_inv0
decode_hold spare_53_inv1
decode_hold spare_53_ao22
decode_hold spare_53_nand2
decode_hold spare_16_buf
