# edec, B0: the hold and transition ECO on the routed A0 database
include = "signoff/edec_b0.limits.toml"
design = "design.json"
patience = 8

# The ECO keeps A0's RTL, so equivalence is proved against A0's synthesized netlist
[files]
synth = "build/edec/synth.v"
odb = "build/edec_b0/final.odb"
gds = "build/edec_b0/final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["eco/constraints/scan_shift.sdc"]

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

# The design review's faults are planted in the RTL, which B0 keeps, and signoff/edec.toml catches them there

# Function, clock tree, pins and outline stay as A0 left them. Macros and the power grid are held by
# scripts/frozen_layout.tcl, since no key here covers them without freezing every cell.
[frozen]
start = "build/edec/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the B0 ECO may only add and resize data-path cells and move a few placed cells"

# At most 2% of A0's placed standard cells may move: 61,935 on the final database of the tenth pass, fill and taps
# left out (scripts/hold_buffers.tcl counts them so), which is fewer than the second pass's 62,647
[[goal]]
figure = "cells_moved"
max = 1238
