include = ["signoff/spgemm_tile.limits.toml", "signoff/spgemm_tile.power.toml"]
design = "designs/spgemm_tile.json"
patience = 2

[vars]
stage = "6_final"

[files]
synth = "build/tile/results/asap7/spgemm_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/spgemm_tile/base/$stage.odb"
gds = "build/tile/results/asap7/spgemm_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spgemm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spgemm_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/spgemm_sram_model.v", "sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/spgemm_sram_model.v", "sim/fakeram7_64x21.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/spgemm_sram_model.v", "sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains by location after placement"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# the one revision of the input budget, from the first flat run (flat-1)
[[timing.port]]
name = "fib_data*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "fib_pair_valid*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "fib_close"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0
