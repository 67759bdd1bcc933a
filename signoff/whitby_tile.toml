# ============================================================================
# whitby_tile.toml : sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/whitby_tile.limits.toml"
design = "designs/whitby_tile.json"

[files]
synth = "build/whitby_tile/1_synth.v"
odb   = "build/whitby_tile/6_final.odb"
gds   = "build/whitby_tile/whitby_tile.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/whitby_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/whitby_tile_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The tile's own budgets, derived from the top's and the routed top's
# delays between its ports and the tile pins.
[[timing.port]]
name      = "wgt_*"
modes     = ["func"]
input_ns  = [0.0, 0.475]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.45]

[[timing.port]]
name     = "act_in_*"
modes    = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = "act_out_*"
modes     = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name     = ["stall", "rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name      = ["hold_req", "cb_full"]
modes     = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL leaves scan_out tied low and scan_in unread"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass, since it registers the top's synchronized reset once at the pin; test_mode stays in the port list so that every tile port of the interface is present"
