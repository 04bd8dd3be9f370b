# Release 1.2: the whole layout built again from the RTL with the synchronous
# soft reset. This is the frozen design, 8_hold; its IR ECO signs off with
# ra_chip_1v2_ir.toml. Its power workload is the power virus, the larger of
# the virus and the search phase (ra_chip_search.toml).
include = "signoff/ra_chip.common.toml"

[vars]
stage = "8_hold"

[files]
odb = "build/ra_chip/$stage.odb"
gds = "build/ra_chip/$stage.gds"

[power]
workload = "test=virus"
# From the first fail word to the first byte of the last record, which
# follows the end of the last CLEAR by 33 ns. The run prints these times as
# FIGURE virus_start_ns and virus_end_ns, and make power-window-check
# compares them with these numbers.
from_ns = 7157.201
to_ns = 170144.893
# Each bank's CLEAR writes, which the power check counts as if A_MEN and
# A_WEN were independent (0.988 mW a bank in run virus-window) while a CLEAR
# raises both together. The Liberty's write energy at typical (80.016 pJ) at
# the core clock, over the 31.61% of the window in which A_WEN is high, gives
# 3.04 mW a bank, so 2.07 mW is added to each. An estimate resting on the
# Liberty's single write energy per access (run virus-banks).
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 2.07
