# =============================================================================
# siaya_cot.toml : sign-off configuration of the implementation
# =============================================================================

include = "signoff/siaya_cot.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/siaya_cot.v"
def   = "build/flow/final/siaya_cot.def"
gds   = "build/flow/final/siaya_cot.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/siaya_cot_func.sdc"]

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
# Release 1.3 targets of the primary grade
# -----------------------------------------------------------------------------
# Power at the workload at most 15.67 mW: the 10.50 mW of power.macro_mw figures, which
# the sign-off adds to every macro at all times, plus 5.17 mW above them (release 1.2's
# 4.70 mW above them, run clean-3, plus 10%). Routed wire length at most 3% above release
# 1.1's 470,172 um, and cell area at most 10,500 um2 (release 1.2: 10,011 um2).
[[goal]]
figure = "power_mw"
max    = 15.67

[[goal]]
figure = "wire_length_um"
max    = 484277

[[goal]]
figure = "cell_area_um2"
max    = 10500

# -----------------------------------------------------------------------------
# Faults of the map engine and the ready outputs
# -----------------------------------------------------------------------------
# Each patch plants back one fault that the RTL was mended of, and one of the project's
# tests must fail on it: the bench's drs_burst run, a case beyond the bench's twelve
# runs, the map unit bench or the reset bench of the ready outputs.
[[fault]]
patch = "tests/faults/drs_after_read.patch"
fails = "bench:run/test=drs_burst"

[[fault]]
name    = "held_drs_slot"
patch   = "tests/faults/held_drs_slot.patch"
command = "make -C tests/unit/map two-state"
says    = "DRS flag in the slot report of the slot that ended behind the guard"

[[fault]]
name    = "guard_early"
patch   = "tests/faults/guard_early.patch"
command = "tests/bench/run.sh -o build/fault_cases/logs -b build/fault_cases/obj report_windows"
says    = "BENCH FAIL"

[[fault]]
name    = "cot_tear"
patch   = "tests/faults/cot_tear.patch"
command = "make -C tests/unit/map two-state"
says    = "COT count 452"

[[fault]]
name    = "slot_age_wrap"
patch   = "tests/faults/slot_age_wrap.patch"
command = "tests/bench/run.sh -o build/fault_cases/logs -b build/fault_cases/obj slot_age"
says    = "BENCH FAIL"

[[fault]]
name    = "ready_in_reset"
patch   = "tests/faults/ready_in_reset.patch"
command = "make -C tests/reset_ports two-state"
says    = "at an edge in reset"

[[fault]]
name    = "update_after_read"
patch   = "tests/faults/update_after_read.patch"
command = "tests/bench/run.sh -o build/fault_cases/logs -b build/fault_cases/obj update_after_read"
says    = "BENCH FAIL"
