include = "signoff/bauxite_iq.limits.toml"
design = "designs/bauxite_iq.json"
patience = 6

[files]
synth = "build/bauxite_iq/results/asap7/bauxite_iq/base/1_2_yosys.v"
odb = "build/bauxite_iq/results/asap7/bauxite_iq/base/6_final.odb"
gds = "build/bauxite_iq/results/asap7/bauxite_iq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bauxite_iq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bauxite_iq.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "iq_bank"
lef = "build/bauxite_iq/bank/iq_bank.lef"
gds = "build/iq_bank/orfs/results/asap7/iq_bank/eco/6_final.gds"
lib = { slow = "build/bauxite_iq/bank/iq_bank_slow.lib", typical = "build/bauxite_iq/bank/iq_bank_typ.lib", fast = "build/bauxite_iq/bank/iq_bank_fast.lib" }
report = "build/signoff/iq_bank/report.json"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the apb registers take write data only in bits 3 to 0, the bank enables; the rest of the 32-bit bus is ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "outside resets, asserted asynchronously and released through two-flop synchronizers in their own domains"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_n_out"]
reason = "the core's synchronized reset, read as the core state in the apb status register through iq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bank_en*", "u_apb.request", "u_apb.acknowledge"]
reason = "bank enables, and the request and acknowledge of the occupancy and status handshake, each through iq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot_*", "u_apb.clear*"]
reason = "the clear is set no later than the request rises and held until the access ends; the snapshot is taken as the request arrives and held until the next request, and pclk reads it only while the synchronized acknowledge is up"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement order after floorplanning"
