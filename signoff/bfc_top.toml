# Blueberry-FC top level: sign-off configuration
include = "signoff/bfc_top.limits.toml"
design = "designs/bfc_top.json"
patience = 3

[files]
synth = "build/synth/bfc_top/bfc_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfc_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "bfc_bank"
lef = "build/bank/views/bfc_bank.lef"
gds = "build/bank/final.gds"
lib = { slow = "build/bank/views/bfc_bank_SS.lib", typical = "build/bank/views/bfc_bank_TT.lib", fast = "build/bank/views/bfc_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"
