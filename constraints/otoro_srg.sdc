# MODE AND CORNER
# Sign-off sets SIGNOFF_MODE and SIGNOFF_ROLE. Layout and synthesis set neither and
# get the flow mode at the slow corner, which is the functional mode under another name.
# The layout adds shift mode once the tree is built, and shift mode alone times the
# scan_en tree, at 10 ns, as sign-off does.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}
if {$mode ni {func shift flow}} {
  error "otoro_srg.sdc: unknown mode $mode"
}

# CORE PERIOD
# Each grade's sign-off modes set CORE_PERIOD_PS (1176 at 850 MHz, 1111 at 900 MHz).
# Synthesis and layout set none and build at the faster grade's period, so that one
# database serves both grades. The crossing and reset bounds of one period follow it.
set core_period 1111
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
if {$core_period ni {1111 1176}} {
  error "otoro_srg.sdc: core period $core_period ps is neither grade's"
}

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
  create_clock -name fab_clk -period 10000 -waveform {0 5000} [get_ports fab_clk]
  set_clock_uncertainty -setup 75 [get_clocks {core_clk fab_clk}]
} else {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name fab_clk -period 2500 [get_ports fab_clk]
  set_clock_uncertainty -setup 35 [get_clocks core_clk]
  set_clock_uncertainty -setup 75 [get_clocks fab_clk]
}
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_clk}]

# TEST CONTROLS
if {$mode eq "shift"} {
  # Shift mode bypasses the reset synchronizers and holds the clock gates open
  # through scan_en, which stays free.
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Functional modes use the synchronized resets.
  set_case_analysis 0 [get_ports scan_mode]
}
if {$mode ne "shift"} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICALS
# Hand-off timing views leave the driver out, so that their arcs start at the pins.
if {![info exists ::env(SDC_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 100 [current_design]
set_max_transition 60 -clock_path [get_clocks {core_clk fab_clk}]

# DERATES
# The slow corner carries the end-of-life aging on late cell delays (1.05 x 1.04).
# OpenSTA applies it to the capture clock of hold checks too, which is pessimistic
# by a few picoseconds and accepted.
set late_cell 1.05
if {$role eq "slow"} {
  set late_cell 1.092
}
set_timing_derate -late -cell_delay $late_cell
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# The memories get 10% either way, because they have a typical view only. The slow
# corner adds the aging.
set late_macro 1.10
if {$role eq "slow"} {
  set late_macro 1.144
}
set_timing_derate -late -cell_delay $late_macro [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x256}]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is built.
# In shift mode the tester drives and samples every port a quarter period out.
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set fab_ref [at_mean_arrival fab_clk]

proc port_budget {pattern reference input output {extra {}}} {
  global mode
  if {$mode eq "shift"} {
    set input 2500
    set output 2500
  }
  set inputs {}
  set outputs {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $input {*}$extra $inputs
    set_input_delay {*}$reference -min 0 {*}$extra $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $output {*}$extra $outputs
    set_output_delay {*}$reference -min 0 {*}$extra $outputs
  }
}

# Link layer, north edge
port_budget h2d_* $core_ref 470 470
port_budget d2h_* $core_ref 470 470

# Cache, south edge
port_budget upd_* $core_ref 590 590
port_budget prb_* $core_ref 590 590
port_budget wbb_* $core_ref 590 590
port_budget pull_* $core_ref 590 590
port_budget cdat_* $core_ref 640 590

# Control, west edge
port_budget ahb_* $fab_ref 1375 1250

# Scan, west edge
# Chain 7 starts with the fabric flops and ends in the core. The functional modes
# give the chain ends the link layer's budget, so that they stay timed.
port_budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} $core_ref 470 470
port_budget {scan_in[7]} $fab_ref 470 470
port_budget scan_out* $core_ref 470 470

# scan_en is timed against both clocks, because it reaches scan flops and clock
# gates of both.
if {$mode eq "shift"} {
  port_budget scan_en $core_ref 470 470
  port_budget scan_en $fab_ref 470 470 -add_delay
}

# RESETS
if {$mode eq "shift"} {
  port_budget core_rst_n $core_ref 2500 2500
  port_budget fab_rst_n $fab_ref 2500 2500
} else {
  # The reset pins are asynchronous and reach only their reset synchronizers, which
  # sample assertion and release alike. One core period bounds the wire.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
  # No hold check on the asynchronous reset pins
  set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
}

# CLOCK CROSSINGS
if {$mode ne "shift"} {
  # Fabric to core: reg_req enters a two-flop synchronizer, and the address, write
  # flag and write data it qualifies stay stable while it is up. One core period
  # bounds the skew between the bits.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
  # No hold check between the asynchronous fabric and core clocks
  set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

  # Core to fabric: reg_ack and core_up enter two-flop synchronizers, and the read
  # data stays stable while reg_ack is up. Bounded as the other direction.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
  # No hold check between the asynchronous core and fabric clocks
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
}

# SPARE CELLS
if {$mode ne "shift"} {
  # A spare flop whose clock gate has its enable on the cluster's tie net never clocks
  # outside shift mode, so the scan input behind it sees no launch. One core period
  # bounds those wires, which shift mode times with the flops clocked. A flop whose
  # gate a metal-only change has enabled is an ordinary register and stays out.
  set spare_outputs {}
  foreach spare_output [get_pins -quiet spare_*_flop_*/QN] {
    if {![regexp {^(spare_[0-9]+)_flop_[0-9]+/QN$} [get_full_name $spare_output] -> spare_cluster]} {
      error "spare flop output [get_full_name $spare_output] is not in a cluster"
    }
    set spare_enable [get_nets -quiet -of_objects [get_pins -quiet ${spare_cluster}_icg/ENA]]
    if {[llength $spare_enable] == 1 && [get_full_name $spare_enable] eq "${spare_cluster}_tie_lo"} {
      lappend spare_outputs $spare_output
    }
  }
  if {[llength $spare_outputs]} {
    set_max_delay $core_period -from $spare_outputs
  }
}
