name,figure,value
rrm,cell_area_um2,8427.52
rrm,core_area_um2,21176.6
rrm,die_area_um2,22478.5
rrm,hold_slack_ns,0.013229
rrm,period_ns,0.937
rrm,power_mw,46.338
rrm,setup_slack_ns,0.028152
rrm,wire_length_um,441931
