# Everything but the power workload and the layout, shared by
# ra_chip_1v2.toml (the power virus, which signs off) and ra_chip_search.toml
# (the search phase).
include = "signoff/ra_chip.limits.toml"
design = "design.json"

# Each configuration names its own database and GDS.
[files]
synth = "build/ra_chip/1_synth.v"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ra_chip_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ra_chip_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ra_chip_shift.sdc"]

# CORNERS
# The pads are timed from the I/O library at the same core supply as the cells.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# TIMING
[[timing.macro_pin]]
name = ["u_pad_res_data_*/pad", "u_pad_res_valid/pad", "u_pad_res_clk/pad", "u_pad_spi_miso/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "the board load of 10 pF lies above the output pads' own 2.1 pF limit but inside their delay tables, which reach 15 pF"

# EXTRA BENCH
# The same bench with fault sites and pin checks bound into the kit's SRAM
# models (tb/ra_macro_sites.sv). The sign-off command allows no bench that
# reaches inside the design, and no more than 12 runs, in design.json's
# list, so the macro fault runs stand here. The command counts them for
# coverage and mutants, but not at a release.
[[extra_bench]]
top = "ra_chip_tb"
files = ["tb/ra_tb_model.sv", "tb/ra_chip_tb.sv", "tb/ra_macro_sites.sv"]
plusargs = [
    "+test=mbist_fault +fault=bank",
    "+test=mbist_fault +fault=row",
    "+test=mbist_fault +fault=column",
    "+test=mbist_fault +fault=list",
    "+test=mbist_fault +fault=row_order",
    "+test=mbist_fault +fault=pair",
]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are stitched after floorplanning: scan_en only drives their enables, and each chain's end replaces the tie-low input of a res_data test multiplexer, which passes it only while test_mode is 1"

[[allow]]
what = "latch"
names = ["chain*_lockup*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next; each is open while its launching clock is low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.*"]
to = ["u_core.u_capture.g_pointer_sync*"]
reason = "FIFO Gray pointers, each bit into its own two-flop synchronizer. Synthesis may merge the top Gray bit with the binary count's, so the entry names the synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.slots"]
reason = "FIFO slots are read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request_toggle", "u_core.u_spi.acknowledge_toggle"]
reason = "SPI request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_write", "u_core.u_spi.request_address", "u_core.u_spi.request_data", "u_core.u_spi.read_hold"]
reason = "held by the SPI side until the next request toggle, and by the core until the acknowledge toggle has returned"

[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
reason = "outside pin, synchronized to core_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["*.stage1_reg", "*.stage2_reg"]
modes = ["func", "mbist"]
reason = "the chip reset is released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.request*"]
modes = ["func", "mbist"]
reason = "these flops only hold their reset value while a frame that began in reset runs, so a release on an spi_sclk or spi_cs_n edge cannot change them"

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_core.u_clock_reset.spi_idle_seen"]
modes = ["func", "mbist"]
reason = "spi_sclk is stopped between frames, so the SPI frame logic leaves reset when spi_cs_n falls, and the host's lead time before the first rising spi_sclk is bounded by the SDC"

[[crossing]]
scheme = "static"
from = ["rst_n"]
modes = ["shift"]
reason = "every domain reset comes straight from rst_n in test mode, and the tester holds it high through shift and capture"

# POWER
# The virus run sets the supply current that the IR limit is stated at.
[power]
# The five core supply pairs feed the ring through the pad ring's own rails,
# which the database does not hold. Each pad is a source at the stubs beside
# it (north and south: its own stub into the ring, which for VSS is on
# TopMetal1, since a VSS pad has its core-side pin there).
sources.VDD = [
    ["TopMetal2", 1270.0, 320.0], ["TopMetal2", 2260.0, 2400.0],
    ["TopMetal2", 2400.0, 1372.5], ["TopMetal2", 2400.0, 1542.5],
    ["TopMetal2", 320.0, 911.0], ["TopMetal2", 320.0, 1097.0],
    ["TopMetal2", 320.0, 2120.0], ["TopMetal2", 320.0, 2306.0],
]
sources.VSS = [
    ["TopMetal1", 1360.0, 340.0], ["TopMetal1", 2169.0, 2380.0],
    ["TopMetal2", 2380.0, 1756.5], ["TopMetal2", 340.0, 1123.5],
    ["TopMetal2", 340.0, 2223.0],
]
