# MODE AND CORNER
# Sign-off names its mode and corner; the flow and synthesis read the functional mode at SS,
# with scan_en left free so that the shift paths get their hold repair there.
set mode func
set corner SS
set scan_en_free 1
foreach {name variable} {SIGNOFF_MODE mode SIGNOFF_CORNER corner} {
  if {[info exists ::$name]} {
    set $variable [set ::$name]
  } elseif {[info exists ::env($name)]} {
    set $variable $::env($name)
  } else {
    continue
  }
  set scan_en_free 0
}
if {$mode ni {func shift}} {
  error "snoop_filter.sdc: unknown mode $mode"
}

# SPEED GRADE
# One layout is signed off at two speed grades of the core clock: 1000 (1.0 GHz, 1000 ps) and 850
# (850 MHz, 1176 ps). Each sign-off configuration names its grade (SPEED_GRADE, a variable of each
# mode); synthesis, the flow and the views take the faster grade, at which the layout is closed,
# unless SPEED_GRADE is set.
set speed_grade 1000
if {[info exists ::SPEED_GRADE]} {
  set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
}
if {$speed_grade ni {1000 850}} {
  error "snoop_filter.sdc: unknown speed grade $speed_grade"
}
set func_period [dict get {1000 1000 850 1176} $speed_grade]
# Crossings and asynchronous inputs are bounded to one functional core period, in both modes.
set crossing_bound $func_period

source /opt/signoff/sdc.tcl

# CLOCKS
set core_period [dict get [list func $func_period shift 10000] $mode]
create_clock -name clk -period $core_period [get_ports clk]
if {$mode eq "func"} {
  create_clock -name pclk -period 10000 [get_ports pclk]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
if {$mode eq "func"} {
  # Functional mode runs the APB registers on pclk.
  set_case_analysis 0 [get_ports scan_mode]
  # The timer does not see that the held select shuts one leg of the test clock mux, so the clk leg
  # is cut by hand; else clk would also reach every APB register.
  set_disable_timing -from A2 -to Y [get_cells -hierarchical -filter "ref_name =~ AO22*" *.u_select]
  if {!$scan_en_free} {
    # No chain shifts and every clock gate follows its functional enable.
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # Only the flow leaves scan_en free, for the hold repair of the shift paths. Its paths into the
    # pclk registers exist only in shift mode, where those registers run on clk.
    set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
  }
} else {
  # Shift runs the APB registers on clk through the test clock mux, so pclk is idle.
  set_case_analysis 1 [get_ports scan_mode]
  # Every chain shifts and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
# At SS the late figures carry the 6% aging on top of the OCV (1.05 x 1.06 and 1.10 x 1.06). The SRAMs
# have only a typical view, so they take 10% both ways at every corner.
set late_cell_derate [dict get {SS 1.113 TT 1.05 FF 1.05} $corner]
set late_sram_derate [dict get {SS 1.166 TT 1.10 FF 1.10} $corner]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay $late_cell_derate
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set srams [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay $late_sram_derate $srams

# DESIGN RULES
set_max_transition 150 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# PORT DRIVERS AND LOADS
# The block's timing views are written without the drivers, because a driver on the clock port
# would count into every arc of the view, and the parent's own cells drive the ports there.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [get_ports *]

# PORT BUDGETS
set core_outside [at_mean_arrival clk]
set test_budget [expr {0.4 * $core_period}]
if {$mode eq "func"} {
  set apb_outside [at_mean_arrival pclk]
  set budgets [list \
    {h2d_* d2h_*} $core_outside 650 \
    {dc_*} $core_outside 470 \
    {dma_*} $core_outside 530 \
    {ats_*} $core_outside 410 \
    {apb_*} $apb_outside 5000 \
    {scan_*} $core_outside $test_budget]
} else {
  set budgets [list {h2d_* d2h_* dc_* dma_* ats_* apb_* scan_*} $core_outside $test_budget]
}
foreach {names outside budget} $budgets {
  set inputs [get_ports -filter "direction == input" $names]
  set outputs [get_ports -filter "direction == output" $names]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# RESET INPUTS
# Each reset input is asynchronous and reaches only its two-flop synchronizer, so it is bounded to
# one core period in both modes, without a hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The reset inputs are asynchronous, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
if {$mode eq "func"} {
  set into_core [get_pins -hierarchical *u_request_sync.stage_first*/D]
  set into_apb [get_pins -hierarchical {*u_acknowledge_sync.stage_first*/D *u_ready_sync.stage_first*/D}]
  # The APB request enters the core through a two-flop synchronizer, so the path to its first stage
  # is bounded to one core period and has no hold check. Its own reset keeps both checks.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $into_core
  # Asynchronous capture has no hold check.
  set_false_path -hold -from [get_clocks pclk] -to $into_core
  # The acknowledge and the core-ready status enter the APB bridge through two-flop synchronizers,
  # bounded and cut for hold in the same way.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $into_apb
  # Asynchronous capture has no hold check.
  set_false_path -hold -from [get_clocks clk] -to $into_apb

  set request_payload [get_cells -hierarchical {*.cfg_write* *.cfg_address*}]
  # The bridge holds the access's direction, address and write data from before it raises the request
  # until the acknowledge has come and gone, and the core reads them only behind its synchronized request.
  set_max_delay $crossing_bound -ignore_clock_latency -from $request_payload -to [get_clocks clk]
  # Held data has no hold check at its asynchronous capture.
  set_false_path -hold -from $request_payload -to [get_clocks clk]

  set read_payload [get_cells -hierarchical {*.cfg_read_data* *.cfg_error*}]
  # The core loads its read data and error before it raises the acknowledge, and the bridge samples
  # them only behind the synchronized acknowledge.
  set_max_delay $crossing_bound -ignore_clock_latency -from $read_payload -to [get_clocks pclk]
  # Held data has no hold check at its asynchronous capture.
  set_false_path -hold -from $read_payload -to [get_clocks pclk]

  # SCAN LINKS BETWEEN THE DOMAINS
  # One chain passes through the pclk registers, which shift on clk in shift mode. In functional
  # mode scan_en is 0 and these links carry nothing, but the timer still checks the scan inputs,
  # so the links are bounded like the other crossings. Before the chains are stitched there are
  # no scan inputs.
  set pclk_scan_inputs {}
  set pclk_outputs {}
  foreach register [all_registers -cells -clock pclk] {
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend pclk_scan_inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend pclk_outputs $pin
      }
    }
  }
  # The link into the core is found by following each pclk register's outputs through buffers and
  # inverters, such as hold buffers, to the scan inputs of clk registers.
  set linked_scan_inputs {}
  set frontier $pclk_outputs
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]] {
        if {[get_property $load direction] ne "input"} {
          continue
        }
        set cell [get_cells -of_objects $load]
        set cell_name [get_property $cell ref_name]
        if {[string match {*BUF*} $cell_name] || [string match {INV*} $cell_name] || [string match {HB*} $cell_name]} {
          foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "output"} {
              lappend next $pin
            }
          }
        } elseif {[get_property $load lib_pin_name] eq "SI" && [lsearch -exact $pclk_scan_inputs $load] < 0} {
          lappend linked_scan_inputs $load
        }
      }
    }
    set frontier $next
  }
  if {[llength $pclk_scan_inputs] > 0} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $pclk_scan_inputs
    # Asynchronous capture has no hold check.
    set_false_path -hold -from [get_clocks clk] -to $pclk_scan_inputs
  }
  if {[llength $linked_scan_inputs] > 0} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $linked_scan_inputs
    # Asynchronous capture has no hold check.
    set_false_path -hold -from [get_clocks pclk] -to $linked_scan_inputs
  }
}
