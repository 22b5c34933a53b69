# =============================================================================
# func.sdc
# Functional mode constraints for dte
# =============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty files.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period   888.8
set fabric_period 2000.0

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Interface budgets
# -----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers. Before the clock
# tree exists at_mean_arrival names the clock alone, after it a reference pin.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Completion, host side (west edge)
set_input_delay  {*}$core_outside -max 445 [get_ports -filter "direction == input" cpl_*]
set_input_delay  {*}$core_outside -min 0   [get_ports -filter "direction == input" cpl_*]
set_output_delay {*}$core_outside -max 445 [get_ports -filter "direction == output" cpl_*]
set_output_delay {*}$core_outside -min 0   [get_ports -filter "direction == output" cpl_*]

# Request, host side (west edge)
set_input_delay  {*}$core_outside -max 400 [get_ports -filter "direction == input" req_*]
set_input_delay  {*}$core_outside -min 0   [get_ports -filter "direction == input" req_*]
set_output_delay {*}$core_outside -max 400 [get_ports -filter "direction == output" req_*]
set_output_delay {*}$core_outside -min 0   [get_ports -filter "direction == output" req_*]

# Stream to the packet builder (east edge)
set_input_delay  {*}$core_outside -max 355 [get_ports -filter "direction == input" stream_*]
set_input_delay  {*}$core_outside -min 0   [get_ports -filter "direction == input" stream_*]
set_output_delay {*}$core_outside -max 355 [get_ports -filter "direction == output" stream_*]
set_output_delay {*}$core_outside -min 0   [get_ports -filter "direction == output" stream_*]

# Descriptor from the send engine (north edge)
set_input_delay  {*}$core_outside -max 355 [get_ports -filter "direction == input" desc_*]
set_input_delay  {*}$core_outside -min 0   [get_ports -filter "direction == input" desc_*]
set_output_delay {*}$core_outside -max 355 [get_ports -filter "direction == output" desc_*]
set_output_delay {*}$core_outside -min 0   [get_ports -filter "direction == output" desc_*]

# AHB-Lite register slave (north edge)
set_input_delay  {*}$fabric_outside -max 1000 [get_ports -filter "direction == input" ahb_*]
set_input_delay  {*}$fabric_outside -min 0    [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric_outside -max 1000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_outside -min 0    [get_ports -filter "direction == output" ahb_*]

# Scan ports carry no traffic in this mode but stay timed, all of them with
# the tightest core budget. Core chains use the low port numbers and fabric
# chains the top two, and each port is timed against the clock of its own
# chain.
set core_scan_in    {}
set core_scan_out   {}
set fabric_scan_in  {}
set fabric_scan_out {}
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain < $chains - 2} {
        lappend core_scan_in  scan_in\[$chain\]
        lappend core_scan_out scan_out\[$chain\]
    } else {
        lappend fabric_scan_in  scan_in\[$chain\]
        lappend fabric_scan_out scan_out\[$chain\]
    }
}

set_input_delay  {*}$core_outside   -max 355  [get_ports $core_scan_in]
set_input_delay  {*}$core_outside   -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_outside   -max 355  [get_ports $core_scan_out]
set_output_delay {*}$core_outside   -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$fabric_outside -max 355  [get_ports $fabric_scan_in]
set_input_delay  {*}$fabric_outside -min 0    [get_ports $fabric_scan_in]
set_output_delay {*}$fabric_outside -max 355  [get_ports $fabric_scan_out]
set_output_delay {*}$fabric_outside -min 0    [get_ports $fabric_scan_out]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The reset inputs are asynchronous and reach only the first two flops of
# their own synchronizer. Their assertion is bounded to one period of that
# domain, and removal is not checked because the synchronizer resolves it.
set_max_delay -ignore_clock_latency $core_period   -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# The two clocks are asynchronous. Every crossing ends in a two-flop
# synchronizer or in a handshake data register that is loaded only after its
# request has been synchronized. The data must settle within one core period,
# and hold between the domains has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
