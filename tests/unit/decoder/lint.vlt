// ===========================================================================
// lint.vlt : lint waivers for the polar decoder
// ===========================================================================

`verilator_config

// Kit cell models
lint_off -file "*/asap7sc7p5t_*.v"
