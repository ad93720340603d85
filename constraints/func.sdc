# functional mode
# scan_en is tied low in functional operation, so shift paths are not timed
set_case_analysis 0 [get_ports scan_en]
