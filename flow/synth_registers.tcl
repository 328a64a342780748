# register arrays to flip-flops
# the memory passes would fold a pipeline array such as root_rest into one
# wide word and its read registers into the read ports, and the flip-flops
# would lose the RTL's element and register names
yosys proc
yosys {memory -nordff -nowiden}

# a read past the end of a short array (rot_c with a two-bit index) is left
# undriven by the mapping, so it reads zero
setundef -undriven -zero

# state machines keep the RTL's encoding
yosys {setattr -set fsm_encoding "none" w:*}
