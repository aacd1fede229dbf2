# Blueberry-FC bank partition: sign-off configuration
include = "signoff/bfc_bank.limits.toml"
design = "designs/bfc_bank.json"

[files]
synth = "build/synth/bfc_bank/bfc_bank.v"
def = "build/bank/final.def"
gds = "build/bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfc_bank.sdc"]

[[macro]]
name = "fakeram_256x128"

# partition budgets, as the bank SDC sets them (shares of the 740.7 ps period)
[[timing.port]]
name = ["req_*", "rst_n"]
modes = ["func", "shift"]
input_pct = [2.1, 45.0]

[[timing.port]]
name = ["rsp_*"]
modes = ["func", "shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ft_req_in*", "ft_rsp_in*"]
modes = ["func", "shift"]
input_pct = [0.0, 35.0]

[[timing.port]]
name = ["ft_req_out*", "ft_rsp_out*"]
modes = ["func", "shift"]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [2.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"
