# ======================================================================
# rxe_engine_unmatched.sdc
# Engine clock with one port name that matches nothing
# ======================================================================

create_clock -name clk_core -period 1220 [get_ports clk_core]

# No engine port is called payload_strobe
set_input_delay -clock clk_core 594 [get_ports payload_strobe]
