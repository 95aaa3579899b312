source /opt/signoff/sdc.tcl

# mode func (the default) or shift comes from SIGNOFF_MODE or MODE. The flow
# sets SDC_FREE_SCAN=1 to leave the scan controls free, so that one session
# repairs both the functional paths and the shift paths between chained flops
set mode func
foreach name {SIGNOFF_MODE MODE} {
  if {[info exists ::$name] && [set ::$name] in {func shift}} {
    set mode [set ::$name]
    break
  } elseif {[info exists ::env($name)] && $::env($name) in {func shift}} {
    set mode $::env($name)
    break
  }
}
set free_scan [expr {[info exists ::env(SDC_FREE_SCAN)] && $::env(SDC_FREE_SCAN) eq "1"}]

# port groups
set core_inputs [get_ports {mat_valid mat_data[*] mat_subset_first mat_phase mat_ray_last mat_ray_bin[*] mat_ray_count[*] mat_vox_last[*] mat_vox_index[*]}]
set core_outputs [get_ports mat_ready]
set slice_inputs [get_ports {sl_in_valid sl_in_data[*] sl_out_ready}]
set slice_outputs [get_ports {sl_in_ready sl_out_valid sl_out_data[*]}]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] stat_busy stat_irq}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set cfg_scan_inputs [get_ports {scan_in[7]}]
set cfg_scan_outputs [get_ports {scan_out[7]}]
set test_controls [get_ports {scan_en test_mode}]

# clocks
if {$mode eq "shift"} {
  set clk_period 10000
  set cfg_period 10000
} else {
  set clk_period 889
  set cfg_period 4000
  # the 1.25 GHz grade runs the core clock at 800 ps
  if {[info exists ::env(CORE_PERIOD_PS)]} {
    set clk_period $::env(CORE_PERIOD_PS)
  }
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so their own delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# test controls
if {!$free_scan} {
  if {$mode eq "shift"} {
    # in shift mode every flop shifts and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # the tester drives the resets straight from their pins
    set_case_analysis 1 [get_ports test_mode]
  } else {
    # in functional mode the scan multiplexers pass functional data
    set_case_analysis 0 [get_ports scan_en]
    # in functional mode the resets come through their synchronizers
    set_case_analysis 0 [get_ports test_mode]
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 $slice_outputs

if {$mode eq "shift"} {

  # every port on the tester's cycle
  set core_side [concat $core_inputs $slice_inputs $core_scan_inputs [get_ports rst_n]]
  if {$free_scan} { set core_side [concat $core_side $test_controls] }
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 2000 $core_side
  set_input_delay {*}$outside -min 0 $core_side
  set_output_delay {*}$outside -max 2000 [concat $core_outputs $slice_outputs $core_scan_outputs]
  set_output_delay {*}$outside -min 0 [concat $core_outputs $slice_outputs $core_scan_outputs]
  set outside [at_mean_arrival cfg_clk]
  set_input_delay {*}$outside -max 2000 [concat $cfg_inputs $cfg_scan_inputs [get_ports cfg_rst_n]]
  set_input_delay {*}$outside -min 0 [concat $cfg_inputs $cfg_scan_inputs [get_ports cfg_rst_n]]
  set_output_delay {*}$outside -max 2000 [concat $cfg_outputs $cfg_scan_outputs]
  set_output_delay {*}$outside -min 0 [concat $cfg_outputs $cfg_scan_outputs]

} else {

  # matrix stream, from the abutting geometry unit
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 355 $core_inputs
  set_input_delay {*}$outside -min 0 $core_inputs
  set_output_delay {*}$outside -max 355 $core_outputs
  set_output_delay {*}$outside -min 0 $core_outputs

  # slice port, from the DMA across the die
  set_input_delay {*}$outside -max 445 $slice_inputs
  set_input_delay {*}$outside -min 0 $slice_inputs
  set_output_delay {*}$outside -max 445 $slice_outputs
  set_output_delay {*}$outside -min 0 $slice_outputs

  # register port and status
  set outside [at_mean_arrival cfg_clk]
  set_input_delay {*}$outside -max 2000 $cfg_inputs
  set_input_delay {*}$outside -min 0 $cfg_inputs
  set_output_delay {*}$outside -max 2000 $cfg_outputs
  set_output_delay {*}$outside -min 0 $cfg_outputs

  if {$free_scan} {
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max 355 [concat $core_scan_inputs $test_controls]
    set_input_delay {*}$outside -min 0 [concat $core_scan_inputs $test_controls]
    set_output_delay {*}$outside -max 355 $core_scan_outputs
    set_output_delay {*}$outside -min 0 $core_scan_outputs
    # scan_en and test_mode change only on the tester's 10 ns cycle and are
    # constant in both sign-off modes, so the flow bounds them by that cycle
    set_max_delay 10000 -ignore_clock_latency -from $test_controls
    # a held test control has no hold relation
    set_false_path -hold -from $test_controls
    set outside [at_mean_arrival cfg_clk]
    set_input_delay {*}$outside -max 2000 $cfg_scan_inputs
    set_input_delay {*}$outside -min 0 $cfg_scan_inputs
    set_output_delay {*}$outside -max 2000 $cfg_scan_outputs
    set_output_delay {*}$outside -min 0 $cfg_scan_outputs
  } else {
    # scan ports carry no data in functional mode, where the chip holds
    # them, so only a bound on their wires is kept
    set_max_delay $clk_period -ignore_clock_latency -from [concat $core_scan_inputs $cfg_scan_inputs]
    # a held scan input has no hold relation
    set_false_path -hold -from [concat $core_scan_inputs $cfg_scan_inputs]
    # as above, for the chain ends that drive scan_out
    set_max_delay $clk_period -ignore_clock_latency -to [concat $core_scan_outputs $cfg_scan_outputs]
    # an unread scan output has no hold relation
    set_false_path -hold -to [concat $core_scan_outputs $cfg_scan_outputs]
  }

  # the resets are asynchronous to both clocks and enter through two-flop
  # synchronizers, so only a bound on the wire to the first stage is kept;
  # the zero input delays only give the bounds a start point
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival cfg_clk] 0 [get_ports cfg_rst_n]
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]

  # no hold relation exists for an asynchronous reset; the flow keeps one,
  # because in shift mode the tester drives the resets on its own cycle
  if {!$free_scan} {
    set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
  }
}

# crossings between the asynchronous clk and cfg_clk are qualified by a
# synchronized toggle, so the data only has to settle within one core
# period, counted from launch to capture without the trees
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# as above, in the other direction
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# as above, in the other direction
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
