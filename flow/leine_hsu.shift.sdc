# ============================================================================
# leine_hsu.shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# In test mode every clock mux selects core_clk, so the chains shift at
# 25 MHz from the core clock pad and no other clock reaches a register.
create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: clock muxes on core_clk, reset synchronizers bypassed, every scan
# flip-flop taking its scan input and every clock gate open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Output pads drive the 10 pF board load beyond their Liberty limits of
# 2.6 pF and 1.2 ns, but inside their delay tables (30 pF, 6.0 ns).
set_max_capacitance 30.0 [all_outputs]
set_max_transition 6.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Tester
# ----------------------------------------------------------------------------

set tester_inputs [get_ports {ring_clk ring_in ring_load scan_in[*] link*_clk link*_data[*] link*_frame}]

set_input_delay  -clock core_clk -max 10.0 $tester_inputs
set_input_delay  -clock core_clk -min 0.0  $tester_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0  [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous ports
# ----------------------------------------------------------------------------

# In test mode the reset synchronizers pass rst_n straight to every reset
# pin, and the tester holds it high for the whole shift. It is asynchronous
# as in function, so one core period bounds it and it has no removal or
# hold check against the shift clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# frame_strobe enters a two-stage synchronizer whose first stage shifts like
# any other chain register, so the tester holds the pin through the shift.
# As in function, one core period bounds the wire and hold has no meaning.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports frame_strobe]
set_false_path -hold -from [get_ports frame_strobe]
