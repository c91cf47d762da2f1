include = "signoff/sadr_eq.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "9_eco"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/$stage.odb"
gds = "build/flow/results/$stage.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sadr_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/sadr_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/sadr_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["flow/sadr_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sadr_eq_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sadr_eq_bist.sdc"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis; the RTL ties scan_out low. scan_mode is left free, so that the A_BIST_EN gate is compared"

# clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_input.wr_gray", "u_input.wr_bin[3]", "u_input.rd_gray", "u_input.rd_bin[3]", "u_input.overflow_toggle"]
reason = "Gray-coded FIFO pointers and the overflow toggle, each bit on its own synchronizer; synthesis merges the top bit of each binary count with its Gray bit"

[[crossing]]
scheme = "qualified"
from = ["u_input.fifo"]
reason = "FIFO words are read only behind the synchronized write pointer, which is written after the word"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n", "u_smp_rst_sync.u_sync.q"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through its own synchronizer in each clock domain that it clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "smp_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester drives every reset directly; the tester holds both resets inactive through shift and capture"

# coverage

[[coverage.exclude]]
module = "sadr_training_lane"
text = ["fetch_tau[2:0] == first_tau"]
reason = "with LANES = 6 a round deals six jobs and a hypothesis has twelve, so every round lies within one hypothesis and a lane's fetch_tau always equals the round's present_tau; the other arm serves LANES settings such as 8, where a round spans two hypotheses"

# hand-off views, written by make views and copied here by make copy-views

[[rebuilt]]
committed = "views/sadr_eq.lef"
built = "build/flow/views/sadr_eq.lef"

[[rebuilt]]
committed = "views/sadr_eq_*.lib"
built = "build/flow/views/sadr_eq_*.lib"

[[rebuilt]]
committed = "views/sadr_eq_*.sdc"
built = "build/flow/views/sadr_eq_*.sdc"

[[rebuilt]]
committed = "views/sadr_eq_pins.csv"
built = "build/flow/views/sadr_eq_pins.csv"
