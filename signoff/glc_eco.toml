include = ["signoff/glc.limits.toml", "signoff/glc.design.toml"]
name = "glc-eco-$eco"
design = "build/eco/$eco/design.json"
patience = 4

# make eco-metal ECO=eco/NAME builds the variant eco_NAME; run with -D eco=NAME
[vars]
eco = "trial"

[files]
synth = "build/flow/results/asap7/glc/eco_$eco/1_2_yosys.v"
odb = "build/flow/results/asap7/glc/eco_$eco/6_final.odb"
gds = "build/flow/results/asap7/glc/eco_$eco/6_final.gds"

# metal-only change on the base's final database
# layers names the layers whose wires and vias must stay as they are: the
# supply grid's M8 and M9 with their vias. The change routes on M1 to M7.
[frozen]
start = "build/flow/results/asap7/glc/base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_52_dff"]
reason = "a fix after the base layers are taped out changes metal and vias up to M7 only, with spare cells already in the layout; the trial's change puts its new register in spare_52_dff, which joins a ring leaf clock net, the tree's only change"

# the trial's register beside the shadows
[[crossing]]
scheme = "qualified"
from = ["ring_node.snapshot"]
to = ["spare_52_dff"]
reason = "the trial's register samples bit 31 of the counter snapshot on the same synchronised request as the shadows, while the snapshot is held until its acknowledge"
