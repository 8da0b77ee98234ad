# Estimates from the extraction rules

# The router's estimates follow the extraction rules once it has read them; without them the
# clock tree was timed about 100 ps later at SS than the extracted layout, and hold repair aimed
# at the wrong figures.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
