include = ["signoff/glc.limits.toml", "signoff/glc.design.toml"]
name = "glc-eco-trial"
design = "build/eco/trial/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/glc/eco_trial/1_2_yosys.v"
odb = "build/flow/results/asap7/glc/eco_trial/6_final.odb"
gds = "build/flow/results/asap7/glc/eco_trial/6_final.gds"

# the trial of the metal-only stage (tests/cases/eco_trial): ring register 0x03
# in spare cells of the base's final database
[frozen]
start = "build/flow/results/asap7/glc/base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_1_dff"]
reason = "a fix after the base layers are taped out changes metal and vias up to M7 only, with spare cells already in the layout; the spare flop that holds the new register joins a ring leaf clock net, the tree's only change"

[[crossing]]
scheme = "qualified"
from = ["ring_node.snapshot"]
to = ["spare_1_dff"]
reason = "the new register samples the counter snapshot's bit 31 on the same synchronised request as the shadows, while the snapshot is held"
