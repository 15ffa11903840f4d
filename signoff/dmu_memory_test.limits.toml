# Decimal multiply unit, memory test derivative: the low-power derivative's limits and a goal on the test's length
include = "signoff/dmu_low_power.limits.toml"

# Built-in test of the ten register files: req_ready low for at most 2,048 core cycles (2.3 us at 900 MHz) in every run that times a test
[[goal]]
figure = "bench_max_memory_test_cycles"
max = 2048.0
