[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu_shift.sdc"]

# PORTS
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]               # half the shift period
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.410]             # as the issue port beside them
output_ns = [0.0, 0.410]

# Functional budgets stay on in shift mode, where the port flops shift with the chains.
[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "st_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "cmp_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"        # primary Vt, clocks and resets too
load_ff = 4

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.mode_enable", "u_registers.request"]
reason = "MODE.enable and the status request toggle, from cfg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.acknowledge", "u_core_reset.logic_reset"]
reason = "the status acknowledge toggle and the core reset state, from clk into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.hold"]
reason = "status hold register, changed only with the acknowledge toggle and copied once the synchronized acknowledge matches the request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement, so scan_out is tied low in the RTL"

# REGISTER PORT WIDTH
# The port is 32 bits wide, and the widest register (an error count) holds 16.
[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register has bits above 15, so these read bits are always 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "MODE is the only register whose write data is used, and it takes bit 0 alone, so the other write data bits are not read"
