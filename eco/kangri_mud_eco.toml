include = ["signoff/kangri_mud.limits.toml", "signoff/kangri_mud_eco_frozen.toml"]
design = "eco/design.json"
patience = 3

# The estimator's functional ECO on the routed database of release 1.1 (specification, Burst gain after the ECO)
[files]
synth = "build/eco/synth.v"
def = "build/kangri_mud_eco/final.def"
gds = "build/kangri_mud_eco/final.gds"

[frozen]
start = "build/kangri_mud/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the cells that the ECO removed from its cones or moved in legalisation and repair, and the new flops and clock buffers that join the clock tree, which the included list names and its comments group; every other cell keeps its place and the tree its cells"

# The ECO's target: after three iterations no user's bit error rate rises by more than 0.02 over its rate at zero
# offset, measured by the offsets run on its bursts at 5e-4 turns a symbol and their draws at zero offset.
[[goal]]
figure = "bench_offset_rise_permille"
max = 20

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched after the floorplan; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["llr_tdata[40]", "llr_tdata[41]", "llr_tdata[42]", "llr_tdata[43]", "llr_tdata[44]", "llr_tdata[45]", "llr_tdata[46]", "llr_tdata[47]", "llr_tdata[48]", "llr_tdata[49]", "llr_tdata[50]", "llr_tdata[51]", "llr_tdata[52]", "llr_tdata[53]", "llr_tdata[54]", "llr_tdata[55]", "llr_tdata[56]", "llr_tdata[57]", "llr_tdata[58]", "llr_tdata[59]", "llr_tdata[60]", "llr_tdata[61]", "llr_tdata[62]", "llr_tdata[63]", "llr_tdata[64]", "llr_tdata[65]", "llr_tdata[66]", "llr_tdata[67]", "llr_tdata[68]", "llr_tdata[69]", "llr_tdata[70]", "llr_tdata[71]", "llr_tdata[72]", "llr_tdata[73]", "llr_tdata[74]", "llr_tdata[75]", "llr_tdata[76]", "llr_tdata[77]", "llr_tdata[78]", "llr_tdata[79]", "llr_tdata[80]", "llr_tdata[81]", "llr_tdata[82]", "llr_tdata[83]", "llr_tdata[84]", "llr_tdata[85]", "llr_tdata[86]", "llr_tdata[87]", "llr_tdata[88]", "llr_tdata[89]", "llr_tdata[90]", "llr_tdata[91]", "llr_tdata[92]", "llr_tdata[93]", "llr_tdata[94]", "llr_tdata[95]", "llr_tdata[96]", "llr_tdata[97]", "llr_tdata[98]", "llr_tdata[99]", "llr_tdata[100]", "llr_tdata[101]", "llr_tdata[102]", "llr_tdata[103]", "llr_tdata[104]", "llr_tdata[105]", "llr_tdata[106]", "llr_tdata[107]", "llr_tdata[108]", "llr_tdata[109]", "llr_tdata[110]", "llr_tdata[111]", "llr_tdata[112]", "llr_tdata[113]", "llr_tdata[114]", "llr_tdata[115]", "llr_tdata[116]", "llr_tdata[117]", "llr_tdata[118]", "llr_tdata[119]", "llr_tdata[120]", "llr_tdata[121]", "llr_tdata[122]", "llr_tdata[123]", "llr_tdata[124]", "llr_tdata[125]", "llr_tdata[126]", "llr_tdata[127]",
         "llr_tuser[13]", "llr_tuser[14]", "ahb_hreadyout", "ahb_hresp"]
reason = "at one lane the LLR slots 1 and 2 (bits 40 to 119), bits 127 to 120 and their valid bits are always 0; the AHB slave has no wait states and never errs"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
         "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-addressed and taken as 32-bit words whatever the size; a transfer is NONSEQ or SEQ alike; no register has bits above 25"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the lockup latch between the clk flops and the hclk flops at the end of scan chain 11"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_toggle", "u_ahb_regs.report_ack_toggle", "u_ahb_regs.status_ack_toggle", "u_intake.config_ack_toggle",
        "u_report.report_toggle", "u_report.status_toggle"]
reason = "request and acknowledge toggles of the configuration, report and status handshakes, each into a two-flop kmud_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.config_data"]
to = ["u_intake.applied_len", "u_intake.applied_min_energy", "u_intake.applied_period", "u_intake.applied_timeout"]
reason = "configuration held in hclk flops until the acknowledge returns, taken when the synchronised request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_report.report_data"]
to = ["u_ahb_regs.report_copy"]
reason = "a report record held until its acknowledge returns, copied when the synchronised request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_report.status_data"]
to = ["u_ahb_regs.bursts", "u_ahb_regs.cycles", "u_ahb_regs.dropped", "u_ahb_regs.reports_lost"]
reason = "the status snapshot held until its acknowledge returns, copied when the synchronised request toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the detector reset, asynchronous, into the reset synchronisers of both clocks"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_host_reset_sync.stage1", "u_host_reset_sync.stage2", "u_link_reset_sync.stage1", "u_link_reset_sync.stage2"]
reason = "the AHB reset seen in the clk domain through reset synchronisers, so that each reset holds both ends of every handshake"
