# Placement and routing estimates priced by the platform's extraction rules
# (the router's own command), so that the top's clock balance before routing
# holds after extraction
set_extraction_rules_file $::env(RCX_RULES)
