# Decimal multiply unit, compact derivative after ECO 2: the derivative's limits, unchanged
include = "signoff/dmu_compact.limits.toml"
