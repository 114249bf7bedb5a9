include = "signoff/das_band.limits.toml"
design = "designs/das_band.json"

[files]
synth = "build/das_band/synth.v"
def = "build/das_band/final.def"
gds = "build/das_band/final.gds"

# Supplies are fed over the partition's TopMetal1 supply pins, sign-off's default for
# a block, as the top's TopMetal2 straps land on them every 40 um in integration.

[[mode]]
name = "func"
sdc = ["constraints/das_band.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/das_band.sdc"]
vars = { TIMING_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The top's memory, for the top's bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Port budgets of the partition, one set for all four copies (constraints/das_band.sdc
# derives them). Feedthrough lanes carry no port delay: set_max_delay bounds them.
[[timing.port]]
name = ["smp_e*", "lch_e[0]", "ref_e[0]", "ref_e[1]", "ref_e[2]", "ref_e[3]", "ref_e[4]",
        "ref_e[5]", "ref_e[6]", "ref_e[7]", "ref_e[8]", "ref_e[9]", "ref_e[10]", "ref_e[11]",
        "ref_e[12]", "ref_e[13]", "ref_e[14]", "ref_e[15]", "ref_e[16]", "ref_e[17]"]
input_ns = [0.0, 3.8]            # westward lane 0 in band 0: 0.8 ns of the top and three copies

[[timing.port]]
name = ["res_e[0]", "res_e[1]", "res_e[2]", "res_e[3]", "res_e[4]", "res_e[5]", "res_e[6]",
        "res_e[7]", "res_e[8]", "res_e[9]", "res_e[10]", "res_e[11]", "res_e[12]", "res_e[13]",
        "res_e[14]", "res_e[15]", "res_e[16]", "res_e[17]", "res_e[18]", "res_e[19]",
        "res_e[20]", "res_e[21]", "res_e[22]", "res_e[23]", "res_e[24]", "res_e[25]",
        "res_e[26]", "res_e[27]", "res_e[28]", "res_e[29]", "res_e[30]", "res_e[31]",
        "res_e[32]", "res_e[33]", "res_e[34]", "res_e[35]"]
output_ns = [0.0, 5.3]           # own result lane from band 0: three copies with skew and 0.8 ns of the top

[[timing.port]]
name = ["smp_w*"]
output_ns = [0.0, 0.0]           # the sample feedthrough: its 1.0 ns stand in smp_e's input delay, counted to this output

[[timing.port]]
name = ["ring_w*"]
input_ns = [0.0, 5.4]            # band 0's ring input from the top's east edge, through four copies

[[timing.port]]
name = ["scan_w*"]
input_ns = [0.0, 15.2]           # band 0's chains from the top's scan inputs, through the top and four copies

[[timing.port]]
name = ["ring_e*", "scan_e*"]
output_ns = [0.0, 1.5]           # to the east neighbour's register, with one copy's clock skew

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"          # neighbours drive and load the pins like the top's environment
load_ff = 15

[[allow]]
what = "constant_output"
names = ["lch_w[3]", "ref_w[54]", "ref_w[55]", "ref_w[56]", "ref_w[57]", "ref_w[58]",
         "ref_w[59]", "ref_w[60]", "ref_w[61]", "ref_w[62]", "ref_w[63]", "ref_w[64]",
         "ref_w[65]", "ref_w[66]", "ref_w[67]", "ref_w[68]", "ref_w[69]", "ref_w[70]",
         "ref_w[71]"]
reason = "west lane 3 of the launch and reference buses has no upstream copy, so every copy ties it low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through lib_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_crossing.request", "u_ring.u_crossing.acknowledge", "u_ring.u_crossing.want",
        "u_ring.u_crossing.ready", "u_ring.u_crossing.down", "u_ring.status_core"]
reason = "configuration handshake (request, acknowledge, re-request, core ready and its acknowledge) and core status flags, each bit through lib_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_crossing.commit"]
to = ["u_ring.u_crossing.capture"]
reason = "configuration held still for the whole handshake and captured only while the synchronized request is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_w*", "scan_e*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into the chains by the layout flow"

# The register pairing of the rtl check reads the CORDIC's vector registers, held in unpacked
# arrays of a packed struct, as different next states and finds no partner for bits that
# synthesis drops as sign copies. The equivalence checker proves the placed netlist equal to
# the RTL (make equiv), and gate simulation of the final netlist matches the model.
[[retimed]]
registers = ["u_cordic.*"]
reason = "the CORDIC's vector registers are proved equal to the RTL by the equivalence checker; the rtl check's random runs cannot pair its struct-array registers"
