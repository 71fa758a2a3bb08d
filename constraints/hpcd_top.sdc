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

# ring clock
if {$sdc_mode eq "shift"} {
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
} else {
  create_clock -name ring_clk -period 4000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock domain crossings
# configuration and counters cross as held data behind a toggle that passes two synchronizer flops,
# so every crossing path only has to settle within one core period and has no hold requirement
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# test controls
if {$sdc_mode eq "shift"} {
  # shift mode holds scan_en high, as the tester does while it shifts the chains
  set_case_analysis 1 [get_ports scan_en]
  # test_mode passes both reset ports straight to the logic, around the synchronizers
  set_case_analysis 1 [get_ports test_mode]
} else {
  # functional mode holds scan_en low, so the flops take their data inputs
  set_case_analysis 0 [get_ports scan_en]
  # functional mode takes both resets through their synchronizers
  set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports out_*]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# scan chains 0 to 23 shift on clk, chain 24 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports {scan_in[24]}]
set ring_scan_out [get_ports {scan_out[24]}]

if {$sdc_mode eq "shift"} {
  set ingress_budget 2500
  set egress_budget 2500
  set ring_budget 2500
} else {
  set ingress_budget 376
  set egress_budget 424
  set ring_budget 1800
}

# ingress from the line-side DSP
set_input_delay {*}$core_outside -max $ingress_budget [get_ports in_*]
set_input_delay {*}$core_outside -min 0 [get_ports in_*]

# egress to the host-side framer
set_output_delay {*}$core_outside -max $egress_budget [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# register ring
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_in_*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_*}]

# scan chains, timed in functional mode like the data ports of their clock
set_input_delay {*}$core_outside -max $ingress_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $egress_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max $ring_budget $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max $ring_budget $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out
if {$sdc_mode eq "func"} {
  # With scan_en held at 0 every flop takes its data input, so nothing launched at a scan input
  # is captured in this mode, which the equivalence proofs with scan_en at 0 show. Setup from
  # these ports is false here, and hold is kept.
  set_false_path -setup -from [concat $core_scan_in $ring_scan_in]
}

# resets
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core_outside -max 2500 [get_ports rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
  set_input_delay {*}$ring_outside -max 2500 [get_ports ring_rst_n]
  set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
} else {
  # The resets are bounded from their ports by the maximum delays below, so their input delays
  # take the clock edge itself. From the tree's mean arrival they used up about 0.7 ns of the bound.
  set_input_delay -clock [get_clocks clk] 0 [get_ports rst_n]
  set_input_delay -clock [get_clocks ring_clk] 0 [get_ports ring_rst_n]
  # both resets assert asynchronously at their synchronizers and are released through two flops,
  # so the paths only need a bound of one period of their clock and have no removal requirement
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
  set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 4000
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}
