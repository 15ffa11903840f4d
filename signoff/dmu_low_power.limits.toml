# Decimal multiply unit, low-power derivative: the compact derivative's limits and a power goal
include = "signoff/dmu_compact.limits.toml"

# Register-file clocks gated by their enables: 15% below release 1.4's 85.75 mW on the sustained workload
[[goal]]
figure = "power_mw"
max = 72.9
