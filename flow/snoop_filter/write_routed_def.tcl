# Routed top as DEF
read_db $::env(TOP_FINAL_DB)
write_def $::env(TOP_ROUTED_DEF)
