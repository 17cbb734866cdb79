# ===========================================================================
# eq_slice.common.toml : sign-off settings shared by eq_slice and its ECOs
# ===========================================================================

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/eq_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/eq_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Macros
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

# Port budgets that the specification leaves open. The scan ports carry 30%
# of their chain clock's period each way, and in shift mode the functional
# ports keep their functional budgets.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "smp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "phase*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "hresetn"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.reset_flag_ack", "u_ahb_slave.flag_armed", "u_ahb_slave.xfer_req",
          "u_core_regs.busy", "u_core_regs.core_pending", "u_core_regs.reset_flag",
          "u_core_regs.xfer_ack", "u_ffe.taps_loaded"]
reason = "handshake request and acknowledge, core reset flag, its acknowledge and armed bit, core pending bit, STATUS busy and taps"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through the two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.xfer_addr", "u_ahb_slave.xfer_wdata", "u_ahb_slave.xfer_write"]
reason = "held request words, read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.xfer_rdata", "u_core_regs.xfer_error"]
reason = "held response, read by the fabric side only after the synchronized acknowledge"

# Netlist structure
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells transfers from idle cycles by HTRANS[1] alone"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops after floorplan and stitches the chains after global placement"
