# Functional operation holds test_mode low. The flow leaves it free, so that its repairs also
# cover the reset synchronizer and clock gate bypasses; sign-off's functional mode holds it.
set_case_analysis 0 [get_ports test_mode]
