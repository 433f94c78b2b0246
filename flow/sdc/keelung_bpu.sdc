# Keelung-BPU constraints shared by every mode (times in ps, loads in fF)
# The mode file sets sdc_mode to func, bist, shift or flow before sourcing this.

# Clocks
if {$sdc_mode eq "shift"} {
    set clk_period 10000
    set ring_period 10000
} else {
    set clk_period 1111
    set ring_period 4000
}
set tck_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macro's views at SS and FF are the kit's typical view scaled as the kit's own cells
# scale between corners, with 5% added to its setup and hold checks (scripts/macro_views.py), so its
# delays take the cells' derate above.

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Test inputs by mode
switch $sdc_mode {
    func -
    bist {
        # BIST is started through the TAP and runs with the functional clocks, so neither test input is asserted.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift holds the scan enable and forces every clock gate open.
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    flow {
        # The implementation flow leaves both free, so that the scan paths get their hold repair at speed.
        set_input_delay -clock clk -max 0 [get_ports {scan_en test_mode}]
        set_input_delay -clock clk -min 0 [get_ports {scan_en test_mode}]

        # Every signed-off mode holds both by case analysis, so their own fan-out (6,000 SE pins and the
        # clock gates) only has to settle within the shift budget, and it has no hold risk. Timed at the core
        # period, repair grows 30-deep buffer chains on them.
        set_max_delay 5000 -from [get_ports {scan_en test_mode}]
        set_false_path -hold -from [get_ports {scan_en test_mode}]
    }
}

# Port groups
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set tap_clock [at_mean_arrival tck]

set cache_in [get_ports {ic_stall ic_rsp_*}]
set cache_out [get_ports ic_ptr_*]
set execute_in [get_ports {ex0_* ex1_*}]
set execute_out [get_ports ex_mispredict_*]
set retire_in [get_ports {rt_commit_* rt_flush_*}]
set retire_out [get_ports rt_ready]
set decode_out [get_ports dec_*]
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set ring_outputs [get_ports ring_out]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

if {$sdc_mode eq "shift"} {
    # Shift budget on every port but the TAP
    set core_in [concat $cache_in $execute_in $retire_in $scan_inputs]
    set core_out [concat $cache_out $execute_out $retire_out $decode_out $scan_outputs]
    set_input_delay {*}$core_clock -max 5000 $core_in
    set_input_delay {*}$core_clock -min 0 $core_in
    set_output_delay {*}$core_clock -max 5000 $core_out
    set_output_delay {*}$core_clock -min 0 $core_out
    set_input_delay {*}$ring_clock -max 5000 $ring_inputs
    set_input_delay {*}$ring_clock -min 0 $ring_inputs
    set_output_delay {*}$ring_clock -max 5000 $ring_outputs
    set_output_delay {*}$ring_clock -min 0 $ring_outputs
} else {
    # Instruction cache
    set_input_delay {*}$core_clock -max 445 $cache_in
    set_input_delay {*}$core_clock -min 0 $cache_in
    set_output_delay {*}$core_clock -max 445 $cache_out
    set_output_delay {*}$core_clock -min 0 $cache_out

    # Execute
    set_input_delay {*}$core_clock -max 610 $execute_in
    set_input_delay {*}$core_clock -min 0 $execute_in
    set_output_delay {*}$core_clock -max 610 $execute_out
    set_output_delay {*}$core_clock -min 0 $execute_out

    # Retire
    set_input_delay {*}$core_clock -max 555 $retire_in
    set_input_delay {*}$core_clock -min 0 $retire_in
    set_output_delay {*}$core_clock -max 555 $retire_out
    set_output_delay {*}$core_clock -min 0 $retire_out

    # Decode
    set_output_delay {*}$core_clock -max 500 $decode_out
    set_output_delay {*}$core_clock -min 0 $decode_out

    # Control ring
    set_input_delay {*}$ring_clock -max 2000 $ring_inputs
    set_input_delay {*}$ring_clock -min 0 $ring_inputs
    set_output_delay {*}$ring_clock -max 2000 $ring_outputs
    set_output_delay {*}$ring_clock -min 0 $ring_outputs

    if {$sdc_mode eq "flow"} {
        # The flow times the scan ports at the core clock, so that the first and last links of each
        # chain get their hold repair along with the rest.
        set_input_delay {*}$core_clock -max [expr {$clk_period / 2}] $scan_inputs
        set_input_delay {*}$core_clock -min 0 $scan_inputs
        set_output_delay {*}$core_clock -max [expr {$clk_period / 2}] $scan_outputs
        set_output_delay {*}$core_clock -min 0 $scan_outputs
    } else {
        # The scan ports have a budget in shift only. Here scan_en is held low, so
        # every scan input reaches nothing but an unselected SI pin, and the tester does not read scan_out.
        set_case_analysis 0 $scan_inputs
        # scan_out is the last flop of each chain behind a port buffer. Outside shift nothing samples it, so
        # like the resets it has no port budget: the zero delay only names the clock, and the bound is one
        # core period.
        set_output_delay -clock clk 0 $scan_outputs
        # Before the chains are stitched (no lockup latch yet), scan_out is tied low and has no path to bound.
        if {[llength [get_cells -quiet scan_lockup_*]]} {
            set_max_delay $clk_period -to $scan_outputs
        }
    }
}

# TAP
set_input_delay {*}$tap_clock -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_clock -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tap_clock -clock_fall -min 0 [get_ports tdo]

# Resets
# Each reset is asynchronous at its port and only reaches reset synchronizers (and the TAP on trst_n).
# The zero input delay only names the clock; the bound is one period of that clock, and hold is dropped
# because release is synchronized.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency [expr {$tck_period / 2}] -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Crossings between clk and ring_clk
# In shift the tester pulses clk and ring_clk from one source, so they stay synchronous there and the
# lockup latches between them keep their hold checks.
if {$sdc_mode ne "shift"} {
    # Mode bits and status cross through synchronizers with a handshake that holds the data stable.
    # Bound the data to one core period so it settles before the synchronized request, and drop hold.
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# Crossings between clk and tck
# BIST request, acknowledge, done and status cross through synchronizers with held data.
# Bound each to the core period, and drop hold. The TAP and the ring share no path.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
