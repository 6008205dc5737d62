# mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "ettringite_bin.sdc: unknown mode '$mode' (func, shift or flow)"
}

# clocks
if {$mode eq "shift"} {
    set core_period 10000.0
    set fabric_period 10000.0
} else {
    set core_period 943.3
    set fabric_period 2500.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
if {$mode eq "func"} {
    # Functional operation holds scan_en and test_mode low: the chains capture and the
    # reset synchronizers are in the path.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # Scan shift holds scan_en and test_mode high: every flop shifts and test_mode bypasses
    # the reset synchronizers.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
# The hand-off views are written with CLOCK_PORT_DRIVER empty, since a driver on the clock
# adds its delay to every arc of the views.
set clock_port_driver BUFx2_ASAP7_75t_R
if {[info exists ::env(CLOCK_PORT_DRIVER)]} {
    set clock_port_driver $::env(CLOCK_PORT_DRIVER)
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {$clock_port_driver ne ""} {
    set_driving_cell -lib_cell $clock_port_driver -pin Y [get_ports {core_clk fabric_clk}]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {l2_return_out[*]}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM macros have a typical view only
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

proc port_budget {reference budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget [get_ports $inputs]
        set_input_delay {*}$reference -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget [get_ports $outputs]
        set_output_delay {*}$reference -min 0 [get_ports $outputs]
    }
}

# In shift every port gets 30% of the 10 ns period, and the functional budgets bind the
# other modes.
proc budget {mode functional period} {
    if {$mode eq "shift"} {
        return [expr {0.3 * $period}]
    }
    return $functional
}

# vertex stream
port_budget $core [budget $mode 377 $core_period] {vtx_valid vtx_data[*]} {vtx_ready}

# axi write master
port_budget $core [budget $mode 424 $core_period] \
    {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_bid[*]} \
    {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awid[*] axi_awcache[*]
     axi_awprot[*] axi_awlock axi_awqos[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}

# l2 pass-through
# The port budget is 472 ps a side. 543.3 ps leaves each half 400 ps inside the macro,
# so that four stacked instances still close with the channel and tree skew between them.
port_budget $core [budget $mode 543.3 $core_period] {l2_return_in[*]} {l2_return_out[*]}

# ahb slave and interrupt
port_budget $fabric [budget $mode 1250 $fabric_period] \
    {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
     ahb_hwdata[*] ahb_hready} \
    {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}

# scan chains, 0 to 6 on core_clk and 7 on fabric_clk, 30% of the period in every mode
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
port_budget $core [expr {0.3 * $core_period}] $core_scan_in $core_scan_out
port_budget $fabric [expr {0.3 * $fabric_period}] {scan_in[7]} {scan_out[7]}

# crossings
set crossing_bound $core_period

# The configuration and status handshakes are the only paths between the clocks. Their
# request, acknowledge and payload get one core period, so a payload settles before its
# request leaves the two-flop synchronizer. Hold is not defined across asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $crossing_bound
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $crossing_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The resets are asynchronous to both clocks and enter two-flop synchronizers (test_mode
# bypasses them in shift). They are bounded like the handshakes, without a hold check.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] $crossing_bound
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

if {$mode eq "flow"} {
    # The flow leaves scan_en and test_mode free, so that repair sees the capture and the
    # shift paths together. Both are static through a shift or capture, so they are bounded
    # like the resets.
    set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] $crossing_bound
    set_false_path -hold -from [get_ports {scan_en test_mode}]

    # The flow's own checks count an endpoint as constrained only behind a clocked start, so
    # the bounded inputs get one here; the bounds above take precedence.
    set_input_delay -clock core_clk 0 [get_ports {core_rst_n scan_en test_mode}]
    set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
}
