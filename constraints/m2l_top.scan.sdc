# Top constraints of the flow, beyond the sign-off modes

# The flow times scan_en and test_mode as ordinary inputs, so that their nets get buffer
# trees and the scan paths get repaired. Sign-off holds them in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
# The same holds for test_mode, which selects the raw resets.
unset_case_analysis [get_ports test_mode]

# scan_en and test_mode change only while the tester clocks the design at the 100 MHz shift
# period, and the functional mode holds them by case analysis, so their paths into either
# clock's registers get the 10 ns of the shift period here. Hold is timed as usual.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]

# The tiles' timing views set no slew limit on their input pins, so a long wire into a tile
# would stay unbuffered. Limit slew everywhere to have repair buffer such wires.
set_max_transition 250 [current_design]
