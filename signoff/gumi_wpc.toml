include = "signoff/gumi_wpc.limits.toml"
design = "design.json"

[files]
synth = "build/gumi_wpc/synth.v"
odb = "build/gumi_wpc/final.odb"
gds = "build/gumi_wpc/final.gds"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# macros: kit views, own behavioural models without the kit model's access printout
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; scan_out is tied low in the RTL"

# power from the workload's calibration
[power]
workload = "test=workload"
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"
