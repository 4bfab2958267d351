include = ["signoff/cpr_eco1.limits.toml", "signoff/cpr_block.toml"]
design = "build/eco1/design.json"
# 75,000 cells take several times the default time-outs
patience = 3

[vars]
results = "build/eco1/flow/results/asap7/cpr/eco1"
release = "build/flow/results/asap7/cpr/base"
odb = "6_final.odb"

# files.synth is the patched RTL synthesized as the release was
[files]
synth = "build/eco1/synth/results/asap7/cpr/base/1_synth.v"
odb = "$results/$odb"
gds = "$results/6_final.gds"

[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# hand-off views of the ECO database
[[rebuilt]]
committed = "views/eco1/cpr.lef"
built = "build/eco1/views/cpr.lef"

[[rebuilt]]
committed = "views/eco1/cpr_*.lib"
built = "build/eco1/views/cpr_*.lib"
