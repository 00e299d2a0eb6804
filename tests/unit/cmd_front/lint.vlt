`verilator_config
// the package serves every unit, so most of its constants are unused in any one
lint_off -rule UNUSEDPARAM -file "*cmd_pkg.sv"
// bench models
lint_off -file "*/tests/unit/cmd_front/*"
