# core clock
create_clock -name clk_core -period 7.142 [get_ports clk_core]
set_clock_uncertainty -setup 0.2143 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# fabric clock
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift is off, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in circuit, not bypassed
set_case_analysis 0 [get_ports test_mode]

# board side
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# front end
set front_end_inputs [get_ports {fe_sample_valid fe_sample_data[*]}]
set_input_delay {*}$core_edge -max 2.9 $front_end_inputs
set_input_delay {*}$core_edge -min 0.0 $front_end_inputs
set_output_delay {*}$core_edge -max 3.2 [get_ports {fe_agc_gain[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {fe_agc_gain[*]}]

# command stream
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$fabric_edge -max 10.0 $command_inputs
set_input_delay {*}$fabric_edge -min 0.0 $command_inputs
set_output_delay {*}$fabric_edge -max 10.0 [get_ports cmd_ready]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports cmd_ready]

# result stream
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$fabric_edge -max 10.0 $result_outputs
set_output_delay {*}$fabric_edge -min 0.0 $result_outputs
set_input_delay {*}$fabric_edge -max 10.0 [get_ports res_ready]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports res_ready]

# scan ports at a quarter of their clock, chains 0 to 6 on clk_core and chain 7 on clk_fabric
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 1.8 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 1.8 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_edge -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[7]}]

# asynchronous resets
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$fabric_edge 0.0 [get_ports rst_fabric_n]
# the reset inputs are asserted at any time and released only through reset_sync,
# so each is bounded by one period of its own clock and not held against an edge
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_fabric_n]
# removal of an asynchronous reset is covered by the synchronizer, not by a hold check
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# clock-domain crossings
set sync_inputs [get_pins -hierarchical {*.stage_q[0]*/D}]

# gray pointers and the reset handshake enter the other domain only at the first
# stage of a sync_bit. They are bounded by the core period in both directions,
# because the core side can change a pointer again after 7.142 ns, and a longer
# bound would let two of its bits be in flight at once.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_fabric] -to $sync_inputs
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_core] -to $sync_inputs
# the first synchronizer stage samples an unrelated clock, so hold has no meaning there
set_false_path -hold -to $sync_inputs

# fifo words by the clock that writes them
proc clocked_words {clock} {
    set words {}
    foreach cell [all_registers -clock $clock] {
        if {[string match {*.word_q*} [get_full_name $cell]]} {
            lappend words $cell
        }
    }
    return $words
}
set command_words [clocked_words clk_fabric]
set result_words [clocked_words clk_core]

# fifo words are read in the other domain only after the gray pointer that covers
# them has passed the synchronizer, at least one receiving period after the
# pointer reached its first stage. Bounding the words as tightly as the pointer
# lets no word arrive later than the pointer that covers it.
set_max_delay 7.142 -ignore_clock_latency -from $command_words -to [get_clocks clk_core]
set_max_delay 7.142 -ignore_clock_latency -from $result_words -to [get_clocks clk_fabric]
# the words are stable while the other side reads them, so hold is not checked
set_false_path -hold -from $command_words -to [get_clocks clk_core]
set_false_path -hold -from $result_words -to [get_clocks clk_fabric]
