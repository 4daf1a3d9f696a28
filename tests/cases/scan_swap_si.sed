# Swap the scan inputs of two neighbouring flops of the register block
# The netlist lists instances by name, so csr_ack comes just before csr_rdata[0]. Both
# instances are gathered, and the first and the last SI connection trade nets.
/ \\u_csr\.csr_ack\$/{
    :gather
    N
    /\\u_csr\.csr_rdata\[0\]\$[^;]*;$/!b gather
    s/\.SI(\([^)]*\))\(.*\)\.SI(\([^)]*\))/.SI(\3)\2.SI(\1)/
}
