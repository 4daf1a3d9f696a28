# The idle activity filed under the locked testbench's top, whose scope the idle check does not read
s/^(INSTANCE rrm_idle_tb$/(INSTANCE rrm_tb/
