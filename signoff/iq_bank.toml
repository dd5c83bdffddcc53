include = "signoff/iq_bank.limits.toml"
design = "designs/iq_bank.json"
patience = 3

[files]
synth = "build/iq_bank/orfs/results/asap7/iq_bank/base/1_2_yosys.v"
odb = "build/iq_bank/orfs/results/asap7/iq_bank/eco/6_final.odb"
gds = "build/iq_bank/orfs/results/asap7/iq_bank/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iq_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iq_bank.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# bank port budgets, from the bank shares of the boundary table
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# an outer bank's outputs cross the inner bank to the spine
[[timing.port]]
name = ["nom_*", "rd_*", "fr_count*", "occ_count*"]
load_ff = 25.0

[[timing.port]]
name = ["wr_payload*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["tag_near_tag*", "wr_src*", "wr_valid"]
modes = ["func"]
input_ns = [0.0, 0.776]

[[timing.port]]
name = ["tag_near_valid*"]
modes = ["func"]
input_ns = [0.0, 0.796]

[[timing.port]]
name = ["gnt_valid*", "wr_port*", "wr_lat*", "wr_rob*", "wr_dst*"]
modes = ["func"]
input_ns = [0.0, 0.826]

[[timing.port]]
name = ["tag_far_*"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["fl_*"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["rst_n", "en"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["nom_*"]
modes = ["func"]
output_ns = [0.0, 0.676]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
output_ns = [0.0, 0.726]

[[timing.port]]
name = ["fr_count*", "occ_count*"]
modes = ["func"]
output_ns = [0.0, 0.876]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement order after floorplanning"
