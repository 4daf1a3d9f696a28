# Take the reset off the R channel valid register
/^ *valid_q *<= *1'b0;/d
