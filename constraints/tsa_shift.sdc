# ==============================================================
# tsa_shift.sdc   SHIFT mode, every register on scan_clk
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

# Shift: every clock mux passes scan_clk, every clock gate is held
# open by its test enable and every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is held at 1 on the scan flops' SE pins, not at the port.
# OpenSTA turns off a clock gate's rising CLK to GCLK arc when its SE
# pin is a constant 1, which leaves every gated register unclocked.
# The clock gates take scan_en as an input, timed like scan_in.
set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set_case_analysis 1 $scan_enables

# Both functional enables of the core mux are off in test mode,
# whatever the glitch-free mux holds.
set core_mux u_clocks.u_core_mux.u_cell
set_case_analysis 0 [get_pins $core_mux/A2]
set_case_analysis 0 [get_pins $core_mux/B2]

# ==============================================================
# Core clock
# ==============================================================

# clk_core is defined at the mux output, so that its registers
# form one clock of their own.
create_generated_clock -name clk_core -source [get_ports scan_clk] \
    -master_clock scan_clk -combinational [get_pins $core_mux/Y]

# The MAC client receives clk_core on mac_clk.
create_generated_clock -name mac_clk -source [get_pins $core_mux/Y] \
    -master_clock clk_core -divide_by 1 [get_ports mac_clk]

# ==============================================================
# Uncertainty
# ==============================================================

set_clock_uncertainty -setup 30  [get_clocks clk_hi]
set_clock_uncertainty -setup 50  [get_clocks clk_lo]
set_clock_uncertainty -setup 150 [get_clocks clk_emu]
set_clock_uncertainty -setup 300 [get_clocks {pclk scan_clk clk_core mac_clk}]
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
set dma_outputs [get_ports {dma_out_data[*] dma_out_valid}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports

set_load 4 [all_outputs]
set_load 8 $dma_outputs

# ==============================================================
# Port delays
# ==============================================================

source /opt/signoff/sdc.tcl

# Every port at 40% of scan_clk, from the clock of the registers
# behind it
set mac_inputs  [get_ports {mac_rx_tdata[*] mac_rx_tkeep[*] mac_rx_tlast mac_rx_tuser mac_rx_tvalid mac_tx_tready}]
set mac_outputs [get_ports {mac_rx_tready mac_tx_tdata[*] mac_tx_tkeep[*] mac_tx_tlast mac_tx_tvalid}]
set core [at_mean_arrival clk_core]
set_input_delay  {*}$core -max 4000 $mac_inputs
set_input_delay  {*}$core -min 0    $mac_inputs
set_output_delay {*}$core -max 4000 $mac_outputs
set_output_delay {*}$core -min 0    $mac_outputs

set other_inputs [get_ports {dma_in_data[*] dma_in_valid emu_rx_data[*] emu_rx_valid emu_tx_credit
    apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[*] scan_en}]
set other_outputs [get_ports {dma_out_data[*] dma_out_valid emu_rx_credit emu_tx_data[*] emu_tx_valid
    apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set scan [at_mean_arrival scan_clk]
set_input_delay  {*}$scan -max 4000 $other_inputs
set_input_delay  {*}$scan -min 0    $other_inputs
set_output_delay {*}$scan -max 4000 $other_outputs
set_output_delay {*}$scan -min 0    $other_outputs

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
    scan_clk clk_hi
    clk_hi   scan_clk
    clk_hi   clk_lo
    clk_lo   clk_hi
    clk_lo   clk_core
} {
    # Only the glitch-free mux keeps its functional clocks in shift.
    # Its select and status cross through two-stage synchronizers,
    # so each pair is bounded to one period of clk_hi and has no
    # hold check.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
