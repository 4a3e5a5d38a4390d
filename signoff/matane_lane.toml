include = "signoff/matane_lane.limits.toml"
design = "designs/matane_lane.json"

[files]
synth = "build/matane_lane/1_synth.v"
odb = "build/matane_lane/6_final.odb"
gds = "build/matane_lane/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/matane_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/matane_lane.shift.sdc"]

# PORT BUDGETS
# In functional operation the scan outputs only follow the chains' last flops. They keep the budget of
# the functional outputs of their clock, 500 ps on clk as at the codestream port and 4 ns on reg_clk.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# MACROS
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"

# Hardened partitions, timed by the views of their routed layouts
[[macro]]
name = "coder_part"
lef = "build/coder_part/routed/coder_part.lef"
gds = "build/coder_part/6_final.gds"
lib = { slow = "build/coder_part/routed/coder_part_slow.lib", typical = "build/coder_part/routed/coder_part_typical.lib", fast = "build/coder_part/routed/coder_part_fast.lib" }

[[macro]]
name = "rate_part"
lef = "build/rate_part/routed/rate_part.lef"
gds = "build/rate_part/6_final.gds"
lib = { slow = "build/rate_part/routed/rate_part_slow.lib", typical = "build/rate_part/routed/rate_part_typical.lib", fast = "build/rate_part/routed/rate_part_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronised in its own domain by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.cfg_req", "u_registers.sts_ack", "u_reset.reg_domain_rst_n"]
modes = ["func", "shift"]
reason = "configuration request and status acknowledge toggles, and the register domain's running level, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.cfg_ack", "u_core_config.sts_req", "u_core_config.needs_config", "u_core_config.status_clear",
        "u_reset.east_rst_n"]
modes = ["func", "shift"]
reason = "configuration acknowledge and status request toggles, and the core's need, status-clear and running levels, into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_registers.snap_*"]
modes = ["func", "shift"]
reason = "configuration words held from before the request toggles until the acknowledge returns; the core loads them through a clock gate enabled by the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.sts_*"]
modes = ["func", "shift"]
reason = "status words held from before the request toggles until the acknowledge returns; the register domain loads them through a clock gate enabled by the synchronised request"

# In scan shift the tester drives both resets in step with their clocks: the shift SDC gives them input
# delays on clk and reg_clk, so they are no crossing there and need no entry for that mode.

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register block decodes word addresses from reg_addr[7:2]; the two low bits are the byte offset within a 32-bit register and select nothing"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_en and test_mode are low in functional operation"

# POWER
[power]
workload = "test=workload"
