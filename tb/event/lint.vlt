`verilator_config
// The shared package holds constants for every unit, so most go unused here
lint_off -rule UNUSEDPARAM -file "*rtl/common/bergamot_pkg.sv"
