# =============================================================================
# siaya_cot_1ghz.toml : sign-off configuration of the 1 GHz speed grade
# Written by scripts/grade_1ghz.py from siaya_cot.toml; edit that file instead.
# =============================================================================

include = "signoff/siaya_cot_1ghz.limits.toml"
design  = "design_1ghz.json"

[files]
synth = "build/flow/synth/siaya_cot.v"
def   = "build/flow/final/siaya_cot.def"
gds   = "build/flow/final/siaya_cot.gds"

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
# Cases beyond the bench's twelve runs
# -----------------------------------------------------------------------------
# The bench holds its twelve runs, the locked cases. The cases of the early tlast
# transfers and of the report rules of the map engine run as a second bench of the same
# top, which the coverage and mutants checks count; make bench-cases runs every case.
[[extra_bench]]
top      = "siaya_cot_tb"
files    = ["tb/siaya_cot_tb.sv"]
plusargs = ["+test=early_tlast", "+test=drs_after_read", "+test=report_windows", "+test=slot_age",
            "+test=update_after_read"]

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
