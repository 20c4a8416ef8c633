include = "signoff/hds_slice.limits.toml"
design = "design.json"
# The sign-off command's audit of the functional constraints at SS runs in
# one thread for hours at this size. The whole run on closure passed it at
# patience 3; the release run of release_1_0 stopped it at 180 minutes,
# when its second pass over the 1,534 ports had reached 501. Patience 6
# gives it six hours. A longer time-out changes no bar, only how late a hang is caught.
patience = 6

# The build folder is the make file's BUILD; pass -D build=DIR for another.
[vars]
build = "build"

[files]
synth = "$build/syn/hds_slice.v"
def = "$build/flow/eco/hds_slice.def"
gds = "$build/flow/eco/hds_slice.gds"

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
# M9 strap of its net under its 16 um pad, one line a site, with a feed
# point every strap width along the pad. The VDD strap under the site at
# (128.16, 227.16) ends short of the reference PLL's keep-out, so that site
# keeps the six points on its metal.

[power]
sources.VDD = [
  ["M9", 28.16, 19.96], ["M9", 28.16, 21.56], ["M9", 28.16, 23.16], ["M9", 28.16, 24.76], ["M9", 28.16, 26.36], ["M9", 28.16, 27.96], ["M9", 28.16, 29.56], ["M9", 28.16, 31.16], ["M9", 28.16, 32.76], ["M9", 28.16, 34.36],
  ["M9", 128.16, 19.96], ["M9", 128.16, 21.56], ["M9", 128.16, 23.16], ["M9", 128.16, 24.76], ["M9", 128.16, 26.36], ["M9", 128.16, 27.96], ["M9", 128.16, 29.56], ["M9", 128.16, 31.16], ["M9", 128.16, 32.76], ["M9", 128.16, 34.36],
  ["M9", 228.16, 19.96], ["M9", 228.16, 21.56], ["M9", 228.16, 23.16], ["M9", 228.16, 24.76], ["M9", 228.16, 26.36], ["M9", 228.16, 27.96], ["M9", 228.16, 29.56], ["M9", 228.16, 31.16], ["M9", 228.16, 32.76], ["M9", 228.16, 34.36],
  ["M9", 78.16, 69.96], ["M9", 78.16, 71.56], ["M9", 78.16, 73.16], ["M9", 78.16, 74.76], ["M9", 78.16, 76.36], ["M9", 78.16, 77.96], ["M9", 78.16, 79.56], ["M9", 78.16, 81.16], ["M9", 78.16, 82.76], ["M9", 78.16, 84.36],
  ["M9", 178.16, 69.96], ["M9", 178.16, 71.56], ["M9", 178.16, 73.16], ["M9", 178.16, 74.76], ["M9", 178.16, 76.36], ["M9", 178.16, 77.96], ["M9", 178.16, 79.56], ["M9", 178.16, 81.16], ["M9", 178.16, 82.76], ["M9", 178.16, 84.36],
  ["M9", 28.16, 119.96], ["M9", 28.16, 121.56], ["M9", 28.16, 123.16], ["M9", 28.16, 124.76], ["M9", 28.16, 126.36], ["M9", 28.16, 127.96], ["M9", 28.16, 129.56], ["M9", 28.16, 131.16], ["M9", 28.16, 132.76], ["M9", 28.16, 134.36],
  ["M9", 128.16, 119.96], ["M9", 128.16, 121.56], ["M9", 128.16, 123.16], ["M9", 128.16, 124.76], ["M9", 128.16, 126.36], ["M9", 128.16, 127.96], ["M9", 128.16, 129.56], ["M9", 128.16, 131.16], ["M9", 128.16, 132.76], ["M9", 128.16, 134.36],
  ["M9", 228.16, 119.96], ["M9", 228.16, 121.56], ["M9", 228.16, 123.16], ["M9", 228.16, 124.76], ["M9", 228.16, 126.36], ["M9", 228.16, 127.96], ["M9", 228.16, 129.56], ["M9", 228.16, 131.16], ["M9", 228.16, 132.76], ["M9", 228.16, 134.36],
  ["M9", 78.16, 169.96], ["M9", 78.16, 171.56], ["M9", 78.16, 173.16], ["M9", 78.16, 174.76], ["M9", 78.16, 176.36], ["M9", 78.16, 177.96], ["M9", 78.16, 179.56], ["M9", 78.16, 181.16], ["M9", 78.16, 182.76], ["M9", 78.16, 184.36],
  ["M9", 178.16, 169.96], ["M9", 178.16, 171.56], ["M9", 178.16, 173.16], ["M9", 178.16, 174.76], ["M9", 178.16, 176.36], ["M9", 178.16, 177.96], ["M9", 178.16, 179.56], ["M9", 178.16, 181.16], ["M9", 178.16, 182.76], ["M9", 178.16, 184.36],
  ["M9", 28.16, 219.96], ["M9", 28.16, 221.56], ["M9", 28.16, 223.16], ["M9", 28.16, 224.76], ["M9", 28.16, 226.36], ["M9", 28.16, 227.96], ["M9", 28.16, 229.56], ["M9", 28.16, 231.16], ["M9", 28.16, 232.76], ["M9", 28.16, 234.36],
  ["M9", 128.16, 219.96], ["M9", 128.16, 221.56], ["M9", 128.16, 223.16], ["M9", 128.16, 224.76], ["M9", 128.16, 226.36], ["M9", 128.16, 227.96],
  ["M9", 228.16, 219.96], ["M9", 228.16, 221.56], ["M9", 228.16, 223.16], ["M9", 228.16, 224.76], ["M9", 228.16, 226.36], ["M9", 228.16, 227.96], ["M9", 228.16, 229.56], ["M9", 228.16, 231.16], ["M9", 228.16, 232.76], ["M9", 228.16, 234.36],
]
sources.VSS = [
  ["M9", 74.56, 19.96], ["M9", 74.56, 21.56], ["M9", 74.56, 23.16], ["M9", 74.56, 24.76], ["M9", 74.56, 26.36], ["M9", 74.56, 27.96], ["M9", 74.56, 29.56], ["M9", 74.56, 31.16], ["M9", 74.56, 32.76], ["M9", 74.56, 34.36],
  ["M9", 174.56, 19.96], ["M9", 174.56, 21.56], ["M9", 174.56, 23.16], ["M9", 174.56, 24.76], ["M9", 174.56, 26.36], ["M9", 174.56, 27.96], ["M9", 174.56, 29.56], ["M9", 174.56, 31.16], ["M9", 174.56, 32.76], ["M9", 174.56, 34.36],
  ["M9", 24.56, 69.96], ["M9", 24.56, 71.56], ["M9", 24.56, 73.16], ["M9", 24.56, 74.76], ["M9", 24.56, 76.36], ["M9", 24.56, 77.96], ["M9", 24.56, 79.56], ["M9", 24.56, 81.16], ["M9", 24.56, 82.76], ["M9", 24.56, 84.36],
  ["M9", 124.56, 69.96], ["M9", 124.56, 71.56], ["M9", 124.56, 73.16], ["M9", 124.56, 74.76], ["M9", 124.56, 76.36], ["M9", 124.56, 77.96], ["M9", 124.56, 79.56], ["M9", 124.56, 81.16], ["M9", 124.56, 82.76], ["M9", 124.56, 84.36],
  ["M9", 224.56, 69.96], ["M9", 224.56, 71.56], ["M9", 224.56, 73.16], ["M9", 224.56, 74.76], ["M9", 224.56, 76.36], ["M9", 224.56, 77.96], ["M9", 224.56, 79.56], ["M9", 224.56, 81.16], ["M9", 224.56, 82.76], ["M9", 224.56, 84.36],
  ["M9", 74.56, 119.96], ["M9", 74.56, 121.56], ["M9", 74.56, 123.16], ["M9", 74.56, 124.76], ["M9", 74.56, 126.36], ["M9", 74.56, 127.96], ["M9", 74.56, 129.56], ["M9", 74.56, 131.16], ["M9", 74.56, 132.76], ["M9", 74.56, 134.36],
  ["M9", 174.56, 119.96], ["M9", 174.56, 121.56], ["M9", 174.56, 123.16], ["M9", 174.56, 124.76], ["M9", 174.56, 126.36], ["M9", 174.56, 127.96], ["M9", 174.56, 129.56], ["M9", 174.56, 131.16], ["M9", 174.56, 132.76], ["M9", 174.56, 134.36],
  ["M9", 24.56, 169.96], ["M9", 24.56, 171.56], ["M9", 24.56, 173.16], ["M9", 24.56, 174.76], ["M9", 24.56, 176.36], ["M9", 24.56, 177.96], ["M9", 24.56, 179.56], ["M9", 24.56, 181.16], ["M9", 24.56, 182.76], ["M9", 24.56, 184.36],
  ["M9", 124.56, 169.96], ["M9", 124.56, 171.56], ["M9", 124.56, 173.16], ["M9", 124.56, 174.76], ["M9", 124.56, 176.36], ["M9", 124.56, 177.96], ["M9", 124.56, 179.56], ["M9", 124.56, 181.16], ["M9", 124.56, 182.76], ["M9", 124.56, 184.36],
  ["M9", 224.56, 169.96], ["M9", 224.56, 171.56], ["M9", 224.56, 173.16], ["M9", 224.56, 174.76], ["M9", 224.56, 176.36], ["M9", 224.56, 177.96], ["M9", 224.56, 179.56], ["M9", 224.56, 181.16], ["M9", 224.56, 182.76], ["M9", 224.56, 184.36],
  ["M9", 74.56, 219.96], ["M9", 74.56, 221.56], ["M9", 74.56, 223.16], ["M9", 74.56, 224.76], ["M9", 74.56, 226.36], ["M9", 74.56, 227.96], ["M9", 74.56, 229.56], ["M9", 74.56, 231.16], ["M9", 74.56, 232.76], ["M9", 74.56, 234.36],
  ["M9", 174.56, 219.96], ["M9", 174.56, 221.56], ["M9", 174.56, 223.16], ["M9", 174.56, 224.76], ["M9", 174.56, 226.36], ["M9", 174.56, 227.96], ["M9", 174.56, 229.56], ["M9", 174.56, 231.16], ["M9", 174.56, 232.76], ["M9", 174.56, 234.36],
]

# HAND-OFF VIEWS
# The committed small views against those that make handoff has just
# written. GDS, netlist and SPEF are build products only.

[[rebuilt]]
committed = "handoff/hds_slice.lef"
built = "$build/flow/handoff/hds_slice.lef"

[[rebuilt]]
committed = "handoff/hds_slice_slow.lib"
built = "$build/flow/handoff/hds_slice_slow.lib"

[[rebuilt]]
committed = "handoff/hds_slice_fast.lib"
built = "$build/flow/handoff/hds_slice_fast.lib"

[[rebuilt]]
committed = "handoff/hds_slice_*_*.sdc"
built = "$build/flow/handoff/hds_slice_*_*.sdc"

[[rebuilt]]
committed = "handoff/hds_slice_pins.csv"
built = "$build/flow/handoff/hds_slice_pins.csv"

[[rebuilt]]
committed = "handoff/hds_slice_gray_bus.txt"
built = "$build/flow/handoff/hds_slice_gray_bus.txt"

# COVERAGE

[[coverage.exclude]]
module = "tx_packet"
text = ["default: fetch <= FETCH_IDLE;"]
reason = "fetch is reset to FETCH_IDLE and is only ever given its four named codes, so no input reaches the four unused codes of its three bits"

# FAULTS
# The layout faults edit the built DEF in the copy, and the floorplan check
# takes that DEF as it stands, so make rebuilds nothing before it.

[[fault]]
name = "dma_write_order"
patch = "tests/faults/dma_write_order.patch"
fails = "bench:run/test=races,seed=6"

[[fault]]
name = "binary_write_pointer"
patch = "tests/faults/binary_write_pointer.patch"
command = "make rx-front RX_FRONT_DEPTHS=16"
says = "write pointer moved"

[[fault]]
name = "skipped_sync_stage"
build = "python3 tests/faults/skip_sync_stage.py --def build/flow/eco/hds_slice.def"
fails = "crossings:synchroniser/u_rx_front.g_lane*.u_lane_rx.u_write_pointer.gray*"
needs = ["build/flow/eco/hds_slice.def"]
release = true

[[fault]]
name = "cross_domain_chain"
build = "python3 tests/faults/cross_chain.py --def build/flow/place/hds_slice.def --chains build/flow/place/scan_chains.json"
command = "make check-floorplan -o build/flow/place/hds_slice.def"
says = "crosses domains"
needs = ["build/flow/place/hds_slice.def", "build/flow/place/scan_chains.json"]

[[fault]]
name = "memory_pin_on_west_edge"
build = "python3 tests/faults/move_pin.py --def build/flow/place/hds_slice.def --pin mem_cmd_valid"
command = "make check-floorplan -o build/flow/place/hds_slice.def"
says = "pin mem_cmd_valid is on the west edge, not the south"
needs = ["build/flow/place/hds_slice.def", "build/flow/place/scan_chains.json"]

# The placed DEF is timed with estimated wires, which is enough to show one
# bit far from the others.
[[fault]]
name = "scattered_pointer_bit"
build = "python3 tests/faults/scatter_pointer_bit.py --def build/flow/place/hds_slice.def"
command = "make gray-bus GRAY_BUS_DEF=build/flow/place/hds_slice.def CHECK_THREADS=1 -o build/flow/place/hds_slice.def"
says = "1 of 10 buses miss a limit"
needs = ["build/flow/place/hds_slice.def"]
