# Strict run of one flow script

# Stop on any input that is dropped or guessed, such as a constraint that matches nothing.
# Inputs and endpoints timed by set_max_delay alone are judged by the flow script itself,
# and before the clock tree the run is judged by its clocks alone.
check_run -allow {STA-9760 STA-9764} clocked

source $::env(STRICT_SCRIPT)
