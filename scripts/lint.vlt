`verilator_config
lint_off -file "*/tb/models/*"
lint_off -rule ZERODLY -file "*/tb/models/*"
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/snn_pkg.sv"
lint_off -rule PINCONNECTEMPTY
// Domain resets are also sampled by the other side's synchronizers, on purpose
lint_off -rule SYNCASYNCNET -file "*rtl/shell/reset_ctrl.sv"
