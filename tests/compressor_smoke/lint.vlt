`verilator_config
// The shared package defines constants for every unit, most unused here
lint_off -rule UNUSEDPARAM -file "*analyzer_pkg.sv"
