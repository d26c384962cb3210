# ============================================================================
# signoff_aim.tcl : layout tool's timing aimed at sign-off
# ============================================================================

# Sourced by the top's placement repair after its constraints. The setting
# is kept in the database, so every later stage times, repairs and reports
# as sign-off reads the layout rather than by the nominal extraction alone.
set_signoff_aim {*}$signoff_aim_options
