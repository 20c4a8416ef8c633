include = "signoff/hds_slice.limits.toml"
design = "design.json"
patience = 3

# The build folder is the make file's BUILD; pass -D build=DIR for another.
[vars]
build = "build"

[files]
synth = "$build/syn/hds_slice.v"
def = "$build/flow/final/hds_slice.def"
gds = "$build/flow/final/hds_slice.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/hds_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hds_slice_shift.sdc"]

# MACROS
# The kit's fakerams; the 64x256 and 128x64 ship no model, so each takes
# the project's.

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into sixteen chains after synthesis; the RTL ties scan_out low"

# UNREAD INPUTS

[[allow]]
what = "unread_input"
names = ["fab_req_addr[0]", "fab_req_addr[1]", "fab_req_addr[2]", "fab_req_addr[3]"]
reason = "every fabric command addresses whole 16-byte words, with byte enables for the bytes, so the slice forwards fab_req_addr[45:4] only"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3", "tx_rst_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and is released through its domain's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3", "tx_rst_n"]
modes = ["shift"]
reason = "in shift scan_mode holds every synchronized reset released, and the tester keeps the reset pins inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_front.g_lane*.u_lane_rx.u_write_pointer.gray*", "u_rx_front.g_lane*.u_elastic_buffer.u_read_pointer.gray*",
        "u_tx_fifo.u_write_pointer.gray*", "u_tx_fifo.u_read_pointer.gray*"]
reason = "Gray pointers of the four elastic buffers and the TX FIFO, one bit changing at a time, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_front.g_lane*.u_lane_rx.u_clear.local_flag*", "u_rx_front.g_lane*.u_lane_rx.u_clear.ack_delay*",
        "u_rx_front.g_lane*.u_elastic_buffer.u_clear.local_flag*", "u_rx_front.g_lane*.u_elastic_buffer.u_clear.ack_delay*",
        "u_tx_fifo.u_core_clear.local_flag*", "u_tx_fifo.u_core_clear.ack_delay*",
        "u_tx_fifo.u_tx_clear.local_flag*", "u_tx_fifo.u_tx_clear.ack_delay*"]
reason = "reset flags and acknowledges of the FIFO clear sequences, each a level held for many cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.running*"]
reason = "transmit status, a level that changes once per link-up"

[[crossing]]
scheme = "qualified"
from = ["u_rx_front.g_lane*.u_elastic_buffer.g_row*.entry*"]
reason = "elastic buffer rows, read only at rows that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_lane*.g_row*.word*"]
reason = "TX FIFO rows, read only at rows that the synchronized write pointer has passed"

# POWER
# Bump sites on a 50 um pitch, VDD and VSS alternating; each site feeds the
# M9 strap of its net under its pad.

[power]
sources.VDD = [
  ["M9", 28.16, 27.16],
  ["M9", 128.16, 27.16],
  ["M9", 228.16, 27.16],
  ["M9", 78.16, 77.16],
  ["M9", 178.16, 77.16],
  ["M9", 28.16, 127.16],
  ["M9", 128.16, 127.16],
  ["M9", 228.16, 127.16],
  ["M9", 78.16, 177.16],
  ["M9", 178.16, 177.16],
  ["M9", 28.16, 227.16],
  ["M9", 128.16, 227.16],
  ["M9", 228.16, 227.16],
]
sources.VSS = [
  ["M9", 74.56, 27.16],
  ["M9", 174.56, 27.16],
  ["M9", 24.56, 77.16],
  ["M9", 124.56, 77.16],
  ["M9", 224.56, 77.16],
  ["M9", 74.56, 127.16],
  ["M9", 174.56, 127.16],
  ["M9", 24.56, 177.16],
  ["M9", 124.56, 177.16],
  ["M9", 224.56, 177.16],
  ["M9", 74.56, 227.16],
  ["M9", 174.56, 227.16],
]

# COVERAGE

[[coverage.exclude]]
module = "tx_packet"
text = ["default: fetch <= FETCH_IDLE;"]
reason = "fetch is reset to FETCH_IDLE and is only ever given its five named codes, so no input reaches the three unused codes of its three bits"
