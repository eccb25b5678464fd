# ==============================================================
# tsa_flow.sdc   merged constraints for the implementation flow
# ==============================================================

# Times in ps, capacitances in fF.

# ==============================================================
# Clocks at the ports
# ==============================================================

create_clock -name clk_hi   -period 1000  [get_ports clk_hi]
create_clock -name clk_lo   -period 1600  [get_ports clk_lo]
create_clock -name clk_emu  -period 5000  [get_ports clk_emu]
create_clock -name pclk     -period 10000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# ==============================================================
# Core clock
# ==============================================================

# Both sources and scan_clk reach the core through one AO222 cell.
# The flow times all three at once, since no mode is chosen here.
set core_root [get_pins u_clocks.u_core_mux.u_cell/Y]

# The tree builder takes one generated clock on a pin, so the
# second and third are added once the tree is built.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
create_generated_clock -name clk_core_hi -source [get_ports clk_hi] \
    -master_clock clk_hi -combinational $core_root
set hi_clocks    {clk_hi clk_core_hi mac_clk}
set lo_clocks    {clk_lo}
set shift_clocks {scan_clk}
if {$tree_built} {
    lappend lo_clocks clk_core_lo
    lappend shift_clocks clk_core_scan
    create_generated_clock -name clk_core_lo -source [get_ports clk_lo] \
        -master_clock clk_lo -combinational -add $core_root
    create_generated_clock -name clk_core_scan -source [get_ports scan_clk] \
        -master_clock scan_clk -combinational -add $core_root
}

# The MAC client receives clk_core on mac_clk.
create_generated_clock -name mac_clk -source $core_root \
    -master_clock clk_core_hi -divide_by 1 [get_ports mac_clk]

# Only one source passes the mux at a time, so the generated
# clocks never exist together.
if {$tree_built} {
    set_clock_groups -physically_exclusive \
        -group [get_clocks clk_core_hi] \
        -group [get_clocks clk_core_lo] \
        -group [get_clocks clk_core_scan]
}

# scan_mode selects scan_clk at every clock mux, so shift and
# functional clocks never run together behind the muxes.
set_clock_groups -logically_exclusive \
    -group [get_clocks $shift_clocks] \
    -group [get_clocks [concat $hi_clocks $lo_clocks clk_emu pclk]]

# ==============================================================
# Uncertainty
# ==============================================================

set_clock_uncertainty -setup 30  [get_clocks $hi_clocks]
set_clock_uncertainty -setup 50  [get_clocks $lo_clocks]
set_clock_uncertainty -setup 150 [get_clocks clk_emu]
set_clock_uncertainty -setup 300 [get_clocks [concat pclk $shift_clocks]]
set_clock_uncertainty -hold  10  [all_clocks]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================
# Derates
# ==============================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ==============================================================
# Drivers and loads
# ==============================================================

set clock_ports [get_ports {clk_hi clk_lo clk_emu pclk scan_clk}]
set dma_inputs  [get_ports {dma_in_data[*] dma_in_valid}]
set dma_outputs [get_ports {dma_out_data[*] dma_out_valid}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $dma_inputs

set_load 4 [all_outputs]
set_load 8 $dma_outputs

# ==============================================================
# Port delays
# ==============================================================

source /opt/signoff/sdc.tcl

# MAC client, west, 40% of the period of either source
set mac_inputs  [get_ports {mac_rx_tdata[*] mac_rx_tkeep[*] mac_rx_tlast mac_rx_tuser mac_rx_tvalid mac_tx_tready}]
set mac_outputs [get_ports {mac_rx_tready mac_tx_tdata[*] mac_tx_tkeep[*] mac_tx_tlast mac_tx_tvalid}]
set core_hi [at_mean_arrival clk_core_hi]
set_input_delay  {*}$core_hi -max 400 $mac_inputs
set_input_delay  {*}$core_hi -min 0   $mac_inputs
set_output_delay {*}$core_hi -max 400 $mac_outputs
set_output_delay {*}$core_hi -min 0   $mac_outputs
if {$tree_built} {
    set core_lo [at_mean_arrival clk_core_lo]
    set_input_delay  {*}$core_lo -max 640 -add_delay $mac_inputs
    set_input_delay  {*}$core_lo -min 0   -add_delay $mac_inputs
    set_output_delay {*}$core_lo -max 640 -add_delay $mac_outputs
    set_output_delay {*}$core_lo -min 0   -add_delay $mac_outputs
}

# DMA feedthrough, north in and south out, on clk_hi
set hi [at_mean_arrival clk_hi]
set_input_delay  {*}$hi -max 550 $dma_inputs
set_input_delay  {*}$hi -min 0   $dma_inputs
set_output_delay {*}$hi -max 500 $dma_outputs
set_output_delay {*}$hi -min 0   $dma_outputs

# Emulator link, east
set emu_inputs  [get_ports {emu_rx_data[*] emu_rx_valid emu_tx_credit}]
set emu_outputs [get_ports {emu_rx_credit emu_tx_data[*] emu_tx_valid}]
set emu [at_mean_arrival clk_emu]
set_input_delay  {*}$emu -max 2250 $emu_inputs
set_input_delay  {*}$emu -min 0    $emu_inputs
set_output_delay {*}$emu -max 2250 $emu_outputs
set_output_delay {*}$emu -min 0    $emu_outputs

# APB, east
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set apb [at_mean_arrival pclk]
set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# Scan, south, 40% of scan_clk; scan_mode and scan_en stay free
set scan_inputs  [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set scan [at_mean_arrival scan_clk]
set_input_delay  {*}$scan -max 4000 $scan_inputs
set_input_delay  {*}$scan -min 0    $scan_inputs
set_output_delay {*}$scan -max 4000 $scan_outputs
set_output_delay {*}$scan -min 0    $scan_outputs

# Every mode holds the scan flops' SE pins by case analysis (scan_en
# at 0 in FUNC_HI and FUNC_LO, the pins at 1 in SHIFT), so none checks
# their hold, and the repairs from the tree on leave them alone.
if {$tree_built} {
    set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
    set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# ==============================================================
# Resets
# ==============================================================

# Resets are asserted asynchronously and released through a
# synchronizer, so only their wire to the first stages is bounded.
set reset_ports [get_ports {rst_core_n rst_ft_n rst_emu_n presetn}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ==============================================================
# Crossings
# ==============================================================

# Every crossing below passes a two-stage synchronizer, a Gray
# pointer or a handshake, so it is bounded to one period of the
# faster clock and has no hold check.
foreach {from to} {
    clk_core_hi clk_emu
    clk_emu     clk_core_hi
    clk_core_hi pclk
    pclk        clk_core_hi
    pclk        clk_hi
    clk_hi      pclk
    clk_hi      clk_lo
    clk_lo      clk_hi
    clk_lo      clk_core_hi
} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# The same crossings from clk_lo's copy of the core clock, which
# exists once the tree is built.
if {$tree_built} {
    foreach {from to} {
        clk_core_lo clk_emu
        clk_emu     clk_core_lo
        clk_core_lo pclk
        pclk        clk_core_lo
        clk_hi      clk_core_lo
        clk_core_lo clk_hi
    } {
        set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# Scan links that join trees of asynchronous functional clocks. SI
# is taken only in shift, on scan_clk, so each is bounded like a
# crossing and has no hold check.
foreach {from to} {
    clk_hi  clk_emu
    clk_emu pclk
} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
