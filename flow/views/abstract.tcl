read_db $::env(VIEWS_ODB)

# The whole outline is obstructed on every layer that the block uses (M1 to M9), so the top routes nothing across it.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
