# Routed slice as DEF, obstructions included
read_db $::env(SLICE_FINAL_DB)
write_def $::env(SLICE_ROUTED_DEF)
