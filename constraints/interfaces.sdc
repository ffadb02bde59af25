# Port drivers, loads and budgets by interface, resets and scan ports

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Outside share of the cycle (ps) on the inputs and outputs named by pattern
proc port_budget {clock budget patterns} {
    set outside [at_mean_arrival $clock]
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# AXI4 manager (south)
port_budget clk 400 axi_*

# Descriptor port (west)
port_budget clk 450 desc_*

# Translation, fault record and replay ports (north)
port_budget clk 500 mmu_*

# Register ring (west in, east out)
port_budget ring_clk 2000 {ring_in_* ring_out_*}

# Scan chains
# Chains 0 to 14 run on clk and chain 15 on ring_clk, each with 40% of its
# clock's period outside.
set clk_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget clk [expr {0.4 * $clk_period}] $clk_chains
port_budget ring_clk [expr {0.4 * $ring_clk_period}] {scan_in[15] scan_out[15]}

# Resets
# rst_n and ring_rst_n assert asynchronously and are released through a
# synchronizer in their own domain, so their wires get a bound of one clk
# period to every first stage instead of a clocked budget.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 1000
# A reset input has no clock to hold against, and the bound above still applies.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
