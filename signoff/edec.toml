# edec, A0: implementation side of the sign-off configuration
include = "signoff/edec.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/edec/synth.v"
odb = "build/edec/final.odb"
gds = "build/edec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# Ports that the AHB-Lite slave leaves unread or holds constant
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave inserts no wait state and never answers with an error, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[15]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is taken as a word access, so hsize and the two low address bits are not needed; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY; no register field lies in write data bits 15 and 29 to 31"

# Crossings between the core and fabric clocks, and the core reset pin
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst.stage"]
modes = ["func"]
reason = "the core reset pin, sampled on both edges by the three-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_settled", "u_regs.slice_active", "u_regs.u_done.toggle", "u_regs.u_start.toggle"]
reason = "core running flag, core activity and done toggle into the fabric clock, and the start toggle into the core clock, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.u_fabric_reset.d"]
reason = "the fabric running flag, which falls with the fabric reset, into a two-flop synchronizer on the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.start_data"]
reason = "slice configuration held in the fabric domain from START, captured by the core when the synchronized start toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.done_data"]
reason = "slice status held in the core domain from the end of a slice, taken by the fabric when the synchronized done toggle changes"

# Design review faults planted again, each caught by its bench run
[[fault]]
name = "align_lost_start"
patch = "tests/faults/align_lost_start.patch"
fails = "bench:run/test=early_end,case=early_end"

[[fault]]
name = "reset_async_clear"
patch = "tests/faults/reset_async_clear.patch"
fails = "bench:run/test=core_reset,case=reset,reset,seed=4"

[[fault]]
name = "reset_async_clear_at_transfer"
patch = "tests/faults/reset_async_clear.patch"
fails = "bench:run/test=toggle_reset,reset_timing,case=reset,reset,seed=8"

[[fault]]
name = "fabric_running_from_reset"
patch = "tests/faults/fabric_running_from_reset.patch"
fails = "bench:run/test=toggle_reset,reset_timing,case=reset,reset,seed=8"

# Bin counter that counts engine operations, judged against the model's count of each slice
[[fault]]
name = "bin_count_operations"
patch = "tests/faults/bin_count_operations.patch"
fails = "bench:run/test=workload,case=workload"

# Synchronizer cut to one flop, judged on the synthesized netlist alone
[[fault]]
name = "toggle_one_flop"
patch = "tests/faults/toggle_one_flop.patch"
build = "make synth THREADS=4 && openroad -exit -no_splash tests/faults/netlist_db.tcl"
fails = "crossings:synchroniser/u_regs.core_settled"
