# Estimates foretell the extraction from the rules named in PNR_RULES_FILE,
# also where the flow's own steps source the platform's layer values again.
set_extraction_rules_file $::env(PNR_RULES_FILE) -flow
