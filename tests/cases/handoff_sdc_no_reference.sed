# Port budgets counted from the clock ports instead of a register clock pin
s/ -reference_pin \[get_pins {[^}]*}\]//g
s/ -reference_pin \[get_pins [^] ]*\]//g
