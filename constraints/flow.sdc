source constraints/func.sdc

# placement, the clock tree and repair also see the scan shift paths, so the test inputs stay free here and the shift paths get hold repair
unset_case_analysis [get_ports {test_mode scan_en}]
