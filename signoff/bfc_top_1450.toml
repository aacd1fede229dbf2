# Blueberry-FC top level: sign-off configuration, 1.45 GHz grade (core clock 689.7 ps).
# The same as signoff/bfc_top.toml but for the grade: its limits, design file,
# build folder (build/1450) and BFC_GRADE in every mode; keep the two alike.
include = ["signoff/bfc_top_1450.limits.toml", "signoff/bfc_top_bumps.toml"]
design = "designs/bfc_top_1450.json"
patience = 3

[files]
synth = "build/1450/synth/bfc_top/bfc_top.v"
def = "build/1450/top/final.def"
gds = "build/1450/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfc_top.sdc"]
vars = { BFC_GRADE = "1450" }

[[mode]]
name = "shift"
sdc = ["constraints/bfc_top.sdc"]
vars = { BFC_GRADE = "1450" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "bfc_bank"
lef = "build/1450/bank/views/bfc_bank.lef"
gds = "build/1450/bank/final.gds"
lib = { slow = "build/1450/bank/views/bfc_bank_SS.lib", typical = "build/1450/bank/views/bfc_bank_TT.lib", fast = "build/1450/bank/views/bfc_bank_FF.lib" }
report = "build/1450/signoff/bfc_bank/report.json"

[[inserted]]
hold = { scan_en = 0, "u_bank_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL declares the ports, ties scan_out low and ties the banks' scan inputs, which the chains then drive through lockup latches; a bank reads scan_in only while scan_en is high, as its own sign-off compares it"

[[allow]]
what = "latch"
names = ["scan_lockup_in*", "scan_lockup_out*"]
reason = "lockup latches where each core chain enters and leaves its bank chain; they hold the shifted bit for half a period so that hold across the boundary does not rest on the skew between the top's and the bank's trees"

[[allow]]
what = "unread_input"
names = ["rec_data[168]", "rec_data[169]", "rec_data[170]", "rec_data[171]", "rec_data[172]", "rec_data[173]", "rec_data[174]", "rec_data[175]", "rec_data[176]", "rec_data[177]", "rec_data[178]", "rec_data[179]", "rec_data[180]", "rec_data[181]", "rec_data[182]", "rec_data[183]"]
reason = "bits 47:32 of the record's 48-bit timestamp; an entry keeps only bits 31:0 of the first and last timestamps (interface, Formats)"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous to clk, into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset pin, asynchronous to ring_clk, into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_config.core_in_reset"]
modes = ["func"]
reason = "the core side's reset state, taken into the ring side through a reset synchronizer of its own, which holds the ring side of both handshakes clear while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_settings.request", "u_config.u_settings.acknowledge", "u_config.u_counters.u_copy.request", "u_config.u_counters.u_copy.acknowledge", "u_config.u_core_settings.flush_busy_status"]
reason = "request and acknowledge toggles of the settings and counter-copy handshakes, and the flush status level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_settings.data"]
reason = "settings held by the ring side from its request toggle until the acknowledge returns; the core side loads them only while its synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_counters.u_copy.data"]
reason = "counter values held by the core side from its request toggle until the acknowledge returns; the ring side loads its shadow registers only while its synchronized request differs from its acknowledge"
