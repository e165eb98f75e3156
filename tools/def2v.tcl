# ===========================================================================
# def2v.tcl - netlist of a placed or routed DEF
# ===========================================================================

# LEF_FILES (technology first), DEF_FILE and NETLIST_FILE come from the
# environment
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
write_verilog $::env(NETLIST_FILE)
