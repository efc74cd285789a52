`verilator_config
// Each triplicated module keeps its copy module in the same file.
lint_off -rule DECLFILENAME -file "*rtl/lib/*.sv"

// Unused outputs are left open by name on purpose.
lint_off -rule PINCONNECTEMPTY

// The package holds sizes for every unit, so most are unused in any one unit.
lint_off -rule UNUSEDPARAM -file "*rtl/lib/lfb_pkg.sv"

// Flops that drive EBR inputs take the domain reset synchronously, all others
// asynchronously, so one reset net is used both ways.
lint_off -rule SYNCASYNCNET

// The decoder's flag outputs keep their names, single and double.
lint_off -rule SYMRSVDWORD -file "*rtl/lib/secded_decode.sv"
