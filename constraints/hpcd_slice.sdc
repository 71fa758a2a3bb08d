if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}

# core clock
# The period in ps is 869.6 for the 1.15 GHz grade. CORE_PERIOD=941 gives the nominal grade.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 869.6
}
if {$sdc_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period $core_period [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable
if {$sdc_mode eq "shift"} {
  # shift mode holds scan_en high, as the tester does while it shifts the chains
  set_case_analysis 1 [get_ports scan_en]
} else {
  # functional mode holds scan_en low, so the flops take their data inputs
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its delays take twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$sdc_mode eq "shift"} {
  set input_budget 2500
  set output_budget 2500
  set egress_budget 2500
} else {
  # Inputs keep 40 ps more inside the partition than outputs, because r17's worst input paths
  # (hold buffers and the walk to their register) took up to 239 ps and its outputs 185 ps.
  set input_budget 560
  set output_budget 600
  # The returns of slices 1 and 2 fly over slices 0 and 3 to the egress station, which took
  # the top 601 ps behind the pin in r17, and 103 ps inside the slice.
  set egress_budget 700
}

# reset
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# slice number
set_input_delay {*}$outside 0 [get_ports slice_id*]
# slice_id is tied at the top and never changes while the clock runs, so it has no port budget.
# Its paths are bounded to one core period and have no hold requirement.
set_max_delay -ignore_clock_latency -from [get_ports slice_id*] $core_period
set_false_path -hold -from [get_ports slice_id*]

# ingress
set_input_delay {*}$outside -max $input_budget [get_ports ing_*]
set_input_delay {*}$outside -min 0 [get_ports ing_*]

# egress
set_output_delay {*}$outside -max $egress_budget [get_ports egr_*]
set_output_delay {*}$outside -min 0 [get_ports egr_*]

# correction lanes
set_output_delay {*}$outside -max $output_budget [get_ports {cor_valid* cor_component* cor_position* cor_time*}]
set_output_delay {*}$outside -min 0 [get_ports {cor_valid* cor_component* cor_position* cor_time*}]
set_input_delay {*}$outside -max $input_budget [get_ports cor_credit*]
set_input_delay {*}$outside -min 0 [get_ports cor_credit*]

# folds and flips
set_input_delay {*}$outside -max $input_budget [get_ports {fold_* flip_*}]
set_input_delay {*}$outside -min 0 [get_ports {fold_* flip_*}]

# status
set_output_delay {*}$outside -max $output_budget [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# scan chains
set_input_delay {*}$outside -max $input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
