# ------------------------------------------------------------------
# quirpon_rts.toml  Sign-off configuration of the block
# ------------------------------------------------------------------
include = "signoff/quirpon_rts.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/quirpon_rts.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/quirpon_rts_func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/quirpon_rts_scan.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into nine chains after global placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_ingress.tx_ready_flop", "u_ingress.ack_ready_flop", "u_ingress.rfd_ready_flop"]
modes  = ["func"]
reason = "the raw core reset clears the three input ready flops at once, so no transfer is accepted in reset; at release their data input is still held low by the synchronised reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through a two-stage synchroniser on clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through a two-stage synchroniser on pclk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["scan"]
reason = "scan_mode bypasses both reset synchronisers, and the tester holds the resets still during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing.request", "u_config_crossing.acknowledge", "u_counter_crossing.request", "u_counter_crossing.acknowledge", "u_init.init_done"]
reason = "four-phase request and acknowledge of the configuration and counter handshakes, and the core-ready status bit"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.request_data", "u_counter_crossing.request_data"]
to     = ["u_config_crossing.destination_data", "u_counter_crossing.destination_data"]
reason = "configuration word and counter index, captured on the synchronised request. They have no reset and load only while the source is idle with the acknowledge low, so they hold from before the request rises until the acknowledge returns, and for at least two pclk periods after an APB reset drops the request, which outlasts the two clk synchroniser stages and the capture edge"

[[crossing]]
scheme = "qualified"
from   = ["u_counter_crossing.response_data"]
to     = ["u_counter_crossing.source_response"]
reason = "counter value, captured on the synchronised acknowledge. It has no reset and loads only on the capture in the core outside reset, so it holds while the acknowledge is high and through a core reset. After a core reset the core takes no counter request until initialization ends, long after an old acknowledge has left the pclk synchroniser"
