include = "signoff/marten_corr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/lags40/1_synth.v"
odb = "build/flow/lags40/6_final.odb"
gds = "build/flow/lags40/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/marten_corr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marten_corr.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; test_mode only enables the clock gates in shift"

# Scan ports in func: no function, a fifth of their chain's period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.166]
output_ns = [0.0, 0.166]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
