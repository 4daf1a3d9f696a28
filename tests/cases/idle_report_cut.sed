# An idle power report without its clock figure
/^idle_power: standard cells .* mW clock/d
