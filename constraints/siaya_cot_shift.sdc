# =============================================================================
# siaya_cot_shift.sdc : mode shift, clk_core at 100 MHz
# =============================================================================
# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# scan_en is left free, so that its fall at the end of a shift is timed into every scan
# flip-flop's enable and every clock gate's test pin. The shift itself, with scan_en high,
# and the capture that follows are both timed at this period.

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register file views are typical only, while the kit's own cells are 1.31 to
# 1.42 times slower at SS than at TT, so the macros are derated by 35%, early and late.
# Their setup checks are derated late by as much, since they would grow alike. Their hold
# checks keep the view's figure, because an early derate would shorten them.
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_256x32 fakeram7_128x64} {
    set_timing_derate -early 0.65 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.35 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.35 -cell_check [get_lib_cells */$macro]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Scan chains and their enable
set scan_inputs  [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 2000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

# -----------------------------------------------------------------------------
# Ports without a budget
# -----------------------------------------------------------------------------
# Functional ports
set functional_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid
                                   drs_tdata[*] drs_tvalid tim_sym_stb tim_slot_stb tim_slot_num[*]
                                   m_axis_tready}]
set functional_outputs [get_ports {s_axis_tready drs_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]

# The functional ports carry no data in mode shift, which gives them no budget. They are
# bounded to one shift period so that they stay timed, and their hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
set_max_delay 10000 -ignore_clock_latency -to   $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to   $functional_outputs

# Reset
# rst_core_n is asynchronous at the pin and only reaches the two-flop synchronizer, so its
# assertion is bounded to the shorter functional period of the two speed grades (1 GHz),
# and its release needs no removal check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
