# Layout reads the functional constraints with the test controls left free, so that the scan
# paths are timed and repaired in the same pass. Sign-off holds each mode by case analysis.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports {test_mode scan_en}]

# TEST CONTROLS
# The test controls are timed against clk at the functional period. They change only while
# the clocks are stopped, so their paths into the cfg_clk domain (chain 8 and its reset
# bypass) are not timed.
set_input_delay {*}$core_outside 0.0 [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks cfg_clk]
