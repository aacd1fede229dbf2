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

# The main bench sees a bank only through the top, which never reads rsp_mask
# and takes rsp_valid only when it sent an operation. This bench drives the
# bank alone and judges its response port; like every extra bench it counts
# for the mutants and coverage checks but not at a release.
[[extra_bench]]
top = "bfc_bank_tb"
files = ["model/bfc_bank_model.sv", "tests/bfc_bank_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=buffer +seed=1", "+test=fill +seed=1"]

# partition budgets, as the bank SDC sets them (shares of the 740.7 ps period)
[[timing.port]]
name = ["req_*"]
modes = ["func", "shift"]
input_pct = [2.1, 58.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_pct = [2.1, 45.0]

[[timing.port]]
name = ["rsp_*"]
modes = ["func", "shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ft_req_in*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["ft_req_out*"]
modes = ["func", "shift"]
output_pct = [0.0, 44.0]

[[timing.port]]
name = ["ft_rsp_in*"]
modes = ["func", "shift"]
input_pct = [0.0, 52.0]

[[timing.port]]
name = ["ft_rsp_out*"]
modes = ["func", "shift"]
output_pct = [0.0, 20.0]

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
