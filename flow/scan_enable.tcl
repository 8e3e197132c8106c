# Both sign-off modes hold scan_en by case analysis. The flow leaves it free and without an input delay, so
# that repair builds a buffer tree for its net while timing repair spends nothing on the shift enable.
unset_case_analysis [get_ports scan_en]
