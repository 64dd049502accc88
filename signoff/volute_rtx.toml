include = ["signoff/volute_rtx.limits.toml", "flow/top/bump_sources.toml"]
design = "design.json"

# the tools' time-outs, scaled for a design of this size
patience = 4

[files]
synth = "build/top/results/asap7/volute_rtx/base/1_2_yosys.v"
odb = "build/top/results/asap7/volute_rtx/base/6_final.odb"
gds = "build/top/results/asap7/volute_rtx/base/6_final.gds"


# scan flops are swapped in after the floorplan and stitched after global placement, so
# equivalence compares the layout with scan held off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# the hardened lane: views written by make lane-abstract from the routed lane, each corner
# in a session of its own
[[macro]]
name = "volute_lane"
lef = "build/lane/views/volute_lane.lef"
gds = "build/lane/results/asap7/volute_lane/base/6_final.gds"
lib = { slow = "build/lane/views/volute_lane_slow.lib", typical = "build/lane/views/volute_lane_typical.lib", fast = "build/lane/views/volute_lane_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# clocks, resets and the power handshake
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pm_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# interrupt, registered on apb_clk
[[timing.port]]
name = "irq"
output_ns = [0.0, 4.0]
load_ff = 10

# scan ports, timed in scan shift
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "lanes_off"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the functional ports keep their budgets in scan shift
[[timing.port]]
name = "s_axis_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the write stream carries 32-byte aligned byte addresses
[[allow]]
what = "constant_output"
names = ["wr_addr[0]", "wr_addr[1]", "wr_addr[2]", "wr_addr[3]", "wr_addr[4]"]
reason = "wr_addr is the byte address of a 32-byte beat, so its five low bits are always 0"

# clock-domain crossings: the power controller's inputs, the register interface's handshake
# between apb_clk and core_clk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["pm_req", "pm_pgood"]
reason = "the power controller's request and power-good are asynchronous, each into a two-flop synchronizer in u_power"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.core_ack", "u_apb.irq_level"]
reason = "four-phase handshake of the register interface: the request (apb_clk), the acknowledge and the interrupt level (core_clk) each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n", "core_rst_n"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in the domain that it resets"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_address", "u_apb.held_wdata", "u_apb.desc_write"]
reason = "address, write data and direction are held in apb_clk while the request is up, and core_clk reads them only after the synchronized request (u_request_sync) starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata", "u_apb.core_error"]
reason = "read data and error are loaded in core_clk with the acknowledge and change only when the core starts its next access, after the request has fallen and risen again; core_rst_n leaves them as they are, so they are stable whenever apb_clk takes them into apb_prdata and apb_pslverr after the synchronized acknowledge (u_ack_sync), including in the cycles before the core reset reaches apb_clk"

[[mode]]
name = "func"
sdc = ["constraints/volute_rtx.sdc"]

[[mode]]
name = "lanes_off"
sdc = ["constraints/volute_rtx_lanes_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/volute_rtx_scan.sdc"]

[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
