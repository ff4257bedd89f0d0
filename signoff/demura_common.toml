# Shared by both revisions: port budgets by mode, power workload, macros, allowances, crossings and scan

# Port budgets where the specification's limits name no mode: the functional ports keep their shares in shift,
# and the scan ports keep theirs in func once the chains are stitched
[[timing.port]]
name = ["pix_in_*"]
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = ["pix_out_*"]
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = ["knot_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0, 10]
output_ns = [0, 10]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Power from the workload's clean window of full-width lines, fed where the chip's straps cross
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Register bits that do not exist
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has bits above 15, so they read 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pprot"]
reason = "registers are 32-bit words with at most 16 bits, and PPROT is ignored"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the flip-flop resets directly and holds them during shift"

# APB to clk
[[crossing]]
scheme = "synchroniser"
from = ["commit_req", "clear_req"]
reason = "four-phase commit and clear requests, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cmt_enable", "cmt_bypass", "cmt_levels", "cmt_gaps", "clear_bits"]
reason = "the committed set and the clear bits are stable while their request is high, and the clk side copies them only on the synchronized request"

# clk to APB
[[crossing]]
scheme = "synchroniser"
from = ["commit_ack", "clear_ack", "reload_req", "status_refill_late", "status_misaligned", "primed"]
reason = "handshake acknowledges, the reload request and the status bits, each through a two-flop synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into chains after synthesis"
