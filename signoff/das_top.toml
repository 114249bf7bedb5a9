include = "signoff/das_top.limits.toml"
design = "designs/das_top.json"

[vars]
views = "build/das_band/views"   # the partition's abstract and timing views, as its layout writes them

[files]
synth = "build/das_top/synth.v"
def = "build/das_top/final.def"
gds = "build/das_top/final.gds"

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
from = ["u_ring.u_commit.request", "u_ring.u_commit.acknowledge", "u_ring.u_commit.want", "u_ring.u_commit.ready",
        "u_ring.u_commit.down", "u_front.refused", "u_front.clears_done", "u_front.running"]
reason = "configuration handshake (request, acknowledge, re-request, core ready and its acknowledge) and core status flags, each bit through lib_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_commit.commit"]
to = ["u_ring.u_commit.capture"]
reason = "configuration held still for the whole handshake and captured only while the synchronized request is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into the chains by the layout flow"
