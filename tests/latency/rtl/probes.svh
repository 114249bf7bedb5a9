// Probe points of the latency bench in the RTL (das_top_tb instance "bench")
`define PROBE_CAPTURE       {bench.dut.u_front.capture_s1, bench.dut.u_front.capture_s0}
`define PROBE_INPUT(k)      bench.dut.u_band``k``.u_in.smp_edge
`ifdef DAS_4K
`define PROBE_SRAM(k, bank) bench.dut.u_band``k``.u_phase.g_bank[bank].g_1024.u_sram.u_macro
`else
`define PROBE_SRAM(k, bank) bench.dut.u_band``k``.u_phase.g_bank[bank].g_512.u_sram.u_macro
`endif
