# Estimates on placed and global-routed wires foretell extraction by the
# kit's rules, which the route stage extracts with.
set_extraction_rules_file $::tech::rcx_rules
