# repair_design leaves a net under case analysis unbuffered, so scan_en, which drives every SE and SI pin,
# is freed for this step and held again afterwards
unset_case_analysis [get_ports scan_en]
