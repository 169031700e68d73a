# Estimates from the extraction rules, as in the clock tree step
set_extraction_rules_file -flow $::env(RCX_RULES)
