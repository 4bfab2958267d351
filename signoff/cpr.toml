include = ["signoff/cpr.limits.toml", "signoff/cpr_block.toml"]
design = "design.json"
# 75,000 cells take several times the default time-outs
patience = 3

[vars]
results = "build/flow/results/asap7/cpr/base"
odb = "6_final.odb"

[files]
synth = "$results/1_synth.v"
odb = "$results/$odb"
gds = "$results/6_final.gds"

# hand-off views, built by make views from the final database
[[rebuilt]]
committed = "views/cpr.lef"
built = "build/views/cpr.lef"

[[rebuilt]]
committed = "views/cpr_*.lib"
built = "build/views/cpr_*.lib"
