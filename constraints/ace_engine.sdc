# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "ace_engine.sdc: unknown mode $mode"
}
set scan_free [expr {[info exists ::env(ACE_SCAN_FREE)] && $::env(ACE_SCAN_FREE)}]

# CLOCK
set clk_period [expr {$mode eq "shift" ? 40.0 : 8.695}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Functional mode holds both controls low. Shift mode holds scan_mode high
# and leaves scan_en free, so that the scan enable's own paths to every
# scan flop are timed there, at the shift period. The flow leaves both free
# so that shift paths get hold repair too.
if {!$scan_free} {
    if {$mode eq "shift"} {
        set_case_analysis 1 [get_ports scan_mode]
    } else {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports scan_mode]
    }
} else {
    # The flow times the scan enable's tree to every scan flop at the
    # functional period, which it never meets and never needs, and setup
    # repair then spent its effort there. Sign-off times those paths in shift
    # mode and never reads this branch.
    set_false_path -setup -from [get_ports scan_en]
}

# ELECTRICAL
# The clock port has no driving cell, so that the timing views written from
# this file do not count one into every arc.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs

# Sign-off gives the clock port its driver as well. The flow leaves it out,
# so that the timing views written from its database do not add the
# driver's delay to every arc.
if {[info exists ::ACE_CLOCK_DRIVER] || [info exists ::env(ACE_CLOCK_DRIVER)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Inputs come from the top's flops over up to 1.5 mm of wire. Clock to output
# of sg13g2_dfrbpq_1 and three sg13g2_buf_4 repeaters on the platform's signal
# RC reach the far pin after 1.58 ns at the slow corner with derates, and
# 0.4 ns is kept for the top's clock arriving apart from this block's mean,
# so inputs get 2.0 ns. Outputs see the same wire without the launch (1.03 ns),
# the top flop's setup (0.24 ns) and the same 0.4 ns, so 1.7 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 1.7 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
