# Tile scan ports in the flow

# The flow times scan_en and test_mode as ordinary inputs, so that their nets get buffer
# trees and the scan paths get repaired. Sign-off holds them in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
# The same holds for test_mode, which selects the raw resets.
unset_case_analysis [get_ports test_mode]
