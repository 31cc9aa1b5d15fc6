# ==============================================================================
# acf_bridge.toml : sign-off configuration of the ACF stream bridge
# ==============================================================================

include = "signoff/acf_bridge.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/acf_bridge_func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/acf_bridge_scan.sdc"]

# ------------------------------------------------------------------------------
# Macros, with the project's own behavioural models
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sram/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sram/fakeregfile_32x46.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"

# ------------------------------------------------------------------------------
# Workload for power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"
