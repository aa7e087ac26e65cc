# Parasitics that the timer reads, from the layout tool's own extraction
proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
