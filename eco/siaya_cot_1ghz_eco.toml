# =============================================================================
# siaya_cot_1ghz_eco.toml : sign-off configuration of the ECO, the 1 GHz speed grade
# Written by scripts/grade_1ghz.py from siaya_cot.toml; edit that file instead.
# =============================================================================

include = "signoff/siaya_cot_1ghz.limits.toml"
design  = "design_1ghz_eco.json"

[files]
synth = "build/eco/flow/synth/siaya_cot.v"
def   = "build/eco/layout/siaya_cot.def"
gds   = "build/eco/layout/siaya_cot.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/siaya_cot_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/siaya_cot_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The platform's own simulation models OR each write into the stored word, and two of
# them are missing or have other ports, so the project's overwrite models stand in.
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in and stitched into eight chains after the first placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous reset pin, which reaches only the two stages of the reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "the same pin and synchronizer while the chains shift; its stages are on no chain"

[[crossing]]
scheme = "other"
from   = ["s_axis_tdata", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid", "drs_tdata", "drs_tvalid",
          "tim_sym_stb", "tim_slot_stb", "tim_slot_num", "m_axis_tready"]
modes  = ["shift"]
reason = "mode shift leaves scan_en free, so the functional inputs reach their registers' data pins, but they carry no data while the chains shift and have no budget in that mode; their capture is timed in mode func"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["drs_tdata[4]",  "drs_tdata[5]",  "drs_tdata[6]",  "drs_tdata[7]",
          "drs_tdata[8]",  "drs_tdata[9]",  "drs_tdata[10]", "drs_tdata[11]",
          "drs_tdata[12]", "drs_tdata[13]", "drs_tdata[14]", "drs_tdata[15]",
          "drs_tdata[16]", "drs_tdata[17]", "drs_tdata[18]", "drs_tdata[19]",
          "drs_tdata[20]", "drs_tdata[21]", "drs_tdata[22]", "drs_tdata[23]",
          "drs_tdata[24]", "drs_tdata[25]", "drs_tdata[26]", "drs_tdata[27]",
          "drs_tdata[28]", "drs_tdata[29]", "drs_tdata[30]", "drs_tdata[31]"]
reason = "reserved bits of the DRS report, which the interface specification ignores"

# -----------------------------------------------------------------------------
# The ECO on the base layout
# -----------------------------------------------------------------------------
# The base is release 1.4's layout before the ECO, built by make from the same RTL. The
# ECO changes metal only: spare cells are reconnected where they stand, and only the nets
# whose pins changed are routed again.
[frozen]
start  = "build/flow/final/siaya_cot.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1"]
except = ["_2368_", "_2369_", "eco_beat_dmrs", "eco_beat_waits", "eco_buffers_busy",
          "eco_buffers_free", "eco_port_dmrs_n", "eco_port_offer", "eco_port_offer_n",
          "eco_port_seed", "eco_ready_blocked", "eco_ready_next", "eco_seed_ahead_n",
          "eco_seen_same_03", "eco_stall", "eco_symbol_differs_03",
          "eco_symbol_differs_1", "eco_symbol_differs_2", "eco_symbol_keep_n_0",
          "eco_symbol_keep_n_1", "eco_symbol_keep_n_2", "eco_symbol_keep_n_3",
          "eco_symbol_next_0", "eco_symbol_next_1", "eco_symbol_next_2",
          "eco_symbol_next_3", "eco_symbol_same_0", "eco_symbol_same_12",
          "eco_symbol_same_3", "eco_symbol_take", "eco_user_7", "net2437", "net5910",
          "net5911", "net5912", "net5913", "net5914", "net5915", "net5916", "net6000",
          "spare_117_188_tie", "spare_153_313_tie", "spare_157_0_tie",
          "spare_157_2051_tie", "spare_157_809_tie", "spare_177_447_tie",
          "spare_196_188_tie", "spare_73_309_tie", "spare_78_0_tie", "u_ingress._0013_",
          "u_ingress._0014_", "u_ingress._0097_", "u_ingress._0099_", "u_ingress._0100_",
          "u_ingress._0124_", "u_ingress._0127_", "u_ingress._0133_", "u_ingress._0538_",
          "u_ingress._0665_", "u_ingress._0727_", "u_ingress._0728_", "u_ingress._0729_",
          "u_ingress._0730_", "u_ingress._0910_", "u_ingress._0952_"]
reason = "the ECO's nets reach the spare cells' pins on M1 and are routed afresh"

# The ECO adds, removes, moves and resizes no cell, and reroutes only its own nets.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 67

# -----------------------------------------------------------------------------
# Release 1.3 targets of the 1 GHz grade
# -----------------------------------------------------------------------------
# Power at the workload at most 17.26 mW: the 11.67 mW of power.macro_mw figures at 1 GHz,
# which the sign-off adds to every macro at all times, plus 5.59 mW above them (release
# 1.2's dynamic power above them scaled to 1 GHz with its leakage kept, 5.08 mW, plus 10%).
# The layout's other targets are the primary grade's.
[[goal]]
figure = "power_mw"
max    = 17.26
