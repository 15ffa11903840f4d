# Layout settings of the 1,000 MHz grade, where they differ from the release's

# Detailed routing
# It starts only within 2% of the core period of setup closure.
set route_entry_slack -20
