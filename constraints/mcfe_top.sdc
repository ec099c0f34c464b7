# times in ps, capacitance in fF

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "mcfe_top.sdc: unknown mode '$mode', expected func or shift"
}

set channels {0 1 2 3}
set channel_clocks [lmap n $channels {string cat clk_ch $n}]

# clocks
if {$mode eq "func"} {
  create_clock -name clk_link -period 941 [get_ports clk_link]
  set_clock_uncertainty -setup 28 [get_clocks clk_link]
  set_clock_uncertainty -hold 8 [get_clocks clk_link]

  foreach n $channels {
    create_clock -name clk_ch$n -period 1176 [get_ports clk_ch$n]
    set_clock_uncertainty -setup 35 [get_clocks clk_ch$n]
    set_clock_uncertainty -hold 8 [get_clocks clk_ch$n]
  }

  create_clock -name clk_ring -period 10000 [get_ports clk_ring]
  set_clock_uncertainty -setup 35 [get_clocks clk_ring]
  set_clock_uncertainty -hold 8 [get_clocks clk_ring]
} else {
  # every clock input carries the same 100 MHz shift clock, and the six
  # clocks are timed together so that each chain crossing is a timed hold path
  foreach clock [concat clk_link $channel_clocks clk_ring] {
    create_clock -name $clock -period 10000 -waveform {0 5000} [get_ports $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
  }
  set_clock_uncertainty -setup 28 [get_clocks clk_link]
  foreach clock [concat $channel_clocks clk_ring] {
    set_clock_uncertainty -setup 35 [get_clocks $clock]
  }

  # The chiplet may skew its clock ports by up to 50 ps against each other in
  # shift, so hold between two different clocks carries that on top of the 8 ps.
  set shift_clocks [concat clk_link $channel_clocks clk_ring]
  foreach launch $shift_clocks {
    foreach capture $shift_clocks {
      if {$launch ne $capture} {
        set_clock_uncertainty -hold 58 -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }
}

# scan enable
if {$mode eq "func"} {
  # scan enable is held low in functional operation
  set_case_analysis 0 [get_ports scan_en]
} else {
  # shift mode holds scan enable high so that every chain shifts
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
if {![info exists sdc_without_drivers] || !$sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM and regfile models have a typical view only, and the partition
# views may be typical only too, so all three take the wider derate; an empty
# list would derate the whole design, hence the guard
foreach master {fakeram_256x64 fakeregfile_64x64 mcfe_chan} {
  set masters [get_lib_cells -quiet */$master]
  if {[llength $masters]} {
    set_timing_derate -early 0.90 -cell_delay $masters
    set_timing_derate -late 1.10 -cell_delay $masters
  }
}

source /opt/signoff/sdc.tcl

# port groups
set lnk_inputs [get_ports {lnk_rx_valid lnk_rx_sof lnk_rx_data[*] lnk_tx_ready}]
set lnk_outputs [get_ports {lnk_rx_ready lnk_tx_valid lnk_tx_sof lnk_tx_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

proc chan_inputs {n} {
  get_ports [list ch${n}_req_ready ch${n}_wd_ready ch${n}_rd_valid ch${n}_rd_data[*] \
    ch${n}_rd_tag[*] ch${n}_rd_last ch${n}_rd_poison]
}
proc chan_outputs {n} {
  get_ports [list ch${n}_req_valid ch${n}_req_desc[*] ch${n}_wd_valid ch${n}_wd_data[*] \
    ch${n}_wd_last ch${n}_rd_ready]
}

if {$mode eq "func"} {
  set lnk_budget 380
  set chan_budget 530
  set ring_budget 4000
} else {
  set lnk_budget 4000
  set chan_budget 4000
  set ring_budget 4000
}
set scan_budget 4000

# link interface
set link [at_mean_arrival clk_link]
set_input_delay {*}$link -max $lnk_budget $lnk_inputs
set_input_delay {*}$link -min 0 $lnk_inputs
set_output_delay {*}$link -max $lnk_budget $lnk_outputs
set_output_delay {*}$link -min 0 $lnk_outputs

# channel interfaces
foreach n $channels {
  set chan [at_mean_arrival clk_ch$n]
  set_input_delay {*}$chan -max $chan_budget [chan_inputs $n]
  set_input_delay {*}$chan -min 0 [chan_inputs $n]
  set_output_delay {*}$chan -max $chan_budget [chan_outputs $n]
  set_output_delay {*}$chan -min 0 [chan_outputs $n]
}

# register ring
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$ring -max $scan_budget $scan_inputs
set_input_delay {*}$ring -min 0 $scan_inputs
set_output_delay {*}$ring -max $scan_budget $scan_outputs
set_output_delay {*}$ring -min 0 $scan_outputs
if {$mode eq "func"} {
  # scan data and the scan enable change only with the 100 MHz tester clock
  # and reach registers of every domain, so their ports keep that period
  set_max_delay 10000 -ignore_clock_latency -from $scan_inputs
  # same bound toward the scan outputs
  set_max_delay 10000 -ignore_clock_latency -to $scan_outputs
}

# resets
set resets [concat rst_link_n [lmap n $channels {string cat rst_ch $n _n}] rst_ring_n]
set reset_budget [expr {$mode eq "func" ? 0 : 4000}]
foreach port $resets clock [concat clk_link $channel_clocks clk_ring] {
  set_input_delay {*}[at_mean_arrival $clock] -max $reset_budget [get_ports $port]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
}
if {$mode eq "func"} {
  # the raw resets are asynchronous and each reaches synchronizers in several
  # domains; one link period bounds the spread of their release between domains
  set_max_delay 941 -ignore_clock_latency -from [get_ports $resets]
}

# clock crossings
if {$mode eq "func"} {
  foreach n $channels {
    # gray pointers, held FIFO words and level flags cross between the link
    # and channel clocks in the crossing unit; one link period keeps the bits
    # of a pointer or a held word within one cycle of the faster clock
    set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_ch$n]
    # same paths as above, where the synchronizer decides and hold has no meaning
    set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_ch$n]
    # completion words, read-buffer side data and returned pointers, bounded as above
    set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ch$n] -to [get_clocks clk_link]
    # same paths as above
    set_false_path -hold -from [get_clocks clk_ch$n] -to [get_clocks clk_link]
  }

  # the ring node hands its request to the link side by a four-phase level
  # handshake through synchronizers, bounded by one link period
  set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_link]
  # same paths as above
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_link]
  # acknowledge and read data return to the ring side, bounded as above
  set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_ring]
  # same paths as above
  set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_ring]

  # once the chains are stitched, lockup latches pass chain data from one
  # clock domain to the next; scan enable is low in functional mode, so these
  # paths carry nothing and are bounded by one link period
  set lockups [get_cells -quiet -hierarchical -filter "ref_name =~ DLLx*_ASAP7_75t_*"]
  if {[llength $lockups]} {
    set_max_delay 941 -ignore_clock_latency -from $lockups
    # same paths as above
    set_false_path -hold -from $lockups
  }
} else {
  # Scan enable selects the scan input of every scan flop in shift, so a scan
  # flop's functional D pin carries no data there, and hold into it from another
  # clock is not checked. The scan inputs, lockup latches and plain registers
  # keep the skew allowance. The scan shift check flushes every chain with the
  # D pins driven by the shifted state.
  set scan_data_pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
      -filter "lib_pin_name == D"] {
    dict set scan_data_pins [get_full_name $pin] 1
  }
  foreach capture $shift_clocks {
    set captured {}
    foreach pin [all_registers -clock [get_clocks $capture] -data_pins] {
      if {[dict exists $scan_data_pins [get_full_name $pin]]} {
        lappend captured $pin
      }
    }
    if {![llength $captured]} {
      continue
    }
    foreach launch $shift_clocks {
      if {$launch ne $capture} {
        # functional D pins in shift, as above
        set_false_path -hold -from [get_clocks $launch] -to $captured
      }
    }
  }
}
