`verilator_config
// Kit and cell models, not project RTL
lint_off -rule SPECIFYIGN -file "*/fakeram*.v"
lint_off -rule LATCH -file "*/ICGx1_ASAP7_75t_R.v"
