# =============================================================================
# shift.sdc
# Scan shift mode constraints for dte
# =============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty files.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester drives both clock ports at 200 MHz during shift.
set core_period   5000.0
set fabric_period 5000.0

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 60 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The tester holds both resets inactive for the whole scan test.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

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

# Every port has 2.0 ns outside the block in this mode. Interface ports are
# timed against their own clock, and each scan port against the clock of its
# chain, with core chains on the low port numbers and fabric chains on the
# top two.
set core_inputs   [get_ports -filter "direction == input"  {cpl_* req_* stream_* desc_*}]
set core_outputs  [get_ports -filter "direction == output" {cpl_* req_* stream_* desc_*}]
set fabric_inputs  [get_ports -filter "direction == input"  ahb_*]
set fabric_outputs [get_ports -filter "direction == output" ahb_*]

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

set_input_delay  {*}$core_outside   -max 2000 $core_inputs
set_input_delay  {*}$core_outside   -min 0    $core_inputs
set_output_delay {*}$core_outside   -max 2000 $core_outputs
set_output_delay {*}$core_outside   -min 0    $core_outputs
set_input_delay  {*}$core_outside   -max 2000 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside   -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_outside   -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside   -min 0    [get_ports $core_scan_out]

set_input_delay  {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0    $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0    $fabric_outputs
set_input_delay  {*}$fabric_outside -max 2000 [get_ports $fabric_scan_in]
set_input_delay  {*}$fabric_outside -min 0    [get_ports $fabric_scan_in]
set_output_delay {*}$fabric_outside -max 2000 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric_outside -min 0    [get_ports $fabric_scan_out]

# The tester lowers scan_en after the last shift edge and raises it again
# after the capture edge, so it is timed as an input rather than held at 1.
# It reaches the scan flops and clock gates of both domains, so it takes the
# budget against each clock.
set_input_delay  {*}$core_outside   -max 2000 [get_ports scan_en]
set_input_delay  {*}$core_outside   -min 0    [get_ports scan_en]
set_input_delay  {*}$fabric_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay  {*}$fabric_outside -min 0    -add_delay [get_ports scan_en]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# No phase relation between the two shift clocks is specified, so the
# functional crossings stay bounded as in functional mode. Scan chains never
# cross between the domains.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
