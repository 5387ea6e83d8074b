include = ["signoff/glc.limits.toml", "signoff/glc.design.toml"]
name = "glc-eco-decode-hold"
design = "design.json"
patience = 4

# Release 1.3: DECODE_CYCLES held by counter_enable (interface, Ring node,
# Registers), made in metal only on release 1.2's base layers by the ECO stage
# (make eco-metal ECO=eco/decode_hold, part of make signoff). The layout is
# judged against the product RTL, rtl/, which base/rtl with
# eco/decode_hold/rtl.patch gives byte for byte (make product-patch-check).
[files]
synth = "build/flow/results/asap7/glc/eco_decode_hold/1_2_yosys.v"
odb = "build/flow/results/asap7/glc/eco_decode_hold/6_final.odb"
gds = "build/flow/results/asap7/glc/eco_decode_hold/6_final.gds"

# The base is release 1.2's layout rebuilt from base/rtl by the same stages and
# settings; the ECO stage first holds it to base/v1_2.manifest. layers names the
# layers that must stay as they are: the supply grid's M8 and M9 with their vias.
# The change takes five gates of spare module 53 and no flop, so the clock tree
# keeps every sink and needs no except.
[frozen]
start = "build/flow/results/asap7/glc/base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the block is placed 96 times in the GPU, whose base layers are release 1.2's; a change after them is made in metal and vias up to M7 only, with spare cells already in the layout"

# committed hand-off views, held equal to the ones make views has just built from
# the changed layout
[[rebuilt]]
committed = "views/glc.lef"
built = "build/views/glc.lef"

[[rebuilt]]
committed = "views/glc_*.lib"
built = "build/views/glc_*.lib"

[[rebuilt]]
committed = "views/glc_pin_order.txt"
built = "build/views/glc_pin_order.txt"

[[rebuilt]]
committed = "views/glc_rule_check.rpt"
built = "build/views/glc_rule_check.rpt"
