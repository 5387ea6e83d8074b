source /opt/signoff/sdc.tcl

# units are ps and fF. the mode comes from sign-off; the flow leaves it unset and gets func timing with the
# test controls free, so that shift paths are repaired for hold as well
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# core_clk
set core_period [expr {$shift ? 10000.0 : 943.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
set ring_period [expr {$shift ? 10000.0 : 5000.0}]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test controls
# func holds scan and the reset bypass off, shift holds them on; the flow times both ways
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
if {$shift} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the fakeram views carry one timing for every corner, so they are derated as typical-only views
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {fakeram_256x128/* fakeram_256x64/* fakeram7_64x28/*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {fakeram_256x128/* fakeram_256x64/* fakeram7_64x28/*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set request_in [get_ports {req_valid req_addr[*] req_mask[*] req_tag[*]}]
set request_out [get_ports req_ready]
set triangle_in [get_ports tri_ready]
set triangle_out [get_ports {tri_valid tri_vertex0[*] tri_vertex1[*] tri_vertex2[*] tri_prim_id[*] tri_tag[*] tri_last tri_none}]
set fill_in [get_ports {fill_valid fill_id[*] fill_data[*]}]
set fill_out [get_ports fill_ready]
set miss_in [get_ports miss_ready]
set miss_out [get_ports {miss_valid miss_addr[*] miss_id[*]}]
set ring_in [get_ports {ring_node_id[*] ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set ring_scan_in [get_ports {scan_in[16]}]
set ring_scan_out [get_ports {scan_out[16]}]
set test_controls [get_ports {scan_en test_mode}]

if {$shift} {
    # tester, every port at 4 ns of the 10 ns shift clock
    set core_inputs [concat $request_in $triangle_in $fill_in $miss_in $core_scan_in]
    set core_outputs [concat $request_out $triangle_out $fill_out $miss_out $core_scan_out]
    set ring_inputs [concat $ring_in $ring_scan_in]
    set ring_outputs [concat $ring_out $ring_scan_out]
    set_input_delay {*}$core -max 4000 $core_inputs
    set_input_delay {*}$core -min 0 $core_inputs
    set_output_delay {*}$core -max 4000 $core_outputs
    set_output_delay {*}$core -min 0 $core_outputs
    set_input_delay {*}$ring -max 4000 $ring_inputs
    set_input_delay {*}$ring -min 0 $ring_inputs
    set_output_delay {*}$ring -max 4000 $ring_outputs
    set_output_delay {*}$ring -min 0 $ring_outputs
} else {
    # traversal and intersection units
    set_input_delay {*}$core -max 380 [concat $request_in $triangle_in]
    set_input_delay {*}$core -min 0 [concat $request_in $triangle_in]
    set_output_delay {*}$core -max 470 [concat $request_out $triangle_out]
    set_output_delay {*}$core -min 0 [concat $request_out $triangle_out]

    # l1 across the core
    set_input_delay {*}$core -max 520 [concat $fill_in $miss_in]
    set_input_delay {*}$core -min 0 [concat $fill_in $miss_in]
    set_output_delay {*}$core -max 420 [concat $fill_out $miss_out]
    set_output_delay {*}$core -min 0 [concat $fill_out $miss_out]

    # ring
    set_input_delay {*}$ring -max 2000 $ring_in
    set_input_delay {*}$ring -min 0 $ring_in
    set_output_delay {*}$ring -max 2000 $ring_out
    set_output_delay {*}$ring -min 0 $ring_out

    # scan ports
    # in func the chains hold still: scan_in reaches only flops whose scan_en is 0 and the tester ignores
    # scan_out, so neither has a budget. both are bounded to one core period as asynchronous test pins
    if {$mode eq "func"} {
        set_max_delay 943 -ignore_clock_latency -from [concat $core_scan_in $ring_scan_in]
        set_false_path -hold -from [concat $core_scan_in $ring_scan_in]
        set_max_delay 943 -ignore_clock_latency -to [concat $core_scan_out $ring_scan_out]
    }
}

if {$mode eq "flow"} {
    # the flow times the test pins against the core clock, which is tighter than any mode needs, so that
    # shift paths are repaired for hold along with the functional ones
    set_input_delay {*}$core -max 0 $test_controls
    set_input_delay {*}$core -min 0 $test_controls
    set_input_delay {*}$core -max 380 $core_scan_in
    set_input_delay {*}$core -min 0 $core_scan_in
    set_input_delay {*}$ring -max 2000 $ring_scan_in
    set_input_delay {*}$ring -min 0 $ring_scan_in
    set_output_delay {*}$core -max 470 $core_scan_out
    set_output_delay {*}$core -min 0 $core_scan_out
    set_output_delay {*}$ring -max 2000 $ring_scan_out
    set_output_delay {*}$ring -min 0 $ring_scan_out

    # The six gated macros (the encoded banks and the tag RAMs) hang on the gate taps, long wire-heavy
    # nets that the placement and global-route estimates read faster than the extraction does. In run
    # r20 the repair held fill data into encoded bank 0 at its 15 ps hold margin or more by the
    # estimate, and sign-off read +0.6 ps at FF, under the +6 ps target. The flow therefore repairs
    # hold into these macros with 8 ps more uncertainty than the clock's (a pin's uncertainty
    # replaces the clock's). This tightens the flow's repair only: no sign-off mode reads it.
    set gated_macro_clocks [get_pins -quiet -of_objects \
        [get_cells -quiet {encoded_store.encoded_bank*.data.macro encoded_store.tag_ram*.tags.macro}] \
        -filter "name == clk"]
    if {[llength $gated_macro_clocks] != 6} {
        error "glc.sdc: [llength $gated_macro_clocks] gated macro clock pins found, 6 expected"
    }
    set_clock_uncertainty -hold 16 $gated_macro_clocks
}

# core reset
# core_rst_n is asynchronous: it clears the reset synchronisers of both domains, so it is bounded to one core
# period and its hold check is dropped
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# In shift the synchronisers are bypassed and core_rst_n reaches four outputs through gates, where the 4 ns output
# budget would leave less than nothing of the 943 ps bound. The tester holds the reset still for the whole shift,
# so these paths are not timed in shift.
if {$shift} {
    set_false_path -from [get_ports core_rst_n] -to [get_ports {req_ready fill_ready miss_valid tri_valid}]
}

# crossings
# core_clk and ring_clk are asynchronous; every path between them ends in a two-flop synchroniser or in data held
# stable by a four-phase handshake, so it is bounded to one core period and has no hold check
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
