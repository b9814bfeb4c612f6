# ============================================================================
# synth.tcl  Synthesis of probe_top for one variant
# ============================================================================
# Environment: VARIANT (0 tap, 1 inline), SHELL_NETLIST (shell modules to
# use), NETLIST (JSON to write), STATISTICS (stat report to write), SOURCES
# (Verilog files, space separated).

yosys -import

set variant    $::env(VARIANT)
set netlist    $::env(NETLIST)
set statistics $::env(STATISTICS)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
foreach source $::env(SOURCES) {
    read_verilog -defer $source
}
hierarchy -check -top probe_top -chparam VARIANT $variant

# ----------------------------------------------------------------------------
# Shell boundary
# ----------------------------------------------------------------------------
# The receive ports, the banks and the bridge keep their own hierarchy, so no
# constant of either variant's core is propagated into them.

setattr -mod -set keep_hierarchy 1 rx_port host_bridge {$paramod*flow_bank*}
select -assert-mod-count 4 A:keep_hierarchy=1

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

synth_ecp5 -nowidelut -top probe_top -run begin:end

# ----------------------------------------------------------------------------
# Shared shell
# ----------------------------------------------------------------------------
# The shell modules of this run are replaced by those of the shell netlist,
# so both variants carry the same shell cells under the same names.
# The shell is still mapped in this run and then dropped, because with the
# shell as a black box ABC maps the core differently (285 more LUTs in the
# inline unit). read_json refuses a module that already exists, so this
# run's modules are deleted first.

delete A:keep_hierarchy=1
read_json $::env(SHELL_NETLIST)
select -assert-mod-count 4 A:keep_hierarchy=1
hierarchy -check -top probe_top

tee -o $statistics stat -top probe_top
write_json $netlist
