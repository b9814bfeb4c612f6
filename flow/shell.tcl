# ============================================================================
# shell.tcl  Synthesis of the shell shared by both variants
# ============================================================================
# Environment: SHELL_NETLIST (JSON to write), SOURCES (Verilog files, space
# separated).

yosys -import

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
foreach source $::env(SOURCES) {
    read_verilog -defer $source
}
hierarchy -check -top probe_top -chparam VARIANT 0

# ----------------------------------------------------------------------------
# Shell boundary
# ----------------------------------------------------------------------------
# The receive ports, the banks and the bridge keep their own hierarchy, so no
# constant of the core is propagated into them.

setattr -mod -set keep_hierarchy 1 rx_port host_bridge {$paramod*flow_bank*}
select -assert-mod-count 4 A:keep_hierarchy=1

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
# The whole tap is mapped, and only the four shell modules are written.

synth_ecp5 -nowidelut -top probe_top -run begin:end

select -assert-mod-count 4 A:keep_hierarchy=1
select A:keep_hierarchy=1
write_json -selected $::env(SHELL_NETLIST)
