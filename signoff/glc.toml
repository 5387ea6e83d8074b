include = ["signoff/glc.limits.toml", "signoff/glc.design.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/glc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/glc/base/6_final.odb"
gds = "build/flow/results/asap7/glc/base/6_final.gds"

# committed hand-off views, held equal to the ones make views has just built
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
