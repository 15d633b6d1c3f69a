# ============================================================================
# top.sdc : a clock far too fast for the partition's inverter path (ps)
# ============================================================================

create_clock -name clk -period 60 [get_ports clk]
set_input_delay  0 -clock clk [get_ports a]
set_output_delay 0 -clock clk [get_ports y]
