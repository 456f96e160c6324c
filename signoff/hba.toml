include = "signoff/hba.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/01_synth.v"
odb = "build/flow/13_final.odb"
gds = "build/flow/13_final.gds"

# macros, with our own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets in shift. The specification gives the functional budgets only; in shift the
# same delays stand, and the scan ports take half of the 10 ns shift period on each side.
[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# static drop at the chip's bumps over the block, one feed point a bump and rail, as the grid
# stage writes them to build/flow/power_sources.toml
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M9", 25.000, 25.000], ["M9", 75.001, 25.000], ["M9", 125.002, 25.000], ["M9", 175.003, 25.000], ["M9", 225.004, 25.000], ["M9", 275.005, 25.000], ["M9", 325.006, 25.000], ["M9", 25.000, 75.001], ["M9", 75.001, 75.001], ["M9", 125.002, 75.001], ["M9", 175.003, 75.001], ["M9", 225.004, 75.001], ["M9", 275.005, 75.001], ["M9", 325.006, 75.001], ["M9", 25.000, 125.002], ["M9", 75.001, 125.002], ["M9", 125.002, 125.002], ["M9", 175.003, 125.002], ["M9", 225.004, 125.002], ["M9", 275.005, 125.002], ["M9", 325.006, 125.002], ["M9", 25.000, 175.003], ["M9", 75.001, 175.003], ["M9", 125.002, 175.003], ["M9", 175.003, 175.003], ["M9", 225.004, 175.003], ["M9", 275.005, 175.003], ["M9", 325.006, 175.003]]
sources.VSS = [["M9", 50.001, 50.001], ["M9", 100.002, 50.001], ["M9", 150.003, 50.001], ["M9", 200.004, 50.001], ["M9", 250.005, 50.001], ["M9", 300.006, 50.001], ["M9", 50.001, 100.002], ["M9", 100.002, 100.002], ["M9", 150.003, 100.002], ["M9", 200.004, 100.002], ["M9", 250.005, 100.002], ["M9", 300.006, 100.002], ["M9", 50.001, 150.003], ["M9", 100.002, 150.003], ["M9", 150.003, 150.003], ["M9", 200.004, 150.003], ["M9", 250.005, 150.003], ["M9", 300.006, 150.003], ["M9", 50.001, 200.004], ["M9", 100.002, 200.004], ["M9", 150.003, 200.004], ["M9", 200.004, 200.004], ["M9", 250.005, 200.004], ["M9", 300.006, 200.004]]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# update fields that a slice doesn't use
[[allow]]
what = "unread_input"
names = ["upd_data[64]", "upd_data[65]", "upd_data[66]", "upd_data[67]", "upd_data[68]", "upd_data[69]",
    "upd_data[70]", "upd_data[71]", "upd_data[72]", "upd_data[73]", "upd_data[74]", "upd_data[75]",
    "upd_data[76]", "upd_data[77]", "upd_data[78]", "upd_data[79]", "upd_data[80]", "upd_data[81]",
    "upd_data[82]", "upd_data[83]", "upd_data[84]", "upd_data[85]", "upd_data[86]", "upd_data[87]",
    "upd_data[88]", "upd_data[89]", "upd_data[144]", "upd_data[147]", "upd_data[149]", "upd_data[150]",
    "upd_data[151]", "upd_data[152]", "upd_data[153]", "upd_data[154]", "upd_data[155]", "upd_data[156]",
    "upd_data[157]", "upd_data[158]", "upd_data[159]", "upd_data[208]", "upd_data[209]", "upd_data[210]",
    "upd_data[211]", "upd_data[212]", "upd_data[213]", "upd_data[214]", "upd_data[215]", "upd_data[216]",
    "upd_data[217]", "upd_data[218]", "upd_data[219]", "upd_data[220]", "upd_data[221]", "upd_data[222]",
    "upd_data[223]", "upd_data[224]", "upd_data[225]", "upd_data[226]", "upd_data[227]", "upd_data[228]",
    "upd_data[229]", "upd_data[230]", "upd_data[231]", "upd_data[232]", "upd_data[233]", "upd_data[234]",
    "upd_data[235]", "upd_data[236]", "upd_data[237]", "upd_data[238]", "upd_data[239]", "upd_data[240]",
    "upd_data[241]", "upd_data[242]", "upd_data[243]", "upd_data[244]", "upd_data[245]", "upd_data[246]",
    "upd_data[247]", "upd_data[248]", "upd_data[249]", "upd_data[250]", "upd_data[251]", "upd_data[252]",
    "upd_data[253]", "upd_data[254]", "upd_data[255]"]
reason = "the slice keeps nothing of the source port, of the destination port but whether it is below 1024, of the FIN, PSH and upper three TCP flag bits, or of the reserved fields [159:152] and [255:208]"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset ports, each into its two-flop synchronizer"

# In shift the synchronizers' later stages take their scan input, so the reset reaches muxes too.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "while shifting, the reset ports are held inactive by the tester and the chains pass through the synchronizers' later stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_control.acknowledge_toggle", "u_reset.apb_reset_pclk"]
reason = "request and acknowledge toggles, and the last flop of the APB reset pipeline"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write_data", "u_apb.request_write"]
gated_by = ["u_control.u_request_sync.stage2"]
reason = "held in pclk flops while the request is in flight, captured under the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_read_data", "u_control.response_error"]
gated_by = ["u_apb.u_acknowledge_sync.stage2"]
reason = "held in clk flops while the acknowledge is in flight, taken under the synchronized acknowledge toggle"

# the block's timing models, as committed and as make views writes them
[[rebuilt]]
committed = "views/hba_*.lib"
built = "build/views/hba_*.lib"
