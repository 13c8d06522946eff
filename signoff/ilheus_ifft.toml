# ------------------------------------------------------------------------------
# ilheus_ifft.toml   Ilheus-IFFT sign-off configuration
# ------------------------------------------------------------------------------

include  = "signoff/ilheus_ifft.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/ilheus_ifft/1_synth.v"
odb   = "build/ilheus_ifft/6_final.odb"
gds   = "build/ilheus_ifft/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The kit ships an empty stub for this one
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# The kit's register-file models have ports that differ from their LEF
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# ------------------------------------------------------------------------------
# Scan and power
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------

# The chains' ports carry no data in func, where scan_en is 0, so they get a
# nominal 100 ps outside the block. Their shift budgets are the specification's.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10
