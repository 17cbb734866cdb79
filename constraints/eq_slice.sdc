# ===========================================================================
# eq_slice.sdc : timing constraints, functional and scan shift modes
# ===========================================================================

# Times in ps and loads in fF, as in the ASAP7 libraries. SIGNOFF_MODE picks
# func or shift. Without it the flow's own mode applies: func periods with
# scan_en and test_mode left free, so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}

switch -- $sdc_mode {
  func    { set clk_period 1000.0  ; set hclk_period 4000.0 }
  flow    { set clk_period 1000.0  ; set hclk_period 4000.0 }
  shift   { set clk_period 10000.0 ; set hclk_period 10000.0 }
  default { error "eq_slice.sdc: unknown SIGNOFF_MODE '$sdc_mode'" }
}

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===========================================================================
# Derates
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ===========================================================================
# Modes
# ===========================================================================

if {$sdc_mode eq "func"} {
  # Functional operation keeps every flop on its D input
  set_case_analysis 0 [get_ports scan_en]
  # and the core reset behind its synchronizer
  set_case_analysis 0 [get_ports test_mode]
}

if {$sdc_mode eq "shift"} {
  # Shift keeps every flop on its scan input
  set_case_analysis 1 [get_ports scan_en]
  # and takes rst_n straight to the core, bypassing the synchronizer
  set_case_analysis 1 [get_ports test_mode]
}

# ===========================================================================
# Port drivers
# ===========================================================================

# The block's timing models are written with EQ_VIEW_NO_DRIVER set, since
# the model writer would count this driver into every arc.
if {!([info exists ::EQ_VIEW_NO_DRIVER] && $::EQ_VIEW_NO_DRIVER)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ===========================================================================
# Port loads
# ===========================================================================

set_load 4.0 [all_outputs]

# ===========================================================================
# Port budgets, core clock
# ===========================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set sample_inputs [get_ports {smp_valid smp_start smp_data[*]}]
set phase_inputs  [get_ports {phase[*]}]
set decisions     [get_ports {dec_valid dec_bits[*] dec_first dec_last dec_tag[*]}]

set_input_delay  {*}$core_outside -max 450 $sample_inputs
set_input_delay  {*}$core_outside -min 0   $sample_inputs
set_input_delay  {*}$core_outside -max 550 $phase_inputs
set_input_delay  {*}$core_outside -min 0   $phase_inputs
set_output_delay {*}$core_outside -max 450 $decisions
set_output_delay {*}$core_outside -min 0   $decisions

# ===========================================================================
# Port budgets, fabric clock
# ===========================================================================

set fabric_outside [at_mean_arrival hclk]

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$fabric_outside -max 2000 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 2000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs

# ===========================================================================
# Scan ports
# ===========================================================================

# The tester gets 30% of the chain clock's period each way
set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_in  [get_ports {scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[7]}]

set core_scan_budget   [expr {0.3 * $clk_period}]
set fabric_scan_budget [expr {0.3 * $hclk_period}]

set_input_delay  {*}$core_outside   -max $core_scan_budget   $core_scan_in
set_input_delay  {*}$core_outside   -min 0                   $core_scan_in
set_output_delay {*}$core_outside   -max $core_scan_budget   $core_scan_out
set_output_delay {*}$core_outside   -min 0                   $core_scan_out
set_input_delay  {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_in
set_input_delay  {*}$fabric_outside -min 0                   $fabric_scan_in
set_output_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0                   $fabric_scan_out

# ===========================================================================
# Test controls, flow mode
# ===========================================================================

# The modes of sign-off hold scan_en and test_mode. In the flow they switch
# with the tester's budget on the clock of the flops that they reach.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_outside   -max $core_scan_budget   [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside   -min 0                   [get_ports {scan_en test_mode}]
  set_input_delay {*}$fabric_outside -max $fabric_scan_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric_outside -min 0                   -add_delay [get_ports scan_en]

  # scan_en reaches the core flops timed on clk and the fabric flops timed
  # on hclk. Its delay on hclk says nothing about the core flops,
  set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
  # and its delay on clk nothing about the fabric flops.
  set_false_path -from [get_clocks clk]  -through [get_ports scan_en] -to [get_clocks hclk]
}

# ===========================================================================
# Core reset
# ===========================================================================

# rst_n is asynchronous and has no input delay. Its path to the clear pins of
# the synchronizer, and in test mode its bypass to every core reset, is held
# to one core period so that a release reaches all of them in the same cycle.
# It ends at clk registers, since in func the bypass mux input that
# test_mode stops would otherwise be an endpoint of its own. rst_n has no
# clock, so it has no hold check and needs no hold exception.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]

# ===========================================================================
# Crossings, fabric to core
# ===========================================================================

# The request, the flag acknowledge, the armed bit and the held access words
# are launched on hclk and read on clk only after the request has passed the
# two-flop synchronizer, at least two core periods later. One core period
# bounds them, so the words settle before they are qualified.
set fabric_launch [get_cells {
  u_ahb_slave/xfer_req*
  u_ahb_slave/reset_flag_ack*
  u_ahb_slave/flag_armed*
  u_ahb_slave/xfer_addr*
  u_ahb_slave/xfer_write*
  u_ahb_slave/xfer_wdata*
}]
set_max_delay $clk_period -ignore_clock_latency -from $fabric_launch -to [get_clocks clk]

# The synchronizer resolves the arrival time of the request and flag bits,
# and the held words stay stable from before the request until after the
# acknowledge, so hold does not apply
set_false_path -hold -from $fabric_launch -to [get_clocks clk]

# ===========================================================================
# Crossings, core to fabric
# ===========================================================================

# The acknowledge, the reset flag, the pending bit, busy, the tap load's
# ready flop and the held response are launched on clk and read on hclk only
# after the acknowledge or flag has passed the two-flop synchronizer, at least
# two fabric periods later. One fabric period bounds them.
set core_launch [get_cells {
  u_core_regs/xfer_ack*
  u_core_regs/reset_flag*
  u_core_regs/core_pending*
  u_core_regs/busy*
  u_core_regs/xfer_rdata*
  u_core_regs/xfer_error*
  u_ffe/taps_loaded*
}]
set_max_delay $hclk_period -ignore_clock_latency -from $core_launch -to [get_clocks hclk]

# The synchronizer resolves the arrival time of the acknowledge, flag and
# status bits, and the held response stays stable until the request falls,
# so hold does not apply
set_false_path -hold -from $core_launch -to [get_clocks hclk]
