// ===========================================================================
// lint.vlt : lint waivers for the map engine
// ===========================================================================

`verilator_config

// Kit cell models
lint_off -file "*/asap7sc7p5t_*.v"

// Macro models
lint_off -rule DECLFILENAME -file "*/models/*.v"

// Only the current and previous slot numbers are read
lint_off -rule UNUSEDSIGNAL -file "*/rtl/cot_map_engine.sv" -match "*slot_num_hist*"
