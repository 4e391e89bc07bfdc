include = ["signoff/erodium_smu_h128.limits.toml"]
design = "designs/erodium_smu_h128.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["h128/sim/fakeregfile_64x64.sv"]

# scan ports in functional mode, budgeted as the ingest and output ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.330]

# the hardened slice of the derivative
[[macro]]
name = "smu_slice"
lef = "build/h128/smu_slice/views/smu_slice.lef"
gds = "build/h128/smu_slice/views/smu_slice.gds"
lib = { slow = "build/h128/smu_slice/views/smu_slice_ss.lib", fast = "build/h128/smu_slice/views/smu_slice_ff.lib", typical = "build/h128/smu_slice/views/smu_slice_tt.lib" }

[[mode]]
name = "func"
sdc = ["constraints/erodium_smu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erodium_smu_shift.sdc"]

# the derivative's top, synthesised from its RTL and laid out anew
[files]
synth = "build/h128/erodium_smu/synth.v"
odb = "build/h128/erodium_smu/final.odb"
gds = "build/h128/erodium_smu/final.gds"

# Release 1.2.1's ports in release 1.2.1's order on each edge, on a shorter
# outline of the same width.
[frozen]
start = "build/metal/erodium_smu/final.odb"
keep = ["ports", "pin_order"]

# bumps every 30 um on each rail, each fed along the 12 um of strap under its
# pad, as the top's power grid stage writes them (make top-pdn,
# power_sources.toml in its build folder)
[power]

# scan is stitched after placement; functional mode holds its enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# register port handshake, each level through two flops
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_ack", "u_reg_host.host_request"]
reason = "four-phase request and acknowledge levels between reg_clk and clk"

# resets asserted at once and released through two flops
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1_n", "u_reg_reset_sync.stage2_n"]
modes = ["func"]
reason = "the register port reset, an outside pin"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n"]
modes = ["func"]
reason = "the core reset, an outside pin"

# held words, loaded under the synchronized handshake
[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_read_data"]
to = ["u_reg_host.reg_rdata"]
reason = "read data is loaded in clk with the acknowledge and copied in reg_clk only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_host.command_address", "u_reg_host.command_write", "u_reg_host.command_write_data"]
reason = "the command is loaded in reg_clk with the request and held until the synchronized acknowledge falls; the core samples it only on the synchronized request"
