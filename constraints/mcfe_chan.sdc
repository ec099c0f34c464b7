# mode, func unless sign-off names one
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "mcfe_chan.sdc: unknown mode $sdc_mode"
}

# clocks
if {$sdc_mode eq "func"} {
    set ch_period 1176
    set ring_period 10000
} else {
    set ch_period 10000
    set ring_period 10000
}
create_clock -name clk_ch -period $ch_period [get_ports clk_ch]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chiplet may skew its clock ports by up to 50 ps against each other in shift, so hold between the
# two clocks carries that on top of the 8 ps.
if {$sdc_mode eq "shift"} {
    set_clock_uncertainty -hold 58 -from [get_clocks clk_ch] -to [get_clocks clk_ring]
    set_clock_uncertainty -hold 58 -from [get_clocks clk_ring] -to [get_clocks clk_ch]
}

# scan_en is held at 0 in func and at 1 in shift, so that each mode times only its own side of the
# scan muxes.
set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# on-chip variation
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
if {![info exists sdc_without_drivers] || !$sdc_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port groups
set east_inputs [get_ports {mc_req_ready mc_wd_ready mc_rd_valid mc_rd_data[*] mc_rd_tag[*] mc_rd_last mc_rd_poison}]
set east_outputs [get_ports {mc_req_valid mc_req_desc[*] mc_wd_valid mc_wd_data[*] mc_wd_last mc_rd_ready}]
set west_inputs [get_ports {dq_valid dq_desc[*] dq_flush wb_rdata[*] rb_free_valid rb_free_slot[*] cr_ready}]
set west_outputs [get_ports {dq_ready rb_side_we rb_side_slot[*] rb_side_tag[*] cr_valid cr_word[*] cr_flush_done}]
set regfile_outputs [get_ports {wb_ren wb_raddr[*] rb_we rb_waddr[*] rb_wdata[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
# Chain 3 ends in the ring node's flops, so its output belongs to the ring clock.
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set ring_scan_output [get_ports {scan_out[3]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# Budgets count from the mean clock arrival. The east ports take the top's controller budget. A west
# port is one half of a flop-to-flop path in clk_ch whose other half lies in the crossing unit, so each
# side gets half the period. Scan ports are timed in clk_ch with the same share, so that no chain end
# needs an exception in func.
if {$sdc_mode eq "func"} {
    set east_budget 530
    set west_budget [expr {$ch_period / 2}]
    set scan_budget $west_budget
    set ring_budget 4000
} else {
    set east_budget 4000
    set west_budget 4000
    set scan_budget 4000
    set ring_budget 4000
}

# The regfiles need 50 ps of hold, 55 ps with their 10% derate, and their leaf clock may lag the
# partition's mean arrival by the 15 ps of local skew that the top's tree is built to.
set regfile_hold 70

source /opt/signoff/sdc.tcl
set ch_edge [at_mean_arrival clk_ch]
set ring_edge [at_mean_arrival clk_ring]

# controller port, east
set_input_delay {*}$ch_edge -max $east_budget $east_inputs
set_input_delay {*}$ch_edge -min 0 $east_inputs
set_output_delay {*}$ch_edge -max $east_budget $east_outputs
set_output_delay {*}$ch_edge -min 0 $east_outputs

# crossing unit, west
set_input_delay {*}$ch_edge -max $west_budget $west_inputs
set_input_delay {*}$ch_edge -min 0 $west_inputs
set_output_delay {*}$ch_edge -max $west_budget $west_outputs
set_output_delay {*}$ch_edge -min 0 $west_outputs

# regfile pins in the top, west
set_output_delay {*}$ch_edge -max $west_budget $regfile_outputs
set_output_delay {*}$ch_edge -min -$regfile_hold $regfile_outputs

# scan
set_input_delay {*}$ch_edge -max $scan_budget $scan_inputs
set_input_delay {*}$ch_edge -min 0 $scan_inputs
set_output_delay {*}$ch_edge -max $scan_budget $scan_outputs
set_output_delay {*}$ch_edge -min 0 $scan_outputs
set_output_delay {*}$ring_edge -max $ring_budget $ring_scan_output
set_output_delay {*}$ring_edge -min 0 $ring_scan_output

# register ring
set_input_delay {*}$ring_edge -max $ring_budget $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max $ring_budget $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# resets
# The raw resets get a delay of 0 at their clock only so that the timer starts their paths, which the
# bounds below then time.
set_input_delay -clock clk_ch 0 [get_ports rst_ch_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]
# rst_ch_n is asynchronous and reaches only its reset synchroniser, so it is bounded by one channel
# period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_ch_n] $ch_period
# no hold check on the asynchronous channel reset, as above
set_false_path -hold -from [get_ports rst_ch_n]
# rst_ring_n is asynchronous and reaches only its reset synchroniser, so it is bounded by one ring
# period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] $ring_period
# no hold check on the asynchronous ring reset, as above
set_false_path -hold -from [get_ports rst_ring_n]

# ring and channel crossings
if {$sdc_mode eq "func"} {
    # The ring node hands held words to the channel domain under a four-phase handshake through
    # mcfe_sync. The words must settle within one channel period of the request, and the handshake
    # meets their hold.
    set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_ch] $ch_period
    # no hold check from ring to channel, as above
    set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_ch]
    # The acknowledge and the read word go back the same way, bounded by the faster clock's period.
    set_max_delay -ignore_clock_latency -from [get_clocks clk_ch] -to [get_clocks clk_ring] $ch_period
    # no hold check from channel to ring, as above
    set_false_path -hold -from [get_clocks clk_ch] -to [get_clocks clk_ring]
} else {
    # Synchroniser stages stand outside the scan chains and their contents are not used in shift,
    # so the paths into their first stages keep the crossing bound, at the shift period.
    set_max_delay -ignore_clock_latency -to [get_pins {*sync*/first_stage*/D}] $ch_period
    # no hold check into the synchronisers in shift, as above
    set_false_path -hold -to [get_pins {*sync*/first_stage*/D}]

    # Scan enable selects the scan input of every scan flop in shift, so a scan flop's functional D pin
    # carries no data there, and hold into it from the other clock is not checked. The scan inputs,
    # lockup latches and plain registers keep the skew allowance. The scan shift check flushes every
    # chain with the D pins driven by the shifted state.
    set scan_data_pins {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
            -filter "lib_pin_name == D"] {
        dict set scan_data_pins [get_full_name $pin] 1
    }
    foreach {launch capture} {clk_ch clk_ring clk_ring clk_ch} {
        set captured {}
        foreach pin [all_registers -clock [get_clocks $capture] -data_pins] {
            if {[dict exists $scan_data_pins [get_full_name $pin]]} {
                lappend captured $pin
            }
        }
        if {[llength $captured]} {
            # functional D pins in shift, as above
            set_false_path -hold -from [get_clocks $launch] -to $captured
        }
    }
}
