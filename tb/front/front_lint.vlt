`verilator_config
// The packages hold sizes for the whole design, and a front-end module linted on its
// own uses only some of them.
lint_off -rule UNUSEDPARAM -file "*bergamot_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*tdc_front_pkg.sv"
