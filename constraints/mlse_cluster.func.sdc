# clk
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fclk
create_clock -name fclk -period 2500 [get_ports fclk]
set_clock_uncertainty -setup 75 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan enable held low. The flow leaves it free once the
# clock tree is built, so that repair also fixes the hold time of the shift
# paths. Timing-driven placement stopped on its fanout (RSZ-2008) before that.
set scan_free [expr {[info exists ::flow_scan_free] && [info exists ::clock_tree_built] && $::clock_tree_built}]
if {!$scan_free} {
  # scan enable low in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# the views are written without a driving cell, because write_timing_model
# would count it into every arc of the cluster
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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

# scan: in functional mode scan_en is 0, so no scan_in pin reaches a register
# and no scan_out pin carries a function. The pins keep a nominal 100 ps
# outside the cluster on their clocks, so that their paths are still timed and
# their hold repaired; their budgets are those of shift mode, where they are
# used. The last chain is the fclk chain, every other one runs on clk
set fabric_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set fabric_scan [list "scan_in\[$fabric_chain\]" "scan_out\[$fabric_chain\]"]
foreach {scan clock} [list $core_scan $core $fabric_scan $fabric] {
  set scan_inputs [get_ports [lsearch -all -inline $scan scan_in*]]
  set scan_outputs [get_ports [lsearch -all -inline $scan scan_out*]]
  set_input_delay {*}$clock -max 100 $scan_inputs
  set_input_delay {*}$clock -min 0 $scan_inputs
  set_output_delay {*}$clock -max 100 $scan_outputs
  set_output_delay {*}$clock -min 0 $scan_outputs
}

# the flow leaves scan_en free for hold repair of the shift paths, but its own
# paths are not timed there. Sign-off holds it in both modes, and as an input of
# both domains it met the bound between them on a 400 um net
if {$scan_free} {
  set_false_path -from [get_ports scan_en]
}

# rst_n and frst_n are asynchronous and only set their reset synchronizers, so
# each is bounded to one period of its clock rather than budgeted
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
# asynchronous set only when told to. The bound lets the output change before
# the next edge of its clock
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
