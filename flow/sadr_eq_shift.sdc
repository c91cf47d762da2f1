source /opt/signoff/sdc.tcl

set core_period 40.0
set sample_period 40.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk -period $sample_period [get_ports smp_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# scan test: the reset ports drive every register past the synchronizers, and scan_en stays free
set_case_analysis 1 [get_ports scan_mode]
# memory test is off while the chains shift
set_case_analysis 0 [get_ports bist_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets count from the mean arrival of each clock at its registers
set core [at_mean_arrival core_clk]
set sample [at_mean_arrival smp_clk]

# west stream
set west [get_ports {in_valid in_sop in_data[*]}]
set_input_delay {*}$sample -max [expr {0.5 * $sample_period}] $west
set_input_delay {*}$sample -min 0.0 $west

# east stream
set east [get_ports {out_valid out_sop out_data[*] out_irq}]
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $east
set_output_delay {*}$core -min 0.0 $east

# scan, chains 0 to 6 on the core clock and chain 7 on the sample clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_input_delay {*}$core -min 0.0 [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_input_delay {*}$sample -max [expr {0.5 * $sample_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$sample -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$sample -max [expr {0.5 * $sample_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$sample -min 0.0 -add_delay [get_ports scan_en]
# scan_en has a budget on each clock; at the other clock's registers it counts as a crossing, and since it
# changes only between shifts, one shift period bounds it there
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks smp_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks smp_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$sample -max [expr {0.5 * $sample_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$sample -min 0.0 [get_ports {scan_out[7]}]

# memory test
set bist_inputs [get_ports {bist_mode bist_start}]
set bist_outputs [get_ports {bist_done bist_fail[*]}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $bist_inputs
set_input_delay {*}$core -min 0.0 $bist_inputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $bist_outputs
set_output_delay {*}$core -min 0.0 $bist_outputs

# resets
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_input_delay {*}$sample 0.0 [get_ports smp_rst_n]
# in scan test both resets reach every register straight from their ports and change only between shifts, so they get a bound in place of recovery and removal
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n}]
# the tester holds the clocks while a reset changes, so removal is not a constraint here
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}]

# clock crossings in the input stage
# both clocks have one waveform here, but in a capture smp_clk rises a quarter period after core_clk, the order
# that the integration notes set for test patterns, so neither clock captures at the edge at which the other
# launches and hold between them is false. the pointers hold scanned values in a capture, so the one-bit-at-a-time
# reasons below bound only the setup side
set fifo_words [get_cells u_input/fifo*]
# the Gray write pointer and the overflow toggle change one bit at a time into their synchronizers, so their bits need only arrive within a core cycle of each other
set_max_delay 8.547 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_pins {u_input/u_write_pointer_sync/*/D u_input/u_overflow_sync/*/D}]
set_false_path -hold -from [get_clocks smp_clk] -to [get_pins {u_input/u_write_pointer_sync/*/D u_input/u_overflow_sync/*/D}]
# the sample-domain reset enters the core through its own two-stage synchronizer
set_max_delay 8.547 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_pins u_input/u_smp_reset_sync/*/D]
set_false_path -hold -from [get_clocks smp_clk] -to [get_pins u_input/u_smp_reset_sync/*/D]
# a FIFO word is read only after the write pointer behind it has passed four core stages, so one core cycle bounds its data
set_max_delay 8.547 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
# the Gray read pointer changes one bit at a time into its synchronizer in the sample domain
set_max_delay 8.547 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_input/u_read_pointer_sync/*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_input/u_read_pointer_sync/*/D]
