include = "signoff/pdma.limits.toml"
design = "design.json"

[files]
synth = "build/flow/base/results/asap7/pdma/base/1_2_yosys.v"
odb = "build/flow/base/results/asap7/pdma/base/6_final.odb"
gds = "build/flow/base/results/asap7/pdma/base/6_final.gds"

[[mode]]
name = "fast"
sdc = ["flow/constraints/pdma_fast.sdc"]

[[mode]]
name = "slow"
sdc = ["flow/constraints/pdma_slow.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pdma_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and chains are stitched after placement"
