include = "signoff/das_top_eco.limits.toml"
name = "das_top_eco"
design = "designs/das_top_eco.json"

[vars]
views = "build/das_band/views"   # the partition's abstract and timing views, as its layout writes them

# The reference is the changed RTL's synthesis, and the layout the ECO stage's on the base's final database
[files]
synth = "build/das_top_eco/synth.v"
def = "build/das_top_eco/final.def"
gds = "build/das_top_eco/final.gds"

# Only metal and vias may change, and only on the layers that the patch's nets route on
[frozen]
start = "build/das_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/das_top.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/das_top.sdc"]
vars = { TIMING_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "das_band"
lef = "$views/das_band.lef"
gds = "build/das_band/final.gds"
lib = { slow = "$views/das_band_slow.lib", typical = "$views/das_band_typ.lib", fast = "$views/das_band_fast.lib" }

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_band*.rst_n", "u_band*.ring_rst_n"]
modes = ["func"]
reason = "raw resets pass to every copy, whose own reset synchronizers (judged in das_band's run) release them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through lib_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_commit.request", "u_ring.u_commit.acknowledge", "u_ring.u_commit.want", "u_front.refused",
        "u_front.clears_done", "u_front.running"]
reason = "configuration handshake (request, acknowledge, re-request) and core status flags, each bit through lib_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_commit.commit", "spare_c*_flop*"]
to = ["u_ring.u_commit.capture", "spare_c*_flop*"]
reason = "configuration held still for the whole handshake and captured only while the synchronized request is high; the ECO's commit and capture bits of LIVE_ONLY are spare flip-flops, which keep their spare names"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into the chains by the layout flow"
