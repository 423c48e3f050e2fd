# ============================================================================
# pnr_hooks.tcl : router options beyond OpenROAD's own
# ============================================================================

# Hold repair also pads ends that meet the margin narrowly. At the ECO that
# put most hold buffers on paths that met the margin before the repair, so
# only the ends that miss it are repaired.
set ::hold_repair_options {-hold_missed_only}
