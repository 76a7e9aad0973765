# =============================================================================
# siaya_cot_func.sdc : mode func, clk_core at 900 MHz
# =============================================================================
# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# Mode func holds the scan multiplexers and clock gate test pins at the data side.
set_case_analysis 0 [get_ports scan_en]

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

# West stream and DRS report
set west_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid drs_tdata[*] drs_tvalid}]
set west_outputs [get_ports {s_axis_tready drs_tready}]
set_input_delay  {*}$outside -max 430 $west_inputs
set_input_delay  {*}$outside -min 0   $west_inputs
set_output_delay {*}$outside -max 430 $west_outputs
set_output_delay {*}$outside -min 0   $west_outputs

# Timing strobes
set strobe_inputs [get_ports {tim_sym_stb tim_slot_stb tim_slot_num[*]}]
set_input_delay  {*}$outside -max 555 $strobe_inputs
set_input_delay  {*}$outside -min 0   $strobe_inputs

# East stream
set east_inputs  [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_input_delay  {*}$outside -max 555 $east_inputs
set_input_delay  {*}$outside -min 0   $east_inputs
set_output_delay {*}$outside -max 555 $east_outputs
set_output_delay {*}$outside -min 0   $east_outputs

# -----------------------------------------------------------------------------
# Ports without a budget
# -----------------------------------------------------------------------------
# Scan
# scan_in and scan_out carry no data in mode func, which gives them no budget. They are
# bounded to one period so that they stay timed, and their hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 1111 -ignore_clock_latency -to   [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to   [get_ports {scan_out[*]}]

# Reset
# rst_core_n is asynchronous at the pin and only reaches the two-flop synchronizer, so its
# assertion is bounded to one period and its release needs no removal check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The ready outputs' own synchronizer, set at once by the fall of rst_core_n, gates
# s_axis_tready and drs_tready, so that no transfer counts at an edge in reset. A fall at
# least 800 ps before an edge must reach both outputs within their 430 ps budget at that
# edge. The path runs through the synchronizer's set pin, whose arc to its output the
# timer leaves out unless it is enabled.
set sta_preset_clear_arcs_enabled 1
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_core_n] -to $west_outputs

# -----------------------------------------------------------------------------
# Path groups
# -----------------------------------------------------------------------------
# The decoder's leaf loop is reported on its own because its single-cycle budget is planned
# apart from the rest of the decoder.
set leaf_registers [get_cells {u_polar_decoder.u_leaf.leaf_*}]
group_path -name leaf_loop -from $leaf_registers -to $leaf_registers
