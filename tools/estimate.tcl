# estimates on global routes that foretell extraction, which prices the clock trunks' double width
# as extraction does; without it they come out at twice the capacitance
set_extraction_rules_file $::env(RCX_RULES)
