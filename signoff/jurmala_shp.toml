include = "signoff/jurmala_shp.limits.toml"
design = "design.json"
name = "jurmala_shp"
# the timing audit of func at SS, one thread, ran past its 60-minute time-out in S29 at the default of 3
patience = 5

[vars]
layout = "build/flow"
release = "build/release/build/flow"

[files]
synth = "$layout/synth/jurmala_shp.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# this release is a whole flow run on the floorplan and pins of release 1.0, which every release has kept; its
# start is release 1.6, which make release rebuilds from its commit
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the abstract of this layout, which a rebuild must equal
[[rebuilt]]
committed = "signoff/release/jurmala_shp.lef"
built = "$layout/views/jurmala_shp.lef"

# hold at FF no worse than release 1.0's
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0071

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0071

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.sv"]

# the tester's budgets in scan shift, a quarter of the scan_clk period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[allow]]
what = "unread_input"
names = ["csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register field is wider than 14 bits, so the upper bits of the 32-bit write data carry nothing"

# crossings
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["pkt_rst_n"]
to = ["u_ingress_reset_sync.meta_stage"]
reason = "the core's copy of the packet reset samples pkt_rst_n as data through two flops on core_clk, cleared asynchronously by core_rst_n alone, so it asserts and releases on a core_clk edge while the core runs on"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "pkt_rst_n", "reg_rst_n"]
reason = "each reset clears the two-stage reset synchronizers of the domains it resets asynchronously, and they release in step with their clock. core_rst_n also clears the core's synchronizer of pkt_rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_cell_writer.read_gray", "u_credit.write_gray", "u_credit.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per entry, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue_manager.ingress_enable"]
reason = "a level of the core domain that opens ingress, held for the resync's 64-cycle skid wait, through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request", "u_csr.acknowledge"]
reason = "four-phase register handshake, request and acknowledge levels each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.side_array"]
reason = "sideband entries are written before the write pointer that covers them crosses, and read only behind the synchronized pointer"

[[crossing]]
scheme = "qualified"
from = ["u_credit.message"]
reason = "credit FIFO entries are written before the write pointer that covers them crosses, and read only behind the synchronized pointer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.request_write", "u_csr_port.request_address", "u_csr_port.request_data"]
reason = "the request fields are held from before the request rises until the acknowledge returns, and taken behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.acknowledge_data"]
reason = "read data is held from before the acknowledge rises until the next request, and taken behind the synchronized acknowledge"
