include = "signoff/mps.limits.toml"
# run with the patched copy of the sources as the root, whose design.json adds the blanking run
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

# 47,000 cells and 16 SRAMs, flat: the proofs need more than the default time-outs
patience = 2

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "OKAY and SLVERR both have bit 0 low, so the response's low bit is never driven high"
