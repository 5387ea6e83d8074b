include = ["signoff/glc.limits.toml", "signoff/glc.design.toml"]
name = "glc-eco-$eco"
design = "build/eco/$eco/design.json"
patience = 4

# make eco-metal ECO=eco/NAME builds the variant eco_NAME; run with -D eco=NAME
[vars]
eco = "change"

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
# A change that puts a register in a spare flop lists that flop under except,
# since the flop joins a leaf clock net, and names its crossings here, each with
# its reason (the trial change on release 2.0's base: tests/cases/eco_trial).
except = []
reason = "a fix after the base layers are taped out changes metal and vias up to M7 only, with spare cells already in the layout"
