# Engine, synthesis additions to the functional mode

# test_mode
# Time test_mode to clk_core for synthesis alone. It selects the reset bypasses ahead
# of nearly every register's clear, and synthesis takes an input without a delay as
# untimed, gives the clears it reaches no timing and then gates no register whose
# clear they are. The pin is static in every mode, and layout and sign-off hold it by
# case analysis.
set_input_delay 0.0 -clock clk_core [get_ports test_mode]
