[[macro]]
name = "rpm_slice"
lef = "$slice_views/rpm_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/rpm_slice_slow.lib", typical = "$slice_views/rpm_slice_typical.lib", fast = "$slice_views/rpm_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made in layout; the RTL joins the top's scan outputs to the slices' chain ends, and layout puts the top's own flops between them"

[[allow]]
what = "latch"
names = ["u_scan_lockup*"]
reason = "lockup latches where a chain leaves a clock tree: out of each slice into the top's flops, and from the clk tree to the apb_pclk tree on chain 0"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so the byte offset is not decoded, and every writable field lies in bits 1:0"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.access_req", "u_regs.access_ack"]
reason = "the four-phase request and acknowledge of each APB access, each through two flops of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_addr", "u_apb.access_write", "u_apb.access_wdata"]
reason = "held by the APB front end from the request's rise until the acknowledge, and read on the core side only under the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata", "u_regs.access_error"]
reason = "the core side's read snapshot and error, taken only while the core logic is out of reset and held from the acknowledge, which stays up through a core reset, until the request falls; taken on the APB side only under the synchronised acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_presetn"]
to = ["u_reset.u_apb_sync.stage"]
reason = "the APB reset pin, asserted at once and released through two flops of the APB clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset.top_reset_q"]
reason = "the core domain's reset state, taken into the APB domain so that an access during a core reset ends with PSLVERR"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage"]
reason = "the core reset pin, asynchronous, into a two-flop synchroniser whose first stage feeds only the second; the second stage clears the lookup ready registers and feeds the reset registers"