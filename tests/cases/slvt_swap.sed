# Move every unnamed logic cell to SLVT
/^ *- _[0-9]*_ /s/_ASAP7_75t_[LR] /_ASAP7_75t_SL /
