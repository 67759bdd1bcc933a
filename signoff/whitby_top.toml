# ============================================================================
# whitby_top.toml : sign-off configuration of the Whitby-GEMM slice
# ============================================================================

include = "signoff/whitby_top.limits.toml"
design  = "designs/whitby_top.json"
patience = 6

[files]
synth = "build/whitby_top/1_synth.v"
odb   = "build/whitby_top/6_final.odb"
gds   = "build/whitby_top/whitby_top.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/whitby_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/whitby_top_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The scan ports carry no data in func; they are timed there at the shift
# share of their own clock's period, as in shift.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ---------------------------------------------------------------- tile
[[macro]]
name   = "whitby_tile"
lef    = "build/whitby_tile/whitby_tile.lef"
gds    = "build/whitby_tile/whitby_tile.gds"
report = "build/signoff/whitby_tile/report.json"
lib    = { slow = "build/whitby_tile/whitby_tile_SS.lib", typical = "build/whitby_tile/whitby_tile_TT.lib", fast = "build/whitby_tile/whitby_tile_FF.lib" }

# ---------------------------------------------------------------- crossings
# Reset bypass in shift: test mode selects the reset pins over their
# synchronizers, so that the scan clocks control the resets.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "ring_rst_n"]
reason = "in shift, test mode passes rst_n and ring_rst_n around their synchronizers by the reset muxes, as the scan protocol holds them static"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_reset.u_core_sync.stage1_q"]
reason = "rst_n is asynchronous at the pin and enters the core domain's two-flop reset synchronizer u_reset.u_core_sync; the test mode mux behind it is held at 0 in func"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_reset.u_ring_sync.stage1_q"]
reason = "ring_rst_n is asynchronous at the pin and enters the ring domain's two-flop reset synchronizer u_reset.u_ring_sync; the test mode mux behind it is held at 0 in func"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_req", "snap_req"]
to     = ["u_config_core.u_cfg_req_sync.stage1_q", "u_config_core.u_snap_req_sync.stage1_q"]
reason = "ring-to-core requests of the configuration and snapshot handshakes, each a level held until acknowledged, through whitby_sync in the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_ack", "snap_ack", "core_up", "running"]
to     = ["u_ring_regs.u_cfg_ack_sync.stage1_q", "u_ring_regs.u_snap_ack_sync.stage1_q", "u_ring_regs.u_core_up_sync.stage1_q", "u_ring_regs.u_running_sync.stage1_q"]
reason = "core-to-ring acknowledges and status levels (core out of reset, sequencer running), each through whitby_sync in the ring_clk domain"

[[crossing]]
scheme = "qualified"
from   = ["cfg_address", "cfg_data"]
to     = ["u_config_core.cap_address_q", "u_config_core.cap_data_q"]
reason = "address and data are held by the ring side from before req rises until ack is seen; the core captures them on the rise of the synchronized request of u_config_core.u_cfg_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["snap_vectors", "snap_layers", "snap_stalls", "snap_bubbles"]
to     = ["u_ring_regs.vectors_q", "u_ring_regs.layers_q", "u_ring_regs.stalls_q", "u_ring_regs.bubbles_q"]
reason = "the snapshot set is held by the core from its capture until the next request; the ring copies are loaded through a clock gate enabled from the acknowledge synchronizer u_ring_regs.u_snap_ack_sync"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the control region's chains are stitched after placement; the RTL ties the top's scan_out bits low and leaves their scan_in unread"

# ---------------------------------------------------------------- power
# Written by flow/top/bumps.py from the bump map (24 x 3 bumps, 16 um pads
# on a 35 um grid) and the M9 straps of the grid. Do not edit by hand.
[power]
sources.VDD = [
  ["M9", 25.533, 15.780],
  ["M9", 25.533, 19.280],
  ["M9", 25.533, 22.780],
  ["M9", 25.533, 26.280],
  ["M9", 25.533, 29.780],
  ["M9", 16.783, 15.780],
  ["M9", 16.783, 19.280],
  ["M9", 16.783, 22.780],
  ["M9", 16.783, 26.280],
  ["M9", 16.783, 29.780],
  ["M9", 25.533, 85.780],
  ["M9", 25.533, 89.280],
  ["M9", 25.533, 92.780],
  ["M9", 25.533, 96.280],
  ["M9", 25.533, 99.780],
  ["M9", 16.783, 85.780],
  ["M9", 16.783, 89.280],
  ["M9", 16.783, 92.780],
  ["M9", 16.783, 96.280],
  ["M9", 16.783, 99.780],
  ["M9", 60.533, 50.780],
  ["M9", 60.533, 54.280],
  ["M9", 60.533, 57.780],
  ["M9", 60.533, 61.280],
  ["M9", 60.533, 64.780],
  ["M9", 51.783, 50.780],
  ["M9", 51.783, 54.280],
  ["M9", 51.783, 57.780],
  ["M9", 51.783, 61.280],
  ["M9", 51.783, 64.780],
  ["M9", 95.533, 15.780],
  ["M9", 95.533, 19.280],
  ["M9", 95.533, 22.780],
  ["M9", 95.533, 26.280],
  ["M9", 95.533, 29.780],
  ["M9", 86.783, 15.780],
  ["M9", 86.783, 19.280],
  ["M9", 86.783, 22.780],
  ["M9", 86.783, 26.280],
  ["M9", 86.783, 29.780],
  ["M9", 95.533, 85.780],
  ["M9", 95.533, 89.280],
  ["M9", 95.533, 92.780],
  ["M9", 95.533, 96.280],
  ["M9", 95.533, 99.780],
  ["M9", 86.783, 85.780],
  ["M9", 86.783, 89.280],
  ["M9", 86.783, 92.780],
  ["M9", 86.783, 96.280],
  ["M9", 86.783, 99.780],
  ["M9", 130.533, 50.780],
  ["M9", 130.533, 54.280],
  ["M9", 130.533, 57.780],
  ["M9", 130.533, 61.280],
  ["M9", 130.533, 64.780],
  ["M9", 121.783, 50.780],
  ["M9", 121.783, 54.280],
  ["M9", 121.783, 57.780],
  ["M9", 121.783, 61.280],
  ["M9", 121.783, 64.780],
  ["M9", 165.533, 15.780],
  ["M9", 165.533, 19.280],
  ["M9", 165.533, 22.780],
  ["M9", 165.533, 26.280],
  ["M9", 165.533, 29.780],
  ["M9", 156.783, 15.780],
  ["M9", 156.783, 19.280],
  ["M9", 156.783, 22.780],
  ["M9", 156.783, 26.280],
  ["M9", 156.783, 29.780],
  ["M9", 165.533, 85.780],
  ["M9", 165.533, 89.280],
  ["M9", 165.533, 92.780],
  ["M9", 165.533, 96.280],
  ["M9", 165.533, 99.780],
  ["M9", 156.783, 85.780],
  ["M9", 156.783, 89.280],
  ["M9", 156.783, 92.780],
  ["M9", 156.783, 96.280],
  ["M9", 156.783, 99.780],
  ["M9", 200.533, 50.780],
  ["M9", 200.533, 54.280],
  ["M9", 200.533, 57.780],
  ["M9", 200.533, 61.280],
  ["M9", 200.533, 64.780],
  ["M9", 191.783, 50.780],
  ["M9", 191.783, 54.280],
  ["M9", 191.783, 57.780],
  ["M9", 191.783, 61.280],
  ["M9", 191.783, 64.780],
  ["M9", 235.533, 15.780],
  ["M9", 235.533, 19.280],
  ["M9", 235.533, 22.780],
  ["M9", 235.533, 26.280],
  ["M9", 235.533, 29.780],
  ["M9", 226.783, 15.780],
  ["M9", 226.783, 19.280],
  ["M9", 226.783, 22.780],
  ["M9", 226.783, 26.280],
  ["M9", 226.783, 29.780],
  ["M9", 235.533, 85.780],
  ["M9", 235.533, 89.280],
  ["M9", 235.533, 92.780],
  ["M9", 235.533, 96.280],
  ["M9", 235.533, 99.780],
  ["M9", 226.783, 85.780],
  ["M9", 226.783, 89.280],
  ["M9", 226.783, 92.780],
  ["M9", 226.783, 96.280],
  ["M9", 226.783, 99.780],
  ["M9", 270.533, 50.780],
  ["M9", 270.533, 54.280],
  ["M9", 270.533, 57.780],
  ["M9", 270.533, 61.280],
  ["M9", 270.533, 64.780],
  ["M9", 261.783, 50.780],
  ["M9", 261.783, 54.280],
  ["M9", 261.783, 57.780],
  ["M9", 261.783, 61.280],
  ["M9", 261.783, 64.780],
  ["M9", 305.533, 15.780],
  ["M9", 305.533, 19.280],
  ["M9", 305.533, 22.780],
  ["M9", 305.533, 26.280],
  ["M9", 305.533, 29.780],
  ["M9", 296.783, 15.780],
  ["M9", 296.783, 19.280],
  ["M9", 296.783, 22.780],
  ["M9", 296.783, 26.280],
  ["M9", 296.783, 29.780],
  ["M9", 305.533, 85.780],
  ["M9", 305.533, 89.280],
  ["M9", 305.533, 92.780],
  ["M9", 305.533, 96.280],
  ["M9", 305.533, 99.780],
  ["M9", 296.783, 85.780],
  ["M9", 296.783, 89.280],
  ["M9", 296.783, 92.780],
  ["M9", 296.783, 96.280],
  ["M9", 296.783, 99.780],
  ["M9", 340.533, 50.780],
  ["M9", 340.533, 54.280],
  ["M9", 340.533, 57.780],
  ["M9", 340.533, 61.280],
  ["M9", 340.533, 64.780],
  ["M9", 331.783, 50.780],
  ["M9", 331.783, 54.280],
  ["M9", 331.783, 57.780],
  ["M9", 331.783, 61.280],
  ["M9", 331.783, 64.780],
  ["M9", 375.533, 15.780],
  ["M9", 375.533, 19.280],
  ["M9", 375.533, 22.780],
  ["M9", 375.533, 26.280],
  ["M9", 375.533, 29.780],
  ["M9", 366.783, 15.780],
  ["M9", 366.783, 19.280],
  ["M9", 366.783, 22.780],
  ["M9", 366.783, 26.280],
  ["M9", 366.783, 29.780],
  ["M9", 375.533, 85.780],
  ["M9", 375.533, 89.280],
  ["M9", 375.533, 92.780],
  ["M9", 375.533, 96.280],
  ["M9", 375.533, 99.780],
  ["M9", 366.783, 85.780],
  ["M9", 366.783, 89.280],
  ["M9", 366.783, 92.780],
  ["M9", 366.783, 96.280],
  ["M9", 366.783, 99.780],
  ["M9", 410.533, 50.780],
  ["M9", 410.533, 54.280],
  ["M9", 410.533, 57.780],
  ["M9", 410.533, 61.280],
  ["M9", 410.533, 64.780],
  ["M9", 401.783, 50.780],
  ["M9", 401.783, 54.280],
  ["M9", 401.783, 57.780],
  ["M9", 401.783, 61.280],
  ["M9", 401.783, 64.780],
  ["M9", 445.533, 15.780],
  ["M9", 445.533, 19.280],
  ["M9", 445.533, 22.780],
  ["M9", 445.533, 26.280],
  ["M9", 445.533, 29.780],
  ["M9", 436.783, 15.780],
  ["M9", 436.783, 19.280],
  ["M9", 436.783, 22.780],
  ["M9", 436.783, 26.280],
  ["M9", 436.783, 29.780],
  ["M9", 445.533, 85.780],
  ["M9", 445.533, 89.280],
  ["M9", 445.533, 92.780],
  ["M9", 445.533, 96.280],
  ["M9", 445.533, 99.780],
  ["M9", 436.783, 85.780],
  ["M9", 436.783, 89.280],
  ["M9", 436.783, 92.780],
  ["M9", 436.783, 96.280],
  ["M9", 436.783, 99.780],
  ["M9", 480.533, 50.780],
  ["M9", 480.533, 54.280],
  ["M9", 480.533, 57.780],
  ["M9", 480.533, 61.280],
  ["M9", 480.533, 64.780],
  ["M9", 471.783, 50.780],
  ["M9", 471.783, 54.280],
  ["M9", 471.783, 57.780],
  ["M9", 471.783, 61.280],
  ["M9", 471.783, 64.780],
  ["M9", 515.533, 15.780],
  ["M9", 515.533, 19.280],
  ["M9", 515.533, 22.780],
  ["M9", 515.533, 26.280],
  ["M9", 515.533, 29.780],
  ["M9", 506.783, 15.780],
  ["M9", 506.783, 19.280],
  ["M9", 506.783, 22.780],
  ["M9", 506.783, 26.280],
  ["M9", 506.783, 29.780],
  ["M9", 515.533, 85.780],
  ["M9", 515.533, 89.280],
  ["M9", 515.533, 92.780],
  ["M9", 515.533, 96.280],
  ["M9", 515.533, 99.780],
  ["M9", 506.783, 85.780],
  ["M9", 506.783, 89.280],
  ["M9", 506.783, 92.780],
  ["M9", 506.783, 96.280],
  ["M9", 506.783, 99.780],
  ["M9", 550.533, 50.780],
  ["M9", 550.533, 54.280],
  ["M9", 550.533, 57.780],
  ["M9", 550.533, 61.280],
  ["M9", 550.533, 64.780],
  ["M9", 541.783, 50.780],
  ["M9", 541.783, 54.280],
  ["M9", 541.783, 57.780],
  ["M9", 541.783, 61.280],
  ["M9", 541.783, 64.780],
  ["M9", 585.533, 15.780],
  ["M9", 585.533, 19.280],
  ["M9", 585.533, 22.780],
  ["M9", 585.533, 26.280],
  ["M9", 585.533, 29.780],
  ["M9", 576.783, 15.780],
  ["M9", 576.783, 19.280],
  ["M9", 576.783, 22.780],
  ["M9", 576.783, 26.280],
  ["M9", 576.783, 29.780],
  ["M9", 585.533, 85.780],
  ["M9", 585.533, 89.280],
  ["M9", 585.533, 92.780],
  ["M9", 585.533, 96.280],
  ["M9", 585.533, 99.780],
  ["M9", 576.783, 85.780],
  ["M9", 576.783, 89.280],
  ["M9", 576.783, 92.780],
  ["M9", 576.783, 96.280],
  ["M9", 576.783, 99.780],
  ["M9", 620.533, 50.780],
  ["M9", 620.533, 54.280],
  ["M9", 620.533, 57.780],
  ["M9", 620.533, 61.280],
  ["M9", 620.533, 64.780],
  ["M9", 611.783, 50.780],
  ["M9", 611.783, 54.280],
  ["M9", 611.783, 57.780],
  ["M9", 611.783, 61.280],
  ["M9", 611.783, 64.780],
  ["M9", 655.533, 15.780],
  ["M9", 655.533, 19.280],
  ["M9", 655.533, 22.780],
  ["M9", 655.533, 26.280],
  ["M9", 655.533, 29.780],
  ["M9", 646.783, 15.780],
  ["M9", 646.783, 19.280],
  ["M9", 646.783, 22.780],
  ["M9", 646.783, 26.280],
  ["M9", 646.783, 29.780],
  ["M9", 655.533, 85.780],
  ["M9", 655.533, 89.280],
  ["M9", 655.533, 92.780],
  ["M9", 655.533, 96.280],
  ["M9", 655.533, 99.780],
  ["M9", 646.783, 85.780],
  ["M9", 646.783, 89.280],
  ["M9", 646.783, 92.780],
  ["M9", 646.783, 96.280],
  ["M9", 646.783, 99.780],
  ["M9", 690.533, 50.780],
  ["M9", 690.533, 54.280],
  ["M9", 690.533, 57.780],
  ["M9", 690.533, 61.280],
  ["M9", 690.533, 64.780],
  ["M9", 681.783, 50.780],
  ["M9", 681.783, 54.280],
  ["M9", 681.783, 57.780],
  ["M9", 681.783, 61.280],
  ["M9", 681.783, 64.780],
  ["M9", 725.533, 15.780],
  ["M9", 725.533, 19.280],
  ["M9", 725.533, 22.780],
  ["M9", 725.533, 26.280],
  ["M9", 725.533, 29.780],
  ["M9", 716.783, 15.780],
  ["M9", 716.783, 19.280],
  ["M9", 716.783, 22.780],
  ["M9", 716.783, 26.280],
  ["M9", 716.783, 29.780],
  ["M9", 725.533, 85.780],
  ["M9", 725.533, 89.280],
  ["M9", 725.533, 92.780],
  ["M9", 725.533, 96.280],
  ["M9", 725.533, 99.780],
  ["M9", 716.783, 85.780],
  ["M9", 716.783, 89.280],
  ["M9", 716.783, 92.780],
  ["M9", 716.783, 96.280],
  ["M9", 716.783, 99.780],
  ["M9", 760.533, 50.780],
  ["M9", 760.533, 54.280],
  ["M9", 760.533, 57.780],
  ["M9", 760.533, 61.280],
  ["M9", 760.533, 64.780],
  ["M9", 751.783, 50.780],
  ["M9", 751.783, 54.280],
  ["M9", 751.783, 57.780],
  ["M9", 751.783, 61.280],
  ["M9", 751.783, 64.780],
  ["M9", 795.533, 15.780],
  ["M9", 795.533, 19.280],
  ["M9", 795.533, 22.780],
  ["M9", 795.533, 26.280],
  ["M9", 795.533, 29.780],
  ["M9", 786.783, 15.780],
  ["M9", 786.783, 19.280],
  ["M9", 786.783, 22.780],
  ["M9", 786.783, 26.280],
  ["M9", 786.783, 29.780],
  ["M9", 795.533, 85.780],
  ["M9", 795.533, 89.280],
  ["M9", 795.533, 92.780],
  ["M9", 795.533, 96.280],
  ["M9", 795.533, 99.780],
  ["M9", 786.783, 85.780],
  ["M9", 786.783, 89.280],
  ["M9", 786.783, 92.780],
  ["M9", 786.783, 96.280],
  ["M9", 786.783, 99.780],
  ["M9", 830.533, 50.780],
  ["M9", 830.533, 54.280],
  ["M9", 830.533, 57.780],
  ["M9", 830.533, 61.280],
  ["M9", 830.533, 64.780],
  ["M9", 821.783, 50.780],
  ["M9", 821.783, 54.280],
  ["M9", 821.783, 57.780],
  ["M9", 821.783, 61.280],
  ["M9", 821.783, 64.780],
]
sources.VSS = [
  ["M9", 21.158, 50.780],
  ["M9", 21.158, 54.280],
  ["M9", 21.158, 57.780],
  ["M9", 21.158, 61.280],
  ["M9", 21.158, 64.780],
  ["M9", 12.408, 50.780],
  ["M9", 12.408, 54.280],
  ["M9", 12.408, 57.780],
  ["M9", 12.408, 61.280],
  ["M9", 12.408, 64.780],
  ["M9", 56.158, 15.780],
  ["M9", 56.158, 19.280],
  ["M9", 56.158, 22.780],
  ["M9", 56.158, 26.280],
  ["M9", 56.158, 29.780],
  ["M9", 47.408, 15.780],
  ["M9", 47.408, 19.280],
  ["M9", 47.408, 22.780],
  ["M9", 47.408, 26.280],
  ["M9", 47.408, 29.780],
  ["M9", 56.158, 85.780],
  ["M9", 56.158, 89.280],
  ["M9", 56.158, 92.780],
  ["M9", 56.158, 96.280],
  ["M9", 56.158, 99.780],
  ["M9", 47.408, 85.780],
  ["M9", 47.408, 89.280],
  ["M9", 47.408, 92.780],
  ["M9", 47.408, 96.280],
  ["M9", 47.408, 99.780],
  ["M9", 91.158, 50.780],
  ["M9", 91.158, 54.280],
  ["M9", 91.158, 57.780],
  ["M9", 91.158, 61.280],
  ["M9", 91.158, 64.780],
  ["M9", 82.408, 50.780],
  ["M9", 82.408, 54.280],
  ["M9", 82.408, 57.780],
  ["M9", 82.408, 61.280],
  ["M9", 82.408, 64.780],
  ["M9", 126.158, 15.780],
  ["M9", 126.158, 19.280],
  ["M9", 126.158, 22.780],
  ["M9", 126.158, 26.280],
  ["M9", 126.158, 29.780],
  ["M9", 117.408, 15.780],
  ["M9", 117.408, 19.280],
  ["M9", 117.408, 22.780],
  ["M9", 117.408, 26.280],
  ["M9", 117.408, 29.780],
  ["M9", 126.158, 85.780],
  ["M9", 126.158, 89.280],
  ["M9", 126.158, 92.780],
  ["M9", 126.158, 96.280],
  ["M9", 126.158, 99.780],
  ["M9", 117.408, 85.780],
  ["M9", 117.408, 89.280],
  ["M9", 117.408, 92.780],
  ["M9", 117.408, 96.280],
  ["M9", 117.408, 99.780],
  ["M9", 161.158, 50.780],
  ["M9", 161.158, 54.280],
  ["M9", 161.158, 57.780],
  ["M9", 161.158, 61.280],
  ["M9", 161.158, 64.780],
  ["M9", 152.408, 50.780],
  ["M9", 152.408, 54.280],
  ["M9", 152.408, 57.780],
  ["M9", 152.408, 61.280],
  ["M9", 152.408, 64.780],
  ["M9", 196.158, 15.780],
  ["M9", 196.158, 19.280],
  ["M9", 196.158, 22.780],
  ["M9", 196.158, 26.280],
  ["M9", 196.158, 29.780],
  ["M9", 187.408, 15.780],
  ["M9", 187.408, 19.280],
  ["M9", 187.408, 22.780],
  ["M9", 187.408, 26.280],
  ["M9", 187.408, 29.780],
  ["M9", 196.158, 85.780],
  ["M9", 196.158, 89.280],
  ["M9", 196.158, 92.780],
  ["M9", 196.158, 96.280],
  ["M9", 196.158, 99.780],
  ["M9", 187.408, 85.780],
  ["M9", 187.408, 89.280],
  ["M9", 187.408, 92.780],
  ["M9", 187.408, 96.280],
  ["M9", 187.408, 99.780],
  ["M9", 231.158, 50.780],
  ["M9", 231.158, 54.280],
  ["M9", 231.158, 57.780],
  ["M9", 231.158, 61.280],
  ["M9", 231.158, 64.780],
  ["M9", 222.408, 50.780],
  ["M9", 222.408, 54.280],
  ["M9", 222.408, 57.780],
  ["M9", 222.408, 61.280],
  ["M9", 222.408, 64.780],
  ["M9", 266.158, 15.780],
  ["M9", 266.158, 19.280],
  ["M9", 266.158, 22.780],
  ["M9", 266.158, 26.280],
  ["M9", 266.158, 29.780],
  ["M9", 257.408, 15.780],
  ["M9", 257.408, 19.280],
  ["M9", 257.408, 22.780],
  ["M9", 257.408, 26.280],
  ["M9", 257.408, 29.780],
  ["M9", 266.158, 85.780],
  ["M9", 266.158, 89.280],
  ["M9", 266.158, 92.780],
  ["M9", 266.158, 96.280],
  ["M9", 266.158, 99.780],
  ["M9", 257.408, 85.780],
  ["M9", 257.408, 89.280],
  ["M9", 257.408, 92.780],
  ["M9", 257.408, 96.280],
  ["M9", 257.408, 99.780],
  ["M9", 301.158, 50.780],
  ["M9", 301.158, 54.280],
  ["M9", 301.158, 57.780],
  ["M9", 301.158, 61.280],
  ["M9", 301.158, 64.780],
  ["M9", 292.408, 50.780],
  ["M9", 292.408, 54.280],
  ["M9", 292.408, 57.780],
  ["M9", 292.408, 61.280],
  ["M9", 292.408, 64.780],
  ["M9", 336.158, 15.780],
  ["M9", 336.158, 19.280],
  ["M9", 336.158, 22.780],
  ["M9", 336.158, 26.280],
  ["M9", 336.158, 29.780],
  ["M9", 327.408, 15.780],
  ["M9", 327.408, 19.280],
  ["M9", 327.408, 22.780],
  ["M9", 327.408, 26.280],
  ["M9", 327.408, 29.780],
  ["M9", 336.158, 85.780],
  ["M9", 336.158, 89.280],
  ["M9", 336.158, 92.780],
  ["M9", 336.158, 96.280],
  ["M9", 336.158, 99.780],
  ["M9", 327.408, 85.780],
  ["M9", 327.408, 89.280],
  ["M9", 327.408, 92.780],
  ["M9", 327.408, 96.280],
  ["M9", 327.408, 99.780],
  ["M9", 371.158, 50.780],
  ["M9", 371.158, 54.280],
  ["M9", 371.158, 57.780],
  ["M9", 371.158, 61.280],
  ["M9", 371.158, 64.780],
  ["M9", 362.408, 50.780],
  ["M9", 362.408, 54.280],
  ["M9", 362.408, 57.780],
  ["M9", 362.408, 61.280],
  ["M9", 362.408, 64.780],
  ["M9", 406.158, 15.780],
  ["M9", 406.158, 19.280],
  ["M9", 406.158, 22.780],
  ["M9", 406.158, 26.280],
  ["M9", 406.158, 29.780],
  ["M9", 397.408, 15.780],
  ["M9", 397.408, 19.280],
  ["M9", 397.408, 22.780],
  ["M9", 397.408, 26.280],
  ["M9", 397.408, 29.780],
  ["M9", 406.158, 85.780],
  ["M9", 406.158, 89.280],
  ["M9", 406.158, 92.780],
  ["M9", 406.158, 96.280],
  ["M9", 406.158, 99.780],
  ["M9", 397.408, 85.780],
  ["M9", 397.408, 89.280],
  ["M9", 397.408, 92.780],
  ["M9", 397.408, 96.280],
  ["M9", 397.408, 99.780],
  ["M9", 441.158, 50.780],
  ["M9", 441.158, 54.280],
  ["M9", 441.158, 57.780],
  ["M9", 441.158, 61.280],
  ["M9", 441.158, 64.780],
  ["M9", 432.408, 50.780],
  ["M9", 432.408, 54.280],
  ["M9", 432.408, 57.780],
  ["M9", 432.408, 61.280],
  ["M9", 432.408, 64.780],
  ["M9", 476.158, 15.780],
  ["M9", 476.158, 19.280],
  ["M9", 476.158, 22.780],
  ["M9", 476.158, 26.280],
  ["M9", 476.158, 29.780],
  ["M9", 467.408, 15.780],
  ["M9", 467.408, 19.280],
  ["M9", 467.408, 22.780],
  ["M9", 467.408, 26.280],
  ["M9", 467.408, 29.780],
  ["M9", 476.158, 85.780],
  ["M9", 476.158, 89.280],
  ["M9", 476.158, 92.780],
  ["M9", 476.158, 96.280],
  ["M9", 476.158, 99.780],
  ["M9", 467.408, 85.780],
  ["M9", 467.408, 89.280],
  ["M9", 467.408, 92.780],
  ["M9", 467.408, 96.280],
  ["M9", 467.408, 99.780],
  ["M9", 511.158, 50.780],
  ["M9", 511.158, 54.280],
  ["M9", 511.158, 57.780],
  ["M9", 511.158, 61.280],
  ["M9", 511.158, 64.780],
  ["M9", 502.408, 50.780],
  ["M9", 502.408, 54.280],
  ["M9", 502.408, 57.780],
  ["M9", 502.408, 61.280],
  ["M9", 502.408, 64.780],
  ["M9", 546.158, 15.780],
  ["M9", 546.158, 19.280],
  ["M9", 546.158, 22.780],
  ["M9", 546.158, 26.280],
  ["M9", 546.158, 29.780],
  ["M9", 537.408, 15.780],
  ["M9", 537.408, 19.280],
  ["M9", 537.408, 22.780],
  ["M9", 537.408, 26.280],
  ["M9", 537.408, 29.780],
  ["M9", 546.158, 85.780],
  ["M9", 546.158, 89.280],
  ["M9", 546.158, 92.780],
  ["M9", 546.158, 96.280],
  ["M9", 546.158, 99.780],
  ["M9", 537.408, 85.780],
  ["M9", 537.408, 89.280],
  ["M9", 537.408, 92.780],
  ["M9", 537.408, 96.280],
  ["M9", 537.408, 99.780],
  ["M9", 581.158, 50.780],
  ["M9", 581.158, 54.280],
  ["M9", 581.158, 57.780],
  ["M9", 581.158, 61.280],
  ["M9", 581.158, 64.780],
  ["M9", 572.408, 50.780],
  ["M9", 572.408, 54.280],
  ["M9", 572.408, 57.780],
  ["M9", 572.408, 61.280],
  ["M9", 572.408, 64.780],
  ["M9", 616.158, 15.780],
  ["M9", 616.158, 19.280],
  ["M9", 616.158, 22.780],
  ["M9", 616.158, 26.280],
  ["M9", 616.158, 29.780],
  ["M9", 607.408, 15.780],
  ["M9", 607.408, 19.280],
  ["M9", 607.408, 22.780],
  ["M9", 607.408, 26.280],
  ["M9", 607.408, 29.780],
  ["M9", 616.158, 85.780],
  ["M9", 616.158, 89.280],
  ["M9", 616.158, 92.780],
  ["M9", 616.158, 96.280],
  ["M9", 616.158, 99.780],
  ["M9", 607.408, 85.780],
  ["M9", 607.408, 89.280],
  ["M9", 607.408, 92.780],
  ["M9", 607.408, 96.280],
  ["M9", 607.408, 99.780],
  ["M9", 651.158, 50.780],
  ["M9", 651.158, 54.280],
  ["M9", 651.158, 57.780],
  ["M9", 651.158, 61.280],
  ["M9", 651.158, 64.780],
  ["M9", 642.408, 50.780],
  ["M9", 642.408, 54.280],
  ["M9", 642.408, 57.780],
  ["M9", 642.408, 61.280],
  ["M9", 642.408, 64.780],
  ["M9", 686.158, 15.780],
  ["M9", 686.158, 19.280],
  ["M9", 686.158, 22.780],
  ["M9", 686.158, 26.280],
  ["M9", 686.158, 29.780],
  ["M9", 677.408, 15.780],
  ["M9", 677.408, 19.280],
  ["M9", 677.408, 22.780],
  ["M9", 677.408, 26.280],
  ["M9", 677.408, 29.780],
  ["M9", 686.158, 85.780],
  ["M9", 686.158, 89.280],
  ["M9", 686.158, 92.780],
  ["M9", 686.158, 96.280],
  ["M9", 686.158, 99.780],
  ["M9", 677.408, 85.780],
  ["M9", 677.408, 89.280],
  ["M9", 677.408, 92.780],
  ["M9", 677.408, 96.280],
  ["M9", 677.408, 99.780],
  ["M9", 721.158, 50.780],
  ["M9", 721.158, 54.280],
  ["M9", 721.158, 57.780],
  ["M9", 721.158, 61.280],
  ["M9", 721.158, 64.780],
  ["M9", 712.408, 50.780],
  ["M9", 712.408, 54.280],
  ["M9", 712.408, 57.780],
  ["M9", 712.408, 61.280],
  ["M9", 712.408, 64.780],
  ["M9", 756.158, 15.780],
  ["M9", 756.158, 19.280],
  ["M9", 756.158, 22.780],
  ["M9", 756.158, 26.280],
  ["M9", 756.158, 29.780],
  ["M9", 747.408, 15.780],
  ["M9", 747.408, 19.280],
  ["M9", 747.408, 22.780],
  ["M9", 747.408, 26.280],
  ["M9", 747.408, 29.780],
  ["M9", 756.158, 85.780],
  ["M9", 756.158, 89.280],
  ["M9", 756.158, 92.780],
  ["M9", 756.158, 96.280],
  ["M9", 756.158, 99.780],
  ["M9", 747.408, 85.780],
  ["M9", 747.408, 89.280],
  ["M9", 747.408, 92.780],
  ["M9", 747.408, 96.280],
  ["M9", 747.408, 99.780],
  ["M9", 791.158, 50.780],
  ["M9", 791.158, 54.280],
  ["M9", 791.158, 57.780],
  ["M9", 791.158, 61.280],
  ["M9", 791.158, 64.780],
  ["M9", 782.408, 50.780],
  ["M9", 782.408, 54.280],
  ["M9", 782.408, 57.780],
  ["M9", 782.408, 61.280],
  ["M9", 782.408, 64.780],
  ["M9", 826.158, 15.780],
  ["M9", 826.158, 19.280],
  ["M9", 826.158, 22.780],
  ["M9", 826.158, 26.280],
  ["M9", 826.158, 29.780],
  ["M9", 817.408, 15.780],
  ["M9", 817.408, 19.280],
  ["M9", 817.408, 22.780],
  ["M9", 817.408, 26.280],
  ["M9", 817.408, 29.780],
  ["M9", 826.158, 85.780],
  ["M9", 826.158, 89.280],
  ["M9", 826.158, 92.780],
  ["M9", 826.158, 96.280],
  ["M9", 826.158, 99.780],
  ["M9", 817.408, 85.780],
  ["M9", 817.408, 89.280],
  ["M9", 817.408, 92.780],
  ["M9", 817.408, 96.280],
  ["M9", 817.408, 99.780],
]
