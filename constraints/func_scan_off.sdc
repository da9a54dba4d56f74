# ============================================================================
# func_scan_off.sdc
# Scan enable held low in functional mode
# ============================================================================

# The flow leaves scan_en free so that shift paths get hold repair. Sign-off
# of the functional mode holds it low, as the system does.
set_case_analysis 0 [get_ports scan_en]
