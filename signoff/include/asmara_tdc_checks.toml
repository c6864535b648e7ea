[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# the 125 MHz grade on the same layout: the functional constraints with tdc_clk at 8 ns
[[mode]]
name = "func125"
sdc = ["constraints/func.sdc"]
vars = { TDC_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# the workload run marks its steady state; the mode and the bench's period are variables so that
# the 125 MHz grade's power can be measured on the same workload
[power]
workload = "test=workload$power_args"
mode = "$power_mode"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the SRAM address and mask pins carry 0.04 ns, which no cell meets; the SDC's transition limit holds them
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the macro view limits these inputs to 0.04 ns of transition, below what any drive cell reaches"
# budgets that the specification sets beyond the limits
[[timing.port]]
name = "rd_ready"
modes = ["func", "func125", "shift"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["prdata", "pready", "pslverr", "irq"]
modes = ["func", "func125", "shift"]
output_ns = [0.0, 8.0]
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "presetn", "test_mode"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["tdc_clk", "pclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "scan_in"
modes = ["func", "func125"]
input_ns = [0.0, 2.5]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out"
modes = ["func", "func125"]
output_ns = [0.0, 2.5]
load_ff = 10.0

[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10.0

[[timing.port]]
name = "scan_en"
modes = ["func", "func125"]
driver = "sky130_fd_sc_hd__buf_2"

# functional ports keep their budgets in shift
[[timing.port]]
name = "ip_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "sweep_trig"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["rd_data", "rd_valid", "rd_last"]
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 10.0


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is stitched in the flow"

# the derivative wraps the block, so names may carry its instance
[[crossing]]
scheme = "synchroniser"
from = ["*u_bridge_pclk.req", "*u_bridge_tdc.ack", "*u_regfile.irq_pending"]
reason = "request, acknowledge and interrupt levels"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "*u_apb_reset.stages[1]", "*u_core_reset.stages[1]"]
reason = "resets through their synchronizers"

[[crossing]]
scheme = "qualified"
from = ["*u_bridge_tdc.held_error", "*u_bridge_tdc.held_rdata", "*u_bridge_pclk.held_addr", "*u_bridge_pclk.held_wdata", "*u_bridge_pclk.held_write"]
reason = "words held under the request and acknowledge handshake"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are word aligned, so the byte offset is unused; a transfer is taken in its setup phase and pready comes at least four cycles later, always in the access phase"
