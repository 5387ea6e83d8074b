include = ["signoff/glc.limits.toml", "signoff/glc.design.toml"]
design = "design.json"
patience = 4

# The product: rtl/ and its layout, release 1.2's base layers with the metal-only
# change of release 1.3. This configuration serves the RTL checks (make bench,
# make mutants, CI) and the early check of the base's placement in CI; the
# release's sign-off, with the frozen base and the rebuilt views, is
# signoff/glc_eco_decode_hold.toml.
[files]
synth = "build/flow/results/asap7/glc/eco_decode_hold/1_2_yosys.v"
odb = "build/flow/results/asap7/glc/eco_decode_hold/6_final.odb"
gds = "build/flow/results/asap7/glc/eco_decode_hold/6_final.gds"
