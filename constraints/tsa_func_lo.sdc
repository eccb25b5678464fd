# ==============================================================
# tsa_func_lo.sdc   FUNC_LO mode, core on clk_lo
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
# Mode
# ==============================================================

# Functional mode: every clock mux passes its functional clock and
# every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Beside the SI checks conditioned on SE, the kit's scan flops carry
# a pair with no condition, which the constant on SE does not turn
# off. Those checks stay: the chains are stitched by clock leaf after
# the tree, so they hold without delay cells of their own.

# The glitch-free mux is held on clk_lo at the AO222 enables, as
# after a switch with CONTROL.CLOCK_SELECT at 1.
set core_mux u_clocks.u_core_mux.u_cell
set_case_analysis 0 [get_pins $core_mux/A2]
set_case_analysis 1 [get_pins $core_mux/B2]

# ==============================================================
# Core clock
# ==============================================================

# clk_core is defined at the mux output, so that its registers
# form one clock of their own.
create_generated_clock -name clk_core -source [get_ports clk_lo] \
    -master_clock clk_lo -combinational [get_pins $core_mux/Y]

# The MAC client receives clk_core on mac_clk.
create_generated_clock -name mac_clk -source [get_pins $core_mux/Y] \
    -master_clock clk_core -divide_by 1 [get_ports mac_clk]

# ==============================================================
# Uncertainty
# ==============================================================

set_clock_uncertainty -setup 30  [get_clocks clk_hi]
set_clock_uncertainty -setup 50  [get_clocks {clk_lo clk_core mac_clk}]
set_clock_uncertainty -setup 150 [get_clocks clk_emu]
set_clock_uncertainty -setup 300 [get_clocks {pclk scan_clk}]
set_clock_uncertainty -hold  10  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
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

# MAC client, west, 40% of the period
set mac_inputs  [get_ports {mac_rx_tdata[*] mac_rx_tkeep[*] mac_rx_tlast mac_rx_tuser mac_rx_tvalid mac_tx_tready}]
set mac_outputs [get_ports {mac_rx_tready mac_tx_tdata[*] mac_tx_tkeep[*] mac_tx_tlast mac_tx_tvalid}]
set core [at_mean_arrival clk_core]
set_input_delay  {*}$core -max 640 $mac_inputs
set_input_delay  {*}$core -min 0   $mac_inputs
set_output_delay {*}$core -max 640 $mac_outputs
set_output_delay {*}$core -min 0   $mac_outputs

# DMA feedthrough, north in and south out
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

# Scan, south, 40% of scan_clk
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan [at_mean_arrival scan_clk]
set_input_delay  {*}$scan -max 4000 $scan_inputs
set_input_delay  {*}$scan -min 0    $scan_inputs
set_output_delay {*}$scan -max 4000 $scan_outputs
set_output_delay {*}$scan -min 0    $scan_outputs

# With scan_en at 0 no register takes its SI input and scan_out is
# not observed, so the chain ends only cross to the functional
# clocks. They are bounded to 1000 ps beyond the port delay, like
# an asynchronous input, and have no hold check.
set_max_delay 5000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 5000 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# ==============================================================
# Resets
# ==============================================================

set reset_ports [get_ports {rst_core_n rst_ft_n rst_emu_n presetn}]

# Resets are asserted asynchronously and released through a
# synchronizer, so only their wire to the first stages is bounded.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ==============================================================
# Crossings
# ==============================================================

foreach {from to} {
    clk_core clk_emu
    clk_emu  clk_core
    clk_core pclk
    pclk     clk_core
    pclk     clk_hi
    clk_hi   pclk
    clk_hi   clk_lo
    clk_lo   clk_hi
} {
    # Each pair crosses through a two-stage synchronizer, a Gray
    # pointer or a handshake that holds its data, so it is bounded
    # to one period of clk_hi, the fastest clock here, and has no
    # hold check.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# The scan chains pass from one clock tree to another through lockup
# latches, and the kit's scan flops keep an SI check with SE at 0.
# These links join asynchronous clocks, and with scan_en at 0 no
# register takes its SI input, so each is bounded like a crossing
# and has no hold check.
foreach {from to} {
    clk_core clk_hi
    clk_hi   clk_emu
    clk_emu  pclk
} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
