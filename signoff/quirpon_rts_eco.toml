# ------------------------------------------------------------------
# quirpon_rts_eco.toml  Sign-off configuration of the ECO revision
# ------------------------------------------------------------------
include = "signoff/quirpon_rts.limits.toml"
name    = "quirpon_rts-eco"
design  = "$eco/src/design.json"

# Build folders of the ECO and of the routed base it starts from
[vars]
eco  = "build/eco"
base = "build/layout"

[files]
synth = "$eco/synth/quirpon_rts.v"
def   = "$eco/layout/final.def"
gds   = "$eco/layout/final.gds"

# ------------------------------------------------------------------
# Frozen against the routed base
# ------------------------------------------------------------------
[frozen]
start  = "$base/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["g_bank*.u_arbiter.check_yielded*",
          "_39646_", "_39647_", "_39666_", "_39718_", "_39753_", "_39756_",
          "_40211_", "_40213_", "_40245_", "_40254_", "_40256_", "_40258_",
          "_40259_", "_40260_", "_41185_", "_41187_", "_41188_", "_41254_",
          "_45866_", "_45868_", "_45891_", "_45892_", "_45915_", "_45916_",
          "_46684_", "_46686_", "_46714_", "_46715_", "_47016_", "_47107_",
          "_47108_", "_47134_", "_47135_", "rebuffer584", "rebuffer591", "rebuffer592",
          "rebuffer597", "rebuffer598", "rebuffer652", "rebuffer653", "rebuffer660", "rebuffer661",
          "rebuffer752", "rebuffer753", "rebuffer759", "rebuffer760", "rebuffer1958", "remap6057",
          "remap6058", "remap6136", "remap6248", "remap6561", "remap6582", "remap7103",
          "remap7163", "remap7202", "remap7203", "remap8200", "remap8201", "remap8241",
          "remap8270", "remap8887", "remap8888", "remap8942", "remap8967"]
reason = "The four new check_yielded flops join the clock leaf of their arbiter's ack_turn flop. The 65 listed base cells drive nothing once the arbiters are edited, and the ECO stage removes them (build/eco/layout/eco_changes.txt lists them). Base cells on late paths through the change only swap to SLVT of the same footprint."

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
reason = "flops are swapped to scan flops after the floorplan and stitched into nine chains after global placement; the ECO's new flops are swapped and spliced into the chain of their arbiter"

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
reason = "configuration word and counter index, held from before the request rises until the acknowledge returns, and captured on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_counter_crossing.response_data"]
to     = ["u_counter_crossing.source_response"]
reason = "counter value, held by the core while the acknowledge is high, and captured on the synchronised acknowledge"

# ------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------
# Instances added to or moved in the routed base
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 500
