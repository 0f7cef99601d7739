# ----------------------------------------------------------------------
# engine_own_run.toml
# Engine power from the engine's own sign-off run
# ----------------------------------------------------------------------

# Left empty: the drop analysis then takes each engine's power from the
# engine's own whole run at the same period.
