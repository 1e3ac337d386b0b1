# -----------------------------------------------------------------------------
# renamed_register.sed  The changed synthesis with one register renamed
# -----------------------------------------------------------------------------
# Expect: is unmatched and is not a new register of the ECO

s/"u_push_spine\.bus1_first"/"u_push_spine.bus1_turn"/
