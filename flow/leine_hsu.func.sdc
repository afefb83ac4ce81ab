# ============================================================================
# leine_hsu.func.sdc : functional mode constraints
# ============================================================================

# Every budget is held at the pad pins against the clock at its own pin, so
# no delay here needs the mean arrival at the registers.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk  -period 10.0 [get_ports core_clk]
create_clock -name link0_clk -period 10.0 [get_ports link0_clk]
create_clock -name link1_clk -period 10.0 [get_ports link1_clk]
create_clock -name link2_clk -period 10.0 [get_ports link2_clk]
create_clock -name link3_clk -period 10.0 [get_ports link3_clk]
create_clock -name ring_clk  -period 50.0 [get_ports ring_clk]

# The readout clock is core_clk forwarded through its gate and output pad.
create_generated_clock -name rdo_clk -source [get_ports core_clk] -divide_by 1 [get_ports rdo_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Function: the clock muxes select the pad clocks, the reset synchronizers
# are in the reset path and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Links
# ----------------------------------------------------------------------------

set_input_delay -clock link0_clk -max 4.0 [get_ports {link0_data[*] link0_frame}]
set_input_delay -clock link0_clk -min 1.0 [get_ports {link0_data[*] link0_frame}]
set_input_delay -clock link1_clk -max 4.0 [get_ports {link1_data[*] link1_frame}]
set_input_delay -clock link1_clk -min 1.0 [get_ports {link1_data[*] link1_frame}]
set_input_delay -clock link2_clk -max 4.0 [get_ports {link2_data[*] link2_frame}]
set_input_delay -clock link2_clk -min 1.0 [get_ports {link2_data[*] link2_frame}]
set_input_delay -clock link3_clk -max 4.0 [get_ports {link3_data[*] link3_frame}]
set_input_delay -clock link3_clk -min 1.0 [get_ports {link3_data[*] link3_frame}]

# ----------------------------------------------------------------------------
# Readout
# ----------------------------------------------------------------------------

set_output_delay -clock rdo_clk -max 4.5 [get_ports {rdo_data[*] rdo_valid}]

# A minimum of -0.7 ns holds rdo_data and rdo_valid at least 0.7 ns behind
# the rdo_clk edge at the pins. The pads fall faster than they rise, so a
# falling bit would otherwise reach the host before the clock edge.
set_output_delay -clock rdo_clk -min -0.7 [get_ports {rdo_data[*] rdo_valid}]

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

set_input_delay  -clock ring_clk -max 25.0 [get_ports {ring_in ring_load}]
set_input_delay  -clock ring_clk -min 0.0  [get_ports {ring_in ring_load}]
set_output_delay -clock ring_clk -max 25.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0  [get_ports ring_out]

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# In function scan_en deselects every scan data input, so scan_in reaches no
# register that captures it. The timer still follows the scan data pins, so
# the inputs get a plain bound and no clocked budget.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Asynchronous ports
# ----------------------------------------------------------------------------

# rst_n asserts every domain at once and each domain releases through its own
# reset synchronizer, so only the skew to the first stages matters. One core
# period bounds it, and its hold check has no meaning.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# frame_strobe is a host pulse of at least 30 ns into a two-stage
# synchronizer. One core period bounds the wire to the first stage.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports frame_strobe]
set_false_path -hold -from [get_ports frame_strobe]

# irq is a level that the host samples without a clock. One core period
# bounds the path from its register to the pin.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Link to core: Gray write pointers and the time-mark snapshot, taken by
# synchronizers or held until a synchronized handshake. One period of the
# faster clock keeps the bits of a pointer within one capture edge.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link0_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link0_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link1_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link1_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link2_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link2_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link3_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link3_clk] -to [get_clocks core_clk]

# Core to link: read pointers, the handshake acknowledge and the arm, enable
# and link reset bits, each into a synchronizer. Bounded as above.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link0_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link0_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link1_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link1_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link2_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link2_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link3_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link3_clk]

# Ring to core: the request toggle into a synchronizer and the request
# fields, held from the toggle until its acknowledge. One core period keeps
# the fields settled before the synchronized toggle is seen.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring: the acknowledge toggle and the read data, held from the
# toggle's change. One core period is well inside the 50 ns ring period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
