# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fclk
create_clock -name fclk -period 10000 [get_ports fclk]
set_clock_uncertainty -setup 75 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: scan enable held high
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fclk]

# feed, west edge
set feed_inputs [get_ports {feed_valid feed_start feed_lane_a[*] feed_lane_b[*]}]
set_input_delay {*}$core -max 500 $feed_inputs
set_input_delay {*}$core -min 0 $feed_inputs
set_output_delay {*}$core -max 500 [get_ports feed_ready]
set_output_delay {*}$core -min 0 [get_ports feed_ready]

# decisions, east edge
set_output_delay {*}$core -max 550 [get_ports dec_*]
set_output_delay {*}$core -min 0 [get_ports dec_*]

# AHB-Lite, south edge
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric -max 1250 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max 1250 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# scan: the last chain is the fclk chain, every other one runs on clk
set fabric_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 550 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 550 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 1250 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max 1250 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# rst_n and frst_n are asynchronous and only set their reset synchronizers, so
# each is bounded to one functional period of its clock rather than budgeted
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2500 -from [get_ports frst_n]
set_false_path -hold -from [get_ports frst_n]

# each engine's rst_n pin feeds that engine's own reset synchronizer, so the
# engine views give it no check; it is bounded like the port
set_max_delay -ignore_clock_latency 1111 -to [get_pins */rst_n]

# the core synchronizer clears feed_ready, and the fabric one starts the ERROR
# response on hreadyout and hresp, through its asynchronous set, so each reset
# reaches its output without a clock. OpenSTA times a path through an
# asynchronous set only when told to. The bound lets the output change within
# one functional period of its clock
set ::sta_preset_clear_arcs_enabled 1
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n] -to [get_ports feed_ready]
set_max_delay -ignore_clock_latency 2500 -from [get_ports frst_n] -to [get_ports {hreadyout hresp}]

# the update word and the status mirror cross by four-phase handshake through
# two-flop synchronizers, so those paths are bounded to one clk period instead
# of timed as synchronous, and have no hold check
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks fclk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks fclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]
