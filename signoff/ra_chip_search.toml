# The search phase as the power workload, for the figure beside the power
# virus. ra_chip.toml signs off on the virus.
include = "signoff/ra_chip.common.toml"

[power]
workload = "test=search"
