include = "signoff/jurmala_shp.limits.toml"
design = "design.json"
name = "jurmala_shp"

[vars]
layout = "build/flow"
release = "build/release/build/flow"

[files]
synth = "$layout/synth/jurmala_shp.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# release 1.2, a functional ECO on the routed layout of release 1.1, which make release rebuilds from its commit
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_095601_", "_131959_", "_134533_", "_134536_", "_134539_", "_134542_", "_134550_", "_136350_", "_136373_",
    "_136374_", "_136375_", "_136376_", "_136377_", "_136378_", "_136379_", "_136380_", "_136381_", "_136458_",
    "_136460_", "_136462_", "_136464_", "_136466_", "_136468_", "_136470_", "_136472_", "_136474_", "_136475_",
    "_136476_", "_136477_", "_136478_", "_136479_", "_141043_", "_141045_", "_141049_", "_141051_", "_141053_",
    "_141055_", "_142319_", "_142329_", "_142332_", "_142344_", "_142347_", "_142348_", "_142349_", "_142350_",
    "_142351_", "_142352_", "_142353_", "_142354_", "_142355_", "_145610_", "_145632_", "_145634_", "_145636_",
    "_145638_", "_145642_", "_145644_", "_145645_", "_145674_", "_145680_", "_145682_", "_145686_", "_145701_",
    "_145703_", "_145705_", "_145726_", "_145727_", "_145746_", "_145748_", "_145750_", "_145752_", "_145757_",
    "_145759_", "_145765_", "_145767_", "_145769_", "_145773_", "_145781_", "_145783_", "_145785_", "_145789_",
    "_145792_", "_145794_", "_145796_", "_145802_", "_145804_", "_145806_", "_145820_", "_145823_", "_145825_",
    "_145827_", "_145829_", "_145831_", "_145833_", "_145838_", "_145840_", "_145842_", "_145870_", "_145872_",
    "_145875_", "_145877_", "_145879_", "_145889_", "_145891_", "_145895_", "_145897_", "_145899_", "_145901_",
    "_145932_", "_145934_", "_145938_", "_145940_", "_145944_", "_145946_", "_145948_", "_145950_", "_145954_",
    "_145958_", "_145960_", "_145962_", "_145977_", "_145978_", "_145992_", "_145996_", "_146000_", "_146005_",
    "_146007_", "_146021_", "_146036_", "_146037_", "_146048_", "_146052_", "_146053_", "_146055_", "_146079_",
    "_146088_", "_146125_", "_146187_", "_146190_", "_146262_", "_146265_", "_146268_", "_146293_", "_146300_",
    "_146302_", "_146305_", "_146307_", "_146321_", "_146323_", "_146325_", "_146327_", "_146329_", "_146338_",
    "_146342_", "_146344_", "_146357_", "_146390_", "_146525_", "_146527_", "_147922_", "_147924_", "_147925_",
    "_147926_", "_150659_", "_150661_", "_150664_", "_150668_", "_150670_", "rebuffer11070", "rebuffer4851",
    "rebuffer4853", "rebuffer4854", "rebuffer8390", "rebuffer8391", "remap10037", "remap9962"
]
reason = "release 1.2 is an ECO on release 1.1, and the chip has placed twelve copies of that block: its ports, pin shapes, pin order, outline and clock tree must stay as they are, and every cell of release 1.1 keeps its place. The exceptions are the 176 gates of the old logic that the patch left driving nothing, which the ECO removes"

# the abstract of release 1.0, which release 1.1 kept, without the writer's stamp line
[[rebuilt]]
committed = "signoff/release/jurmala_shp.lef"
built = "$layout/views/jurmala_shp.lef"

# the size of the patch that the ECO's plan predicts (runs/eco05.rst), and hold at FF no worse than release 1.0's
[[goal]]
figure = "cells_added"
max = 2200

[[goal]]
figure = "nets_rerouted"
max = 3500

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
model = ["build/eco/source/rtl/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/source/rtl/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/source/rtl/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/source/rtl/sram/fakeregfile_64x64.sv"]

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
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "pkt_rst_n", "reg_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchronizer of the domain it clears"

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
