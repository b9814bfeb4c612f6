# ============================================================================
# unit_table.tcl  Synthesis with every main unit kept whole, for unit counts
# ============================================================================
# Environment: VARIANT, STATISTICS (stat report to write), SOURCES.

yosys -import

read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
foreach source $::env(SOURCES) {
    read_verilog -defer $source
}
hierarchy -check -top probe_top -chparam VARIANT $::env(VARIANT)

# Units of the resource table, parameterized copies included. A unit that a
# variant does not build matches nothing and is left out.
set units {rx_port flow_bank host_bridge comparator_array statistics port_sequencer bank_front
           request_switch classifier_switch verdict_merge flow_registers tick_control
           control_registers register_bus reset_control clock_gen tx_idle inline_forward
           tap_export bypass_watchdog mdio_master}
foreach unit $units {
    foreach pattern [list $unit "\$paramod*\\$unit" "\$paramod*\\$unit\\*"] {
        catch {setattr -mod -set keep_hierarchy 1 $pattern}
    }
}
select -list-mod A:keep_hierarchy=1

synth_ecp5 -nowidelut -top probe_top
tee -o $::env(STATISTICS) stat
