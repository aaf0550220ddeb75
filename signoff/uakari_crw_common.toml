# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]
lib = { typical = "build/views/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]
lib = { typical = "build/views/fakeram7_64x28.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
lib = { typical = "build/views/fakeram_256x64.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_request", "u_core_regs.core_acknowledge"]
reason = "the register port's four-phase request and the core's acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.op_data", "u_regs.op_write", "u_regs.op_address"]
reason = "held by the register port from before its request rises until the acknowledge returns, and taken by the core only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.core_read_data"]
reason = "read snapshot held by the core from before its acknowledge rises until the request falls, and taken by the port only under the synchronized acknowledge"

# SECOND BENCH
[[extra_bench]]
top = "response_stall_tb"
files = ["tb/response_stall_tb.sv"]
plusargs = [""]
