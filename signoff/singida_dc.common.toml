patience = 3

[files]
synth = "build/singida_dc/synth/singida_dc.v"
def = "build/singida_dc/final/singida_dc.def"
gds = "build/singida_dc/final/singida_dc.gds"

# PORT DRIVERS AND LOADS
# The specification gives no drivers or loads, so the block is timed with a
# medium buffer on every input, a strong one on the clocks, and 10 fF on
# every output, the load of an abutting block's input register and its wire.
[[timing.port]]
name = ["clk_core", "bclk*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift at 25 MHz: a quarter of the period on each side of a chain.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_256x32_model.sv"]

# DECKS
[decks]
extra_rules = false

# SCAN
# Scan flops, lockup latches and the chain wiring come from the layout flow.
# The RTL declares the scan ports, with scan_out tied low until stitching.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chain wiring are added by the layout flow; the functional mode holds scan_en and test_mode at 0"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that hand a scan chain from one clock tree to the next"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word addressed and no writable field lies above bit 13, so the byte address bits, the upper data bits and their strobes are not read"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reader*.read_pointer_gray", "u_writer*.overflow_toggle", "u_writer*.write_pointer_gray"]
reason = "Gray-coded pointers and the overflow toggle, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_b*_n"]
to = ["u_writer_reset*.stage*", "u_reader*.u_branch_reset_sync.stage*"]
modes = ["func"]
reason = "asynchronous branch reset, released through the writer's synchronizer and seen by the core through its own"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage*", "u_pointer_reset*.stage*", "u_writer_reset*.stage*"]
modes = ["func"]
reason = "asynchronous block reset, released through a synchronizer in each domain"

# SCAN CAPTURE
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["b*_i", "b*_q", "b*_sof", "b*_tag", "b*_valid", "s_axi_*", "rst_n", "rst_b*_n"]
reason = "in scan capture the tester sets every functional input and reset before the capture pulse and holds it through the pulse"
