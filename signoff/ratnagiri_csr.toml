# Sign-off configuration of the flat block; the specification's limits come from the locked file.
include = "signoff/ratnagiri_csr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ratnagiri_csr.v"
def = "build/flow/final/ratnagiri_csr.def"
gds = "build/flow/final/ratnagiri_csr.gds"

[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Scan is stitched after placement; the RTL carries the ports with the outputs tied low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
