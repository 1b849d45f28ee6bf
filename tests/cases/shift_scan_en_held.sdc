# Appended to the top's shift constraints for the fault case of the flat
# run's scan_en check (mk/checks.mk): scan_en held at 1, as the shift mode
# once held it, so that no path starts there
set_case_analysis 1 [get_ports scan_en]
