# Decimal multiply unit after ECO 1: the released macro's limits, unchanged
include = "signoff/dmu.limits.toml"
