include = "signoff/carillon_exc.limits.toml"
design = "design.json"

# the decks on a 2.7 mm die take 20 minutes and more
patience = 3

# a flow run in another folder is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/carillon_exc.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# corners
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit's SRAMs; their fast view is characterised at -55 C and is taken by its role
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ports: every port has a pad, so inputs take the board's 1 ns transition from the SDC
# and name no driving cell
[[timing.port]]
name = "*"
load_ff = 5000.0

[[timing.port]]
name = "host_ready"
modes = ["func", "bist"]
output_ns = [0.0, 18.0]

# the tester changes its inputs from 5 ns to 20 ns after the clk edge and strobes the
# outputs 20 ns before the next; the 5 ns of hold covers the clk pad and tree
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["u_pad_host_ready/pad", "u_pad_spi_miso/pad", "u_pad_alarm/pad", "u_pad_tx_clk/pad", "u_pad_tx_data_*/pad", "u_pad_tx_strobe/pad", "u_pad_scan_out_*/pad"]
reason = "the output pads' Liberty limits (0.66 and 2.1 pF at the slow corner) lie below the 5 pF board load, while their delay tables reach 15 pF"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["pps"]
reason = "the one pulse a second from the station's time reference has no relation to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_fifo.write_gray_q", "u_core.u_host_fifo.read_gray_q", "u_core.u_host_fifo.read_alive_q"]
reason = "host FIFO pointers cross in Gray code, and the read side's alive flag with them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_fifo.storage_q"]
reason = "a FIFO word is read in clk only after the synchronised write pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.write_toggle_q", "u_core.u_spi_slave.read_toggle_q", "u_core.u_regfile.read_ack_toggle"]
reason = "SPI register transfers are requested and answered by toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.address_q", "u_core.u_spi_slave.write_data_q", "u_core.u_regfile.read_hold_data"]
reason = "address, write data and read data are held from before their toggle until the next frame"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.u_host_reset.stage2_q"]
reason = "the soft reset sequence releases the clk datapath only after it sees the host side leave reset"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.soft_host_q"]
reason = "the soft reset is asserted asynchronously into the host side's reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "u_core.u_clock_reset.u_trunk_reset.stage2_q"]
to = ["u_core.u_spi_slave.*"]
modes = ["func", "bist"]
reason = "the SPI logic has no running clock to synchronise a release to, and spi_sck idles low while rst_n or spi_cs_n releases it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n drives every asynchronous reset directly, and the tester moves it only between clk edges"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout flow, and the functional comparison holds both test inputs low"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain passes a lockup latch (sg13g2_dllrq_1, open while its clock is low) where it leaves one clock's registers for another's, so that a shift edge that reaches the next domain late cannot take the new bit"

# the supplies are fed where their pins lie, on the bond pads of the four VDD and four VSS
# pads, so no other sources are named
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[[timing.macro_pin]]
name = ["u_core.u_frame_buffer.u_frame_*.u_macro/A_DOUT*", "u_core.u_symbol_buffer.u_symbol_*.u_macro/A_DOUT*"]
reason = "the 512x64 SRAM's Liberty gives A_DOUT a maximum capacitance of 6.4e-14 in a library whose unit is the picofarad, a limit that no load meets; the flow reads a copy with 0.064 pF"

# The extra rules hold the slit rules of the top metals (Slt.c.TM1, Slt.c.TM2), which the main
# deck does not, so they run on this die although they take over an hour here.
[decks]
extra_rules = true
