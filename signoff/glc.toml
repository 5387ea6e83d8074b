include = ["signoff/glc.limits.toml", "signoff/glc.design.toml"]
design = "design.json"
patience = 4

# release configuration: the base layers built from rtl/, as make signoff builds them
[files]
synth = "build/flow/results/asap7/glc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/glc/base/6_final.odb"
gds = "build/flow/results/asap7/glc/base/6_final.gds"

# release 2.0's target, 10% below release 1.3's 85.21 mW (run r19)
[[goal]]
figure = "power_mw"
max = 76.69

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
